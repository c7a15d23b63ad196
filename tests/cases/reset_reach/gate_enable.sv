// Tag clock gate enabled from registers that a core reset clears

module gate_enable (
  input  logic         host_clk,
  input  logic         core_clk,
  input  logic         host_rst_n,
  input  logic         core_rst_n,
  input  logic         done_toggle,
  input  logic [127:0] core_tag,
  output logic [127:0] tag
);

  logic pipe_rst_n, done_sync, done_seen, tag_clk;

  assign pipe_rst_n = host_rst_n && core_rst_n;

  always_ff @(posedge host_clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      done_sync <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      done_sync <= done_toggle;
      done_seen <= done_sync;
    end
  end

  sg13g2_slgcp_1 u_gate (.CLK(host_clk), .GATE(done_sync != done_seen), .SCE(1'b0), .GCLK(tag_clk));

  always_ff @(posedge tag_clk or negedge host_rst_n) begin
    if (!host_rst_n) tag <= '0;
    else tag <= core_tag;
  end

endmodule
