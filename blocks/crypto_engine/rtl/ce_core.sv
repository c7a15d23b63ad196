// GCM sequencer and cipher datapath, core clock domain

module ce_core
  import ce_pkg::*;
#(
  parameter bit REDUCED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start_toggle,
  output logic         done_toggle,

  input  logic [127:0] key,
  input  logic [95:0]  iv,
  input  logic [31:0]  aad_bytes,
  input  logic [31:0]  text_bytes,
  input  logic         decrypt,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  output logic [127:0] tag
);

  typedef enum logic [2:0] {
    IDLE,
    SUBKEY,
    MASK,
    AAD,
    TEXT,
    LENGTHS,
    FINISH
  } phase_t;

  phase_t phase;
  logic start_seen;
  logic [31:0] bytes_left;
  logic [31:0] counter;

  // start request from the host
  logic start;

  assign start = start_toggle != start_seen && phase == IDLE;

  // cipher and hash units
  logic aes_start, aes_clear, aes_valid;
  logic [127:0] aes_block, aes_result;
  logic ghash_start, ghash_busy, load_subkey;
  logic [127:0] ghash_block, hash;

  ce_aes #(.COLUMN_SERIAL(REDUCED)) u_aes (
    .clk   (clk),
    .rst_n (rst_n),
    .start (aes_start),
    .clear (aes_clear),
    .block (aes_block),
    .key   (key),
    .valid (aes_valid),
    .result(aes_result)
  );

  ce_ghash #(.DIGIT(REDUCED ? 4 : 16)) u_ghash (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (start),
    .load_subkey(load_subkey),
    .subkey_in  (aes_result),
    .start      (ghash_start),
    .block      (ghash_block),
    .busy       (ghash_busy),
    .hash       (hash)
  );

  // current block: last one and its valid bytes
  logic last_block;
  logic [127:0] byte_mask, text_in;
  logic consume_aad, consume_text, length_block;

  assign last_block = bytes_left <= 32'd16;
  assign byte_mask = keep_bytes(last_block ? bytes_left[4:0] : 5'd16);
  assign text_in = in_data & byte_mask;
  assign out_data = (in_data ^ aes_result) & byte_mask;

  assign consume_aad = phase == AAD && bytes_left != '0 && in_valid && !ghash_busy;
  assign consume_text = phase == TEXT && bytes_left != '0 && in_valid && aes_valid && out_ready && !ghash_busy;
  assign length_block = phase == LENGTHS && !ghash_busy;

  assign in_ready = consume_aad || consume_text;
  assign out_valid = consume_text;

  // hash the ciphertext: the output on encrypt, the input on decrypt
  always_comb begin
    if (length_block) ghash_block = {29'h0, aad_bytes, 3'h0, 29'h0, text_bytes, 3'h0};
    else if (consume_text && !decrypt) ghash_block = out_data;
    else ghash_block = text_in;
  end

  assign ghash_start = consume_aad || consume_text || length_block;

  // AES requests: H, then E(J0), then one counter block ahead of the text
  always_comb begin
    aes_start = 1'b0;
    aes_block = {iv, counter};
    if (start) begin
      aes_start = 1'b1;
      aes_block = '0;
    end else if (phase == SUBKEY && aes_valid) begin
      aes_start = 1'b1;
      aes_block = {iv, 32'h1};
    end else if (phase == MASK && aes_valid) begin
      aes_start = text_bytes != '0;
    end else if (consume_text) begin
      aes_start = !last_block;
    end
  end

  assign load_subkey = phase == SUBKEY && aes_valid;
  assign aes_clear = phase == FINISH && !ghash_busy;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      start_seen <= 1'b0;
      done_toggle <= 1'b0;
      bytes_left <= '0;
      counter <= '0;
    end else begin
      if (aes_start && phase != SUBKEY && !start) counter <= counter + 32'd1;

      if (consume_aad || consume_text) bytes_left <= last_block ? '0 : bytes_left - 32'd16;

      case (phase)
        IDLE: begin
          if (start) begin
            start_seen <= start_toggle;
            bytes_left <= aad_bytes;
            counter <= 32'd2;
            phase <= SUBKEY;
          end
        end
        SUBKEY: begin
          if (aes_valid) phase <= MASK;
        end
        MASK: begin
          if (aes_valid) phase <= AAD;
        end
        AAD: begin
          if (bytes_left == '0) begin
            bytes_left <= text_bytes;
            phase <= TEXT;
          end
        end
        TEXT: begin
          if (bytes_left == '0) phase <= LENGTHS;
        end
        LENGTHS: begin
          if (!ghash_busy) phase <= FINISH;
        end
        FINISH: begin
          if (!ghash_busy) begin
            done_toggle <= !done_toggle;
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // The tag has no reset. The host may still copy it after a pipeline reset, when a done
  // toggle that crossed before the reset is taken, and the reset holds phase at IDLE.
  always_ff @(posedge clk) begin
    if (phase == MASK && aes_valid) tag <= aes_result;
    else if (phase == FINISH && !ghash_busy) tag <= tag ^ hash;
  end

endmodule
