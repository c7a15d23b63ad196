// Event counters with a snapshot bank

module lc_stat_bank #(
  parameter int COUNT = 4,
  parameter int STAT_W = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [COUNT-1:0]        increment,
  input  logic                    snapshot,
  output logic [COUNT*STAT_W-1:0] shadow
);

  logic [COUNT*STAT_W-1:0] counter;
  logic shadow_clk;
  logic [COUNT-1:0] counted;

  // Register each event in this domain before it is counted. A reset of another domain can
  // clear an event's source at any time, and then only this one flop sees it change near an
  // edge, with a whole cycle to settle, so a counter is off by at most that one event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) counted <= '0;
    else counted <= increment;
  end

  // count events, wrapping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) counter <= '0;
    else
      for (int i = 0; i < COUNT; i++)
        counter[i*STAT_W +: STAT_W] <= counter[i*STAT_W +: STAT_W] + STAT_W'(counted[i]);
  end

  // copy on snapshot through a gated clock
  lc_clock_gate u_shadow_gate (
    .clk    (clk),
    .enable (snapshot),
    .scan_en(scan_en),
    .gclk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) shadow <= '0;
    else shadow <= counter;
  end

endmodule
