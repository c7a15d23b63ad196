// Kit cell models

module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_1 (output X, input A);
  assign X = A;
endmodule

module sg13g2_dfrbp_1 (output logic Q, output Q_N, input CLK, input D, input RESET_B);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;

  assign Q_N = !Q;
endmodule

// The enable latch is transparent while CLK is low and holds while it is high, so GCLK never glitches.
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  logic enable;

  always_latch
    if (!CLK) enable = GATE || SCE;

  assign GCLK = CLK && enable;
endmodule

// The generated chain tail ports tie their buffers low until the chains are stitched.
module sg13g2_tielo (output L_LO);
  assign L_LO = 1'b0;
endmodule
