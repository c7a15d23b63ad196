// Tx reset synchronized to core_clk before it clears the event register

module good_sync (
  input  logic       core_clk,
  input  logic       tx_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       core_rst_n,
  input  logic       tx_rst_n,
  input  logic       event_in,
  output logic [7:0] count
);

  logic core_clk_root;
  logic tx_meta, tx_synced, clear_n, seen;

  sg13g2_mux2_1 u_clkmux_core (.A0(core_clk), .A1(test_clk), .S(test_mode), .X(core_clk_root));

  // take the tx reset as data through two flops
  always_ff @(posedge core_clk_root or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_meta <= 1'b0;
      tx_synced <= 1'b0;
    end else begin
      tx_meta <= tx_rst_n;
      tx_synced <= tx_meta;
    end
  end

  assign clear_n = core_rst_n && tx_synced;

  always_ff @(posedge core_clk_root or negedge clear_n) begin
    if (!clear_n) seen <= 1'b0;
    else seen <= event_in;
  end

  event_count u_count (.clk(core_clk_root), .rst_n(core_rst_n), .increment(seen), .counter(count));

endmodule
