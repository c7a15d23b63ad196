// Event register cleared by the tx reset

module foreign_clear (
  input  logic       core_clk,
  input  logic       tx_clk,
  input  logic       core_rst_n,
  input  logic       tx_rst_n,
  input  logic       event_in,
  output logic [7:0] count
);

  logic seen;

  always_ff @(posedge core_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) seen <= 1'b0;
    else seen <= event_in;
  end

  event_count u_count (.clk(core_clk), .rst_n(core_rst_n), .increment(seen), .counter(count));

endmodule
