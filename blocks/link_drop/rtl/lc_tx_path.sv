// Transmit datapath: buffer, link training, framer, scrambler

module lc_tx_path
  import lc_pkg::*;
#(
  parameter int ROWS = 64,
  parameter bit MACRO = 1'b1,
  parameter int STAT_W = 16,
  parameter int STATS = 4
) (
  input  logic                    clk,
  input  logic                    stat_rst_n,
  input  logic                    link_rst_n,
  input  logic                    lane_rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [WORD_W-1:0]       in_data,
  input  logic [SEQ_W-1:0]        in_seq,
  input  logic                    in_replay,

  input  logic                    ack_valid,
  output logic                    ack_ready,
  input  logic                    ack_nak,
  input  logic [SEQ_W-1:0]        ack_seq,

  input  logic [1:0]              rx_train_code,
  output logic                    link_up,
  output logic [PHY_W-1:0]        phy_tx,

  input  logic                    snapshot,
  output logic [STATS*STAT_W-1:0] stat_shadow
);

  localparam int ROW_W = $clog2(ROWS);
  localparam int SLOTS = ROWS / 3;
  localparam int SLOT_W = $clog2(SLOTS + 1);
  localparam logic [ROW_W-1:0] LAST_BASE = ROW_W'((SLOTS - 1) * 3);

  typedef enum logic [1:0] {TRAIN1, TRAIN2, UP} train_t;
  typedef enum logic [1:0] {SRC_WORD, SRC_LOW, SRC_HIGH} source_t;

  // training code from rx, used once stable for two samples
  logic [1:0] code_sync, code_prev;
  logic code_stable;

  lc_sync #(.WIDTH(2)) u_code_sync (
    .clk     (clk),
    .rst_n   (link_rst_n),
    .async_in(rx_train_code),
    .sync_out(code_sync)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) code_prev <= TRAIN_NONE;
    else code_prev <= code_sync;
  end

  assign code_stable = code_sync == code_prev;

  // link training
  train_t train_state;
  logic [6:0] train_count;
  logic seen_training, seen_ts2, retrain;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      train_state <= TRAIN1;
      train_count <= '0;
      seen_training <= 1'b0;
      seen_ts2 <= 1'b0;
    end else begin
      if (code_stable && code_sync != TRAIN_NONE) seen_training <= 1'b1;
      if (code_stable && code_sync == TRAIN_TS2) seen_ts2 <= 1'b1;
      if (train_state != UP && train_count != 7'd127) train_count <= train_count + 7'd1;
      case (train_state)
        TRAIN1:
          if (train_count >= 7'd7 && seen_training) begin
            train_state <= TRAIN2;
            train_count <= '0;
          end
        TRAIN2:
          if (train_count >= 7'd15 && seen_ts2) begin
            train_state <= UP;
          end else if (train_count == 7'd127) begin
            // 128 TS2 words and no TS2 back: send TS1 again, so that a far end that is up
            // retrains too
            train_state <= TRAIN1;
            train_count <= '0;
            seen_training <= 1'b0;
            seen_ts2 <= 1'b0;
          end
        default:
          if (retrain) begin
            train_state <= TRAIN1;
            train_count <= '0;
            seen_training <= 1'b0;
            seen_ts2 <= 1'b0;
          end
      endcase
    end
  end

  assign retrain = train_state == UP && code_stable && code_sync == TRAIN_TS1;
  assign link_up = train_state == UP;

  // buffer memory
  logic mem_cs, mem_we;
  logic [ROW_W-1:0] mem_row;
  logic [63:0] mem_wdata, mem_rdata;
  logic read_now, write_now;
  logic [ROW_W-1:0] read_row, write_row;

  lc_sram #(.ROWS(ROWS), .MACRO(MACRO)) u_buffer (
    .clk  (clk),
    .inhibit(scan_en),
    .cs   (mem_cs),
    .we   (mem_we),
    .row  (mem_row),
    .wdata(mem_wdata),
    .wmask({64{1'b1}}),
    .rdata(mem_rdata)
  );

  assign mem_cs = read_now || write_now;
  assign mem_we = !read_now;
  assign mem_row = read_now ? read_row : write_row;

  // buffer writer: header, payload and CRC-32 in three rows a frame
  logic [1:0] write_index;
  logic [ROW_W-1:0] write_base;
  logic [SLOT_W-1:0] stored;
  logic [31:0] crc_acc, crc_next, sof_word, held_word;
  logic held_clk, commit, release_slot;

  assign sof_word = control_word(TYPE_SOF, in_seq);
  assign crc_next = crc32_word(write_index == 2'd0 ? crc32_word(CRC32_INIT, sof_word) : crc_acc, in_data);

  always_comb begin
    case (write_index)
      2'd0: in_ready = !read_now && stored != SLOT_W'(SLOTS);
      2'd1: in_ready = 1'b1;
      default: in_ready = !read_now;
    endcase
  end

  assign write_now = in_valid && in_ready && write_index != 2'd1;
  assign write_row = write_base + ROW_W'(write_index == 2'd0 ? 0 : write_index == 2'd2 ? 1 : 2);
  assign commit = in_valid && in_ready && write_index == 2'd3;

  always_comb begin
    case (write_index)
      2'd0: mem_wdata = {in_data, sof_word};
      2'd2: mem_wdata = {in_data, held_word};
      default: mem_wdata = {~crc_next, in_data};
    endcase
  end

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_index <= '0;
      write_base <= '0;
      crc_acc <= CRC32_INIT;
    end else if (in_valid && in_ready) begin
      write_index <= write_index + 2'd1;
      crc_acc <= crc_next;
      if (commit) write_base <= write_base == LAST_BASE ? '0 : write_base + ROW_W'(3);
    end
  end

  // hold the second word until the third completes its row
  lc_clock_gate u_held_gate (
    .clk    (clk),
    .enable (in_valid && write_index == 2'd1),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  always_ff @(posedge held_clk) held_word <= in_data;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) stored <= '0;
    else stored <= stored + SLOT_W'(commit) - SLOT_W'(release_slot);
  end

  // framer: one word a cycle into stage A
  logic busy;
  logic [2:0] phase;
  logic [ROW_W-1:0] read_base;
  logic start_frame, send_ack;
  source_t a_source;
  logic [1:0] a_sync;
  logic [31:0] a_word;
  source_t a_source_next;
  logic [1:0] a_sync_next;
  logic [31:0] a_word_next;

  assign start_frame = link_up && !busy && !ack_valid && stored != '0;
  assign send_ack = link_up && !busy && ack_valid;
  assign ack_ready = send_ack;
  assign read_now = start_frame || (busy && (phase == 3'd1 || phase == 3'd3));
  assign read_row = read_base + ROW_W'(start_frame ? 0 : phase == 3'd1 ? 1 : 2);
  assign release_slot = busy && phase == 3'd3;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      read_base <= '0;
    end else if (start_frame) begin
      busy <= 1'b1;
      phase <= '0;
    end else if (busy) begin
      phase <= phase + 3'd1;
      if (phase == 3'd4) busy <= 1'b0;
      if (release_slot) read_base <= read_base == LAST_BASE ? '0 : read_base + ROW_W'(3);
    end
  end

  always_comb begin
    a_source_next = SRC_WORD;
    a_sync_next = SYNC_CTRL;
    a_word_next = control_word(TYPE_IDLE, 8'h00);
    if (train_state == TRAIN1) a_word_next = control_word(TYPE_TS1, 8'h00);
    else if (train_state == TRAIN2) a_word_next = control_word(TYPE_TS2, 8'h00);
    else if (start_frame) a_source_next = SRC_LOW;
    else if (busy) begin
      a_sync_next = SYNC_DATA;
      a_source_next = phase[0] ? SRC_LOW : SRC_HIGH;
    end else if (send_ack) a_word_next = control_word(ack_nak ? TYPE_NAK : TYPE_ACK, ack_seq);
  end

  // stage A, stage B (read data), stage C (scrambler)
  logic [1:0] b_sync;
  logic [31:0] b_word;
  logic [57:0] scrambler;
  logic [57+32:0] scrambled;

  assign scrambled = scramble(scrambler, b_word);

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      a_source <= SRC_WORD;
      a_sync <= SYNC_CTRL;
      a_word <= control_word(TYPE_TS1, 8'h00);
      b_sync <= SYNC_CTRL;
      b_word <= control_word(TYPE_TS1, 8'h00);
      scrambler <= '1;
      phy_tx <= '0;
    end else begin
      a_source <= a_source_next;
      a_sync <= a_sync_next;
      a_word <= a_word_next;
      b_sync <= a_sync;
      case (a_source)
        SRC_LOW: b_word <= mem_rdata[31:0];
        SRC_HIGH: b_word <= mem_rdata[63:32];
        default: b_word <= a_word;
      endcase
      scrambler <= scrambled[57+32:32];
      phy_tx <= {b_sync, scrambled[31:0]};
    end
  end

  // statistics
  lc_stat_bank #(.COUNT(STATS), .STAT_W(STAT_W)) u_stats (
    .clk      (clk),
    .rst_n    (stat_rst_n),
    .scan_en  (scan_en),
    .increment({
      send_ack && ack_nak,
      send_ack && !ack_nak,
      in_valid && in_ready && write_index == 2'd0 && in_replay,
      start_frame
    }),
    .snapshot (snapshot),
    .shadow   (stat_shadow)
  );

endmodule
