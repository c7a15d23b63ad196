// Key storage

module ce_key_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   write,
  input  logic [31:0]  write_data,
  output logic [127:0] key
);

  // write each word through its own gated clock
  for (genvar word = 0; word < 4; word++) begin : g_word
    logic word_clk;
    logic [31:0] key_q;

    ce_clock_gate u_word_gate (
      .clk    (clk),
      .enable (write[word]),
      .scan_en(scan_en),
      .gclk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) key_q <= '0;
      else key_q <= write_data;
    end

    // These registers are not in any scan chain, but capture cycles could still observe the
    // key through the cipher's first XOR. Force the output to zero in test mode to avoid that.
    assign key[127 - 32 * word -: 32] = test_mode ? '0 : key_q;
  end

endmodule
