// Entropy sampler of placed kit cells

module ce_entropy (
  input  logic clk,
  input  logic rst_n,
  input  logic entropy_in,
  output logic entropy_bit
);

  logic entropy_meta, entropy_sync;

  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_dfrbp_1 u_meta_reg (
    .CLK    (clk),
    .D      (entropy_in),
    .RESET_B(rst_n),
    .Q      (entropy_meta),
    .Q_N    ()
  );

  sg13g2_dfrbp_1 u_sync_reg (
    .CLK    (clk),
    .D      (entropy_meta),
    .RESET_B(rst_n),
    .Q      (entropy_sync),
    .Q_N    ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  sg13g2_buf_1 u_out_buf (
    .A(entropy_sync),
    .X(entropy_bit)
  );

endmodule
