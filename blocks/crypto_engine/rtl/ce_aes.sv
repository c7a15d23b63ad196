// AES-128 forward cipher, iterative, with the key schedule computed on the fly

module ce_aes
  import ce_pkg::*;
#(
  parameter bit COLUMN_SERIAL = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         clear,
  input  logic [127:0] block,
  input  logic [127:0] key,
  output logic         valid,
  output logic [127:0] result
);

  logic [127:0] state, round_key;
  logic [3:0] round;
  logic [7:0] rcon;
  logic running;

  assign result = state;

  if (!COLUMN_SERIAL) begin : g_round
    // one round a cycle: 16 S-boxes on the state, 4 in the key schedule
    logic [127:0] round_in, substituted, schedule_in, round_key_now;
    logic first_round;

    // Add the key at the input of round 1 rather than when the block is loaded, so that
    // neither the state nor the round key register ever holds the key itself.
    assign round_in = first_round ? state ^ key : state;
    assign substituted = shift_rows(sub_bytes(round_in));
    assign schedule_in = first_round ? key : round_key;
    assign round_key_now = next_round_key(schedule_in, rcon);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= '0;
        round_key <= '0;
        round <= '0;
        first_round <= 1'b0;
        rcon <= '0;
        running <= 1'b0;
        valid <= 1'b0;
      end else if (clear) begin
        state <= '0;
        round_key <= '0;
        round <= '0;
        first_round <= 1'b0;
        rcon <= '0;
        running <= 1'b0;
        valid <= 1'b0;
      end else if (start) begin
        state <= block;
        round <= 4'd1;
        first_round <= 1'b1;
        rcon <= 8'h01;
        running <= 1'b1;
        valid <= 1'b0;
      end else if (running) begin
        first_round <= 1'b0;
        if (round == 4'd10) begin
          state <= substituted ^ round_key_now;
          round_key <= '0;
          running <= 1'b0;
          valid <= 1'b1;
        end else begin
          state <= mix_columns(substituted) ^ round_key_now;
          round_key <= round_key_now;
          rcon <= xtime(rcon);
          round <= round + 4'd1;
        end
      end
    end

  end else begin : g_column
    // five cycles a round on four shared S-boxes: step 0 substitutes the last key word and
    // shifts the rows, steps 1 to 4 each finish one column and one new key word
    logic [2:0] step;
    logic [31:0] key_temp, key_word, last_word, new_word;
    logic [31:0] sbox_in, sbox_out, column;
    logic [127:0] shifted_key;
    logic [31:0] key_column;

    // round 1 adds the key, shifted by rows like the state, at the S-box input
    assign shifted_key = shift_rows(key);

    always_comb begin
      case (step)
        3'd1: key_column = shifted_key[127:96];
        3'd2: key_column = shifted_key[95:64];
        3'd3: key_column = shifted_key[63:32];
        default: key_column = shifted_key[31:0];
      endcase
      if (round != 4'd1) key_column = '0;
    end

    // round 1 reads the old key words from the key store, later rounds from round_key
    always_comb begin
      case (step)
        3'd1: key_word = key[127:96];
        3'd2: key_word = key[95:64];
        3'd3: key_word = key[63:32];
        default: key_word = key[31:0];
      endcase
      if (round != 4'd1) key_word = round_key[127:96];
    end

    assign last_word = round == 4'd1 ? key[31:0] : round_key[31:0];
    assign new_word = key_word ^ (step == 3'd1 ? key_temp : round_key[31:0]);
    assign sbox_in = step == 3'd0 ? rot_word(last_word) : state[127:96] ^ key_column;
    assign sbox_out = sub_word(sbox_in);
    assign column = (round == 4'd10 ? sbox_out : mix_column(sbox_out)) ^ new_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= '0;
        round_key <= '0;
        key_temp <= '0;
        round <= '0;
        step <= '0;
        rcon <= '0;
        running <= 1'b0;
        valid <= 1'b0;
      end else if (clear) begin
        state <= '0;
        round_key <= '0;
        key_temp <= '0;
        round <= '0;
        step <= '0;
        rcon <= '0;
        running <= 1'b0;
        valid <= 1'b0;
      end else if (start) begin
        state <= block;
        round <= 4'd1;
        step <= '0;
        rcon <= 8'h01;
        running <= 1'b1;
        valid <= 1'b0;
      end else if (running) begin
        if (step == 3'd0) begin
          key_temp <= sbox_out ^ {rcon, 24'h0};
          state <= shift_rows(state);
          step <= 3'd1;
        end else begin
          // rotate both registers by one word, so that column 0 is always the next one
          state <= {state[95:0], column};
          round_key <= {round_key[95:0], new_word};
          if (step == 3'd4) begin
            step <= '0;
            rcon <= xtime(rcon);
            if (round == 4'd10) begin
              round_key <= '0;
              key_temp <= '0;
              running <= 1'b0;
              valid <= 1'b1;
            end else begin
              round <= round + 4'd1;
            end
          end else begin
            step <= step + 3'd1;
          end
        end
      end
    end
  end

endmodule
