// Event register cleared through a core reset synchronizer that the tx reset clears

module through_sync (
  input  logic       core_clk,
  input  logic       tx_clk,
  input  logic       core_rst_n,
  input  logic       tx_rst_n,
  input  logic       event_in,
  output logic [7:0] count
);

  logic reset_meta, link_rst_n, seen;

  // synchronize the release of both resets to core_clk
  always_ff @(posedge core_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      reset_meta <= 1'b0;
      link_rst_n <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      link_rst_n <= reset_meta;
    end
  end

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) seen <= 1'b0;
    else seen <= event_in;
  end

  event_count u_count (.clk(core_clk), .rst_n(core_rst_n), .increment(seen), .counter(count));

endmodule
