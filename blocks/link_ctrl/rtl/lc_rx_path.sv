// Receive datapath: falling-edge capture, descrambler, deframer, receive buffer

module lc_rx_path
  import lc_pkg::*;
#(
  parameter int ROWS = 64,
  parameter int STAT_W = 16,
  parameter int STATS = 8
) (
  input  logic                    clk,
  input  logic                    stat_rst_n,
  input  logic                    link_rst_n,
  input  logic                    lane_rst_n,
  input  logic                    scan_en,

  input  logic [PHY_W-1:0]        phy_rx,
  output logic [1:0]              train_code,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [WORD_W-1:0]       out_data,
  output logic                    out_last,

  output logic                    dl_valid,
  input  logic                    dl_ready,
  output logic                    dl_nak,
  output logic [SEQ_W-1:0]        dl_seq,

  output logic                    ack_valid,
  input  logic                    ack_ready,
  output logic                    ack_nak,
  output logic [SEQ_W-1:0]        ack_seq,

  input  logic                    snapshot,
  output logic [STATS*STAT_W-1:0] stat_shadow
);

  localparam int ROW_W = $clog2(ROWS);
  localparam int SLOTS = ROWS / 2;
  localparam int SLOT_W = ROW_W - 1;

  // falling-edge capture and descrambler
  logic [PHY_W-1:0] capture, deskew;
  logic [1:0] fall_sync;
  logic [31:0] fall_word;
  logic [57:0] descrambler;
  logic [57+32:0] descrambled;

  assign descrambled = descramble(descrambler, deskew[31:0]);

  always_ff @(negedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      capture <= '0;
      deskew <= '0;
      fall_sync <= '0;
      fall_word <= '0;
      descrambler <= '0;
    end else begin
      capture <= phy_rx;
      deskew <= capture;
      fall_sync <= deskew[33:32];
      fall_word <= descrambled[31:0];
      descrambler <= descrambled[57+32:32];
    end
  end

  // rising-edge word and decode
  logic [1:0] word_sync;
  logic [31:0] word;
  logic is_data, is_control, is_error;
  logic [7:0] word_type, word_seq;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      word_sync <= '0;
      word <= '0;
    end else begin
      word_sync <= fall_sync;
      word <= fall_word;
    end
  end

  assign word_type = word[31:24];
  assign word_seq = word[23:16];
  assign is_data = word_sync == SYNC_DATA;
  assign is_control = word_sync == SYNC_CTRL && word[15:0] == crc16_half(word[31:16]);
  assign is_error = !is_data && !is_control;

  // training state seen from the peer
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) train_code <= TRAIN_NONE;
    else if (is_control)
      case (word_type)
        TYPE_TS1: train_code <= TRAIN_TS1;
        TYPE_TS2: train_code <= TRAIN_TS2;
        default: ;
      endcase
  end

  // received ACK and NAK
  logic is_dllp;

  assign is_dllp = is_control && (word_type == TYPE_ACK || word_type == TYPE_NAK);
  assign dl_valid = is_dllp && lane_rst_n;
  assign dl_nak = word_type == TYPE_NAK;
  assign dl_seq = word_seq;

  // deframer
  logic in_frame, room;
  logic [2:0] index;
  logic [31:0] crc_acc;
  logic [SEQ_W-1:0] frame_seq;
  logic [31:0] held_low;
  logic is_sof, frame_end, frame_abort, crc_good;
  logic fr_valid, fr_crc_ok, fr_accept, commit;
  logic seq_clk, held_clk;
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W:0] stored, unread;
  logic write_now;

  assign is_sof = is_control && word_type == TYPE_SOF;
  assign frame_end = in_frame && is_data && index == 3'd4;
  assign frame_abort = in_frame && !is_data;
  assign crc_good = word == ~crc_acc;
  assign fr_valid = frame_end || frame_abort;
  assign fr_crc_ok = frame_end && crc_good && room;
  assign commit = fr_valid && fr_accept;
  assign write_now = in_frame && is_data && room && (index == 3'd1 || index == 3'd3);

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      in_frame <= 1'b0;
      room <= 1'b0;
      index <= '0;
      crc_acc <= CRC32_INIT;
      write_slot <= '0;
    end else begin
      if (is_sof) begin
        in_frame <= 1'b1;
        room <= stored != (SLOT_W+1)'(SLOTS);
        index <= '0;
        crc_acc <= crc32_word(CRC32_INIT, word);
      end else if (frame_abort || frame_end) begin
        in_frame <= 1'b0;
      end else if (in_frame && is_data) begin
        index <= index + 3'd1;
        crc_acc <= crc32_word(crc_acc, word);
      end
      if (commit) write_slot <= write_slot + SLOT_W'(1);
    end
  end

  // frame sequence number, loaded at start of frame
  lc_clock_gate u_seq_gate (
    .clk    (clk),
    .enable (is_sof),
    .scan_en(scan_en),
    .gclk   (seq_clk)
  );

  always_ff @(posedge seq_clk) frame_seq <= word_seq;

  // first word of each row waits for the second
  lc_clock_gate u_held_gate (
    .clk    (clk),
    .enable (in_frame && is_data && !index[0]),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  always_ff @(posedge held_clk) held_low <= word;

  lc_rx_check u_rx_check (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .fr_valid    (fr_valid),
    .fr_seq      (frame_seq),
    .fr_crc_ok   (fr_crc_ok),
    .fr_accept   (fr_accept),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_nak     (ack_nak),
    .ack_seq     (ack_seq),
    .expected_seq()
  );

  // receive buffer, two rows a frame
  logic read_now;
  logic [63:0] mem_rdata;
  logic [SLOT_W-1:0] read_slot;
  logic read_half, loaded_half, select;
  logic [1:0] avail;
  logic push, drained;

  lc_sram #(.ROWS(ROWS), .MACRO(1'b1)) u_buffer (
    .clk  (clk),
    .inhibit(scan_en),
    .cs   (write_now || read_now),
    .we   (write_now),
    .row  (write_now ? {write_slot, index[1]} : {read_slot, read_half}),
    .wdata({word, held_low}),
    .wmask({64{1'b1}}),
    .rdata(mem_rdata)
  );

  // drain committed frames to the core crossing
  assign push = avail != 2'd0 && out_ready;
  assign read_now = unread != '0 && !write_now && (avail == 2'd0 || (avail == 2'd1 && push));
  assign drained = push && avail == 2'd1 && loaded_half;
  assign out_valid = avail != 2'd0;
  assign out_data = select ? mem_rdata[63:32] : mem_rdata[31:0];
  assign out_last = select && loaded_half;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      read_slot <= '0;
      read_half <= 1'b0;
      loaded_half <= 1'b0;
      select <= 1'b0;
      avail <= '0;
      stored <= '0;
      unread <= '0;
    end else begin
      if (read_now) begin
        read_half <= !read_half;
        if (read_half) read_slot <= read_slot + SLOT_W'(1);
        loaded_half <= read_half;
        avail <= 2'd2;
        select <= 1'b0;
      end else if (push) begin
        avail <= avail - 2'd1;
        select <= 1'b1;
      end
      stored <= stored + (SLOT_W+1)'(commit) - (SLOT_W+1)'(drained);
      unread <= unread + (SLOT_W+1)'(commit) - (SLOT_W+1)'(read_now && read_half);
    end
  end

  // statistics
  lc_stat_bank #(.COUNT(STATS), .STAT_W(STAT_W)) u_stats (
    .clk      (clk),
    .rst_n    (stat_rst_n),
    .scan_en  (scan_en),
    .increment({
      is_error,
      dl_valid && !dl_ready,
      dl_valid,
      fr_crc_ok && !fr_accept,
      frame_end && crc_good && !room,
      frame_abort,
      frame_end && !crc_good,
      commit
    }),
    .snapshot (snapshot),
    .shadow   (stat_shadow)
  );

endmodule
