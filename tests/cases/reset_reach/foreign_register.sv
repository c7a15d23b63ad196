// Event register cleared by a flag of the tx domain

module foreign_register (
  input  logic       core_clk,
  input  logic       tx_clk,
  input  logic       core_rst_n,
  input  logic       tx_rst_n,
  input  logic       tx_train_done,
  input  logic       event_in,
  output logic [7:0] count
);

  logic link_up, seen;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) link_up <= 1'b0;
    else if (tx_train_done) link_up <= 1'b1;
  end

  always_ff @(posedge core_clk or negedge link_up) begin
    if (!link_up) seen <= 1'b0;
    else seen <= event_in;
  end

  event_count u_count (.clk(core_clk), .rst_n(core_rst_n), .increment(seen), .counter(count));

endmodule
