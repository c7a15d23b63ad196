// Clock gate with test enable

module ce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK (clk),
    .GATE(enable),
    .SCE (scan_en),
    .GCLK(gclk)
  );

endmodule
