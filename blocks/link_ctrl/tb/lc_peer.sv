// Behavioural link peer with a lossy channel

`timescale 1ns/1ps

module lc_peer #(
  parameter int LANE = 0
) (
  input  logic        tx_clk,
  input  logic        rx_clk,
  input  logic [33:0] from_dut,
  output logic [33:0] to_dut,
  input  int          corrupt_ppm,
  input  int          drop_ppm,
  input  int          bad_idles,
  input  int          skip_frames,
  input  int          refuse_frames,
  input  int          lose_words,
  input  logic        count_training,
  input  logic        hide_ts2_in,
  input  logic        hide_ts2_out,
  output logic        up,
  output int          accepted,
  output int          naks_sent,
  output int          retrains,
  output int          acks_received,
  output int          short_trainings,
  output int          bad_idles_sent,
  output int          frames_skipped,
  output int          frames_refused,
  output int          frames_ahead,
  output int          naks_transmitted,
  output int          words_lost,
  output int          ts2_sent,
  output int          ts2_timeouts
);

  localparam logic [7:0] IDLE = 8'h0f, TS1 = 8'h33, TS2 = 8'h55, SOF = 8'h96, ACK = 8'ha9, NAK = 8'hc6;
  localparam int TIMEOUT = 400;
  localparam int WINDOW = 100;
  localparam int TS2_LIMIT = 128;

  // reference CRC-32 (04C11DB7, initial all ones, MSB first), bit-serial
  function automatic logic [31:0] ref_crc32(input logic [31:0] crc, input logic [31:0] data);
    for (int i = 31; i >= 0; i--) crc = (crc << 1) ^ ((crc[31] ^ data[i]) ? 32'h04c11db7 : 32'h0);
    return crc;
  endfunction

  function automatic logic [15:0] ref_crc16(input logic [15:0] data);
    logic [15:0] crc = 16'hffff;
    for (int i = 15; i >= 0; i--) crc = (crc << 1) ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  function automatic logic [31:0] control(input logic [7:0] kind, input logic [7:0] seq);
    return {kind, seq, ref_crc16({kind, seq})};
  endfunction

  // x^58 + x^39 + 1, bit 0 first
  logic [57:0] tx_history = '1, rx_history = '0;

  function automatic logic [31:0] scramble_word(input logic [31:0] data);
    logic [31:0] line;
    for (int i = 0; i < 32; i++) begin
      line[i] = data[i] ^ tx_history[38] ^ tx_history[57];
      tx_history = {tx_history[56:0], line[i]};
    end
    return line;
  endfunction

  function automatic logic [31:0] descramble_word(input logic [31:0] line);
    logic [31:0] data;
    for (int i = 0; i < 32; i++) begin
      data[i] = line[i] ^ rx_history[38] ^ rx_history[57];
      rx_history = {rx_history[56:0], line[i]};
    end
    return data;
  endfunction

  function automatic bit chance(input int ppm);
    return ppm > 0 && $urandom_range(999_999) < ppm;
  endfunction

  // link state shared by both sides of the peer
  typedef enum {TRAIN1, TRAIN2, LINK_UP} state_t;
  state_t state = TRAIN1;
  int train_count = 0, training_sent = 0;
  bit seen_training = 0, seen_ts2 = 0, retrain_request = 0;

  logic [7:0] expected = 0, acked = 8'hff, next_seq = 0, send_seq = 0;
  bit nak_blocked = 0, ack_pending = 0, ack_nak = 0, replay_request = 0;
  logic [7:0] ack_seq;
  logic [31:0] store [256][4];
  logic [31:0] echo [$];
  int timer = 0;

  initial begin
    accepted = 0;
    naks_sent = 0;
    retrains = 0;
    acks_received = 0;
    short_trainings = 0;
    bad_idles_sent = 0;
    frames_skipped = 0;
    frames_refused = 0;
    frames_ahead = 0;
    naks_transmitted = 0;
    words_lost = 0;
    ts2_sent = 0;
    ts2_timeouts = 0;
  end

  // length of the last run of TS1 and of TS2 words received
  int ts1_run = 0, ts2_run = 0;

  assign up = state == LINK_UP;

  // receive: our stream through the channel
  bit in_frame = 0;
  int index;
  logic [7:0] frame_seq;
  logic [31:0] frame_crc;
  logic [31:0] payload [4];

  task automatic frame_done(input bit good);
    logic [7:0] behind;
    behind = expected - frame_seq;
    // refuse in-order frames on request, which sends a NAK
    if (good && frame_seq == expected && frames_refused < refuse_frames) begin
      good = 0;
      frames_refused++;
    end
    if (good && frame_seq == expected) begin
      for (int i = 0; i < 4; i++) echo.push_back(payload[i]);
      expected++;
      accepted++;
      nak_blocked = 0;
      ack_pending = 1;
      ack_nak = 0;
      ack_seq = frame_seq;
    end else if (good && behind != 0 && behind <= 128) begin
      ack_pending = 1;
      ack_nak = 0;
      ack_seq = expected - 1;
    end else if (!nak_blocked) begin
      nak_blocked = 1;
      ack_pending = 1;
      ack_nak = 1;
      ack_seq = expected - 1;
      naks_sent++;
    end
  endtask

  task automatic take_dllp(input bit nak, input logic [7:0] seq);
    logic [7:0] held, distance;
    held = next_seq - acked - 1;
    distance = seq - acked;
    if (distance <= held && (distance != 0 || nak)) begin
      acked = seq;
      timer = 0;
      if (nak) replay_request = 1;
    end
  endtask

  always @(posedge tx_clk) begin
    logic [33:0] line;
    logic [31:0] word;
    logic [1:0] sync;
    bit is_data, is_control;
    line = from_dut;

    // lose the block's first words on request; the hit sync header leaves the descrambler locked
    if (line[33:32] != 2'b00 && words_lost < lose_words) begin
      line[33:32] = 2'b11;
      words_lost++;
    end

    if (!chance(drop_ppm)) begin
      if (chance(corrupt_ppm)) line = line ^ (34'b1 << $urandom_range(33));
      sync = line[33:32];
      word = descramble_word(line[31:0]);
      is_data = sync == 2'b01;
      is_control = sync == 2'b10 && word[15:0] == ref_crc16(word[31:16]);

      // hide the block's TS2 words on request, as a hit sync header would
      if (hide_ts2_in && is_control && word[31:24] == TS2) is_control = 0;

      // the far end must send at least 8 TS1 and then at least 16 TS2 words
      if (is_control && word[31:24] == TS1) begin
        ts1_run++;
        ts2_run = 0;
      end else if (is_control && word[31:24] == TS2) begin
        if (ts1_run > 0 && ts1_run < 8) short_trainings++;
        ts1_run = 0;
        ts2_run++;
      end else if (is_control) begin
        if (ts2_run > 0 && ts2_run < 16) short_trainings++;
        ts1_run = 0;
        ts2_run = 0;
      end
      if (is_control && word[31:24] == TS1) begin
        seen_training = 1;
        if (state == LINK_UP) retrain_request = 1;
      end
      if (is_control && word[31:24] == TS2) begin
        seen_training = 1;
        seen_ts2 = 1;
      end
      if (state == LINK_UP && !retrain_request) begin
        if (in_frame) begin
          if (is_data && index < 4) begin
            payload[index] = word;
            frame_crc = ref_crc32(frame_crc, word);
            index++;
          end else begin
            frame_done(is_data && word == ~frame_crc);
            in_frame = 0;
          end
        end
        if (is_control && word[31:24] == SOF) begin
          in_frame = 1;
          index = 0;
          frame_seq = word[23:16];
          frame_crc = ref_crc32(32'hffff_ffff, word);
        end
        if (is_control && (word[31:24] == ACK || word[31:24] == NAK)) take_dllp(word[31:24] == NAK, word[23:16]);
        if (is_control && word[31:24] == ACK) acks_received++;
      end
    end
  end

  // transmit: training, DLLPs, frames from the echo queue
  int position = 0;
  logic [31:0] frame_crc_tx;
  logic [7:0] far_expected = 0;

  function automatic void restart_training();
    state = TRAIN1;
    train_count = 0;
    training_sent = 0;
    ts2_sent = 0;
    seen_training = 0;
    seen_ts2 = 0;
  endfunction

  task automatic next_word(output logic [1:0] sync, output logic [31:0] word);
    sync = 2'b10;
    word = control(IDLE, 8'h00);
    if (retrain_request) begin
      retrain_request = 0;
      restart_training();
      retrains++;
    end
    case (state)
      TRAIN1: begin
        word = control(TS1, 8'h00);
        train_count++;
        training_sent++;
        if (train_count >= 8 && seen_training) begin
          state = TRAIN2;
          train_count = 0;
        end
      end
      TRAIN2: begin
        word = control(TS2, 8'h00);
        train_count++;
        training_sent++;
        ts2_sent++;
        // a far end that counts its TS1 words towards the 16 as well, on request
        if ((count_training ? training_sent : train_count) >= 16 && seen_ts2) begin
          state = LINK_UP;
          expected = 0;
          acked = 8'hff;
          next_seq = 0;
          send_seq = 0;
          nak_blocked = 0;
          ack_pending = 0;
          replay_request = 0;
          in_frame = 0;
          position = 0;
          timer = 0;
          far_expected = 0;
        end else if (train_count >= TS2_LIMIT) begin
          // no TS2 back after 128 TS2 words: train afresh, which makes a far end that is up retrain
          restart_training();
          ts2_timeouts++;
        end
      end
      default: begin
        if (next_seq != 8'(acked + 1) && position == 0) begin
          timer++;
          if (timer > TIMEOUT) begin
            replay_request = 1;
            timer = 0;
          end
        end
        if (position == 0 && ack_pending) begin
          ack_pending = 0;
          word = control(ack_nak ? NAK : ACK, ack_seq);
          if (ack_nak) naks_transmitted++;
        end else begin
          if (position == 0 && replay_request) begin
            replay_request = 0;
            send_seq = acked + 1;
          end
          if (position == 0 && send_seq == next_seq && echo.size() >= 4 && 8'(next_seq - acked - 1) < WINDOW) begin
            for (int i = 0; i < 4; i++) store[next_seq][i] = echo.pop_front();
            next_seq++;
            // leave a new frame out on its first pass, so the far end sees a gap
            if (frames_skipped < skip_frames) begin
              send_seq++;
              frames_skipped++;
            end
          end
          if (position == 0 && send_seq != next_seq) begin
            word = control(SOF, send_seq);
            frame_crc_tx = ref_crc32(32'hffff_ffff, word);
            position = 1;
          end else if (position >= 1 && position <= 4) begin
            sync = 2'b01;
            word = store[send_seq][position-1];
            frame_crc_tx = ref_crc32(frame_crc_tx, word);
            position++;
          end else if (position == 5) begin
            sync = 2'b01;
            word = ~frame_crc_tx;
            position = 0;
            // count the frames that a clean far end receives ahead of its expected number
            if (send_seq == far_expected) far_expected++;
            else if (8'(far_expected - send_seq) > 128) frames_ahead++;
            send_seq++;
          end
        end
      end
    endcase

    // break the CRC-16 of IDLE words on request
    if (state == LINK_UP && sync == 2'b10 && word == control(IDLE, 8'h00) && bad_idles_sent < bad_idles) begin
      word[0] = !word[0];
      bad_idles_sent++;
    end
  endtask

  always @(posedge rx_clk) begin
    logic [1:0] sync;
    logic [31:0] word;
    logic [33:0] line;
    next_word(sync, word);
    if (chance(drop_ppm)) begin
      void'(scramble_word(word));
      next_word(sync, word);
    end
    line = {sync, scramble_word(word)};

    // hide our TS2 words on request
    if (hide_ts2_out && sync == 2'b10 && word[31:24] == TS2) line[33:32] = 2'b11;
    if (chance(corrupt_ppm)) line = line ^ (34'b1 << $urandom_range(33));
    to_dut <= line;
  end

endmodule
