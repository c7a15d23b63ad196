// Tail latch block: one rising and one falling shift tree of six scan cells each
module tail_block (clk_core, clk_rx, test_clk, test_mode, scan_en, rst_n, din, dout,
                   scan_in_0, scan_in_1, scan_in_2, scan_out_0, scan_out_1, scan_out_2);
  input clk_core, clk_rx, test_clk, test_mode, scan_en, rst_n, din;
  input scan_in_0, scan_in_1, scan_in_2;
  output dout, scan_out_0, scan_out_1, scan_out_2;

  wire clk_core_mux, clk_rx_mux, clk_rx_n, rst_hi, rst_sel, si_tie, tail_tie;
  wire head_0, head_1, head_2;
  wire c0_d, c1_d, c2_d, c3_d, c4_d, c5_d, c0_q, c1_q, c2_q, c3_q, c4_q, c5_q;
  wire r0_d, r1_d, r2_d, r3_d, r4_d, r5_d, r0_q, r1_q, r2_q, r3_q, r4_q, r5_q;

  // test clock muxes, the receive branch inverted
  sg13g2_mux2_1 u_clk_core_mux (.A0(clk_core), .A1(test_clk), .S(test_mode), .X(clk_core_mux));
  sg13g2_mux2_1 u_clk_rx_mux (.A0(clk_rx), .A1(test_clk), .S(test_mode), .X(clk_rx_mux));
  sg13g2_inv_1 u_clk_rx_inv (.A(clk_rx_mux), .Y(clk_rx_n));

  // reset bypass and ties
  sg13g2_tiehi u_rst_tie (.L_HI(rst_hi));
  sg13g2_mux2_1 u_rst_mux (.A0(rst_n), .A1(rst_hi), .S(test_mode), .X(rst_sel));
  sg13g2_tielo u_si_tie (.L_LO(si_tie));
  sg13g2_tielo u_tail_tie (.L_LO(tail_tie));

  // chain ports
  sg13g2_buf_1 \u_scan_ports.scan_head_0 (.A(scan_in_0), .X(head_0));
  sg13g2_buf_1 \u_scan_ports.scan_head_1 (.A(scan_in_1), .X(head_1));
  sg13g2_buf_1 \u_scan_ports.scan_head_2 (.A(scan_in_2), .X(head_2));
  sg13g2_buf_1 \u_scan_ports.scan_tail_0 (.A(tail_tie), .X(scan_out_0));
  sg13g2_buf_1 \u_scan_ports.scan_tail_1 (.A(tail_tie), .X(scan_out_1));
  sg13g2_buf_1 \u_scan_ports.scan_tail_2 (.A(tail_tie), .X(scan_out_2));

  // core tree, rising edge
  sg13g2_inv_1 u_core_d0 (.A(din), .Y(c0_d));
  sg13g2_sdfrbpq_1 \u_core.q_reg_0 (.D(c0_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_core_mux), .RESET_B(rst_sel), .Q(c0_q));
  sg13g2_inv_1 u_core_d1 (.A(c0_q), .Y(c1_d));
  sg13g2_sdfrbpq_1 \u_core.q_reg_1 (.D(c1_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_core_mux), .RESET_B(rst_sel), .Q(c1_q));
  sg13g2_inv_1 u_core_d2 (.A(c1_q), .Y(c2_d));
  sg13g2_sdfrbpq_1 \u_core.q_reg_2 (.D(c2_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_core_mux), .RESET_B(rst_sel), .Q(c2_q));
  sg13g2_inv_1 u_core_d3 (.A(c2_q), .Y(c3_d));
  sg13g2_sdfrbpq_1 \u_core.q_reg_3 (.D(c3_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_core_mux), .RESET_B(rst_sel), .Q(c3_q));
  sg13g2_inv_1 u_core_d4 (.A(c3_q), .Y(c4_d));
  sg13g2_sdfrbpq_1 \u_core.q_reg_4 (.D(c4_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_core_mux), .RESET_B(rst_sel), .Q(c4_q));
  sg13g2_inv_1 u_core_d5 (.A(c4_q), .Y(c5_d));
  sg13g2_sdfrbpq_1 \u_core.q_reg_5 (.D(c5_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_core_mux), .RESET_B(rst_sel), .Q(c5_q));

  // receive tree, falling edge
  sg13g2_buf_1 u_rx_d0 (.A(din), .X(r0_d));
  sg13g2_sdfrbpq_1 \u_rx.q_reg_0 (.D(r0_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_rx_n), .RESET_B(rst_sel), .Q(r0_q));
  sg13g2_inv_1 u_rx_d1 (.A(r0_q), .Y(r1_d));
  sg13g2_sdfrbpq_1 \u_rx.q_reg_1 (.D(r1_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_rx_n), .RESET_B(rst_sel), .Q(r1_q));
  sg13g2_inv_1 u_rx_d2 (.A(r1_q), .Y(r2_d));
  sg13g2_sdfrbpq_1 \u_rx.q_reg_2 (.D(r2_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_rx_n), .RESET_B(rst_sel), .Q(r2_q));
  sg13g2_inv_1 u_rx_d3 (.A(r2_q), .Y(r3_d));
  sg13g2_sdfrbpq_1 \u_rx.q_reg_3 (.D(r3_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_rx_n), .RESET_B(rst_sel), .Q(r3_q));
  sg13g2_inv_1 u_rx_d4 (.A(r3_q), .Y(r4_d));
  sg13g2_sdfrbpq_1 \u_rx.q_reg_4 (.D(r4_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_rx_n), .RESET_B(rst_sel), .Q(r4_q));
  sg13g2_inv_1 u_rx_d5 (.A(r4_q), .Y(r5_d));
  sg13g2_sdfrbpq_1 \u_rx.q_reg_5 (.D(r5_d), .SCD(si_tie), .SCE(scan_en), .CLK(clk_rx_n), .RESET_B(rst_sel), .Q(r5_q));

  sg13g2_xor2_1 u_out_x (.A(c5_q), .B(r5_q), .X(dout));
endmodule
