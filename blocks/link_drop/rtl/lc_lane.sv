// One link lane: replay, crossings, transmit and receive

module lc_lane
  import lc_pkg::*;
#(
  parameter int REPLAY_ROWS = 256,
  parameter int TX_ROWS = 64,
  parameter bit TX_MACRO = 1'b1,
  parameter int RX_ROWS = 64,
  parameter int FIFO_ADDR_W = 3,
  parameter int REPLAY_TIMEOUT = 1024,
  parameter int STAT_W = 16,
  parameter int CORE_STATS = 2,
  parameter int TX_STATS = 4,
  parameter int RX_STATS = 11
) (
  input  logic                         core_clk,
  input  logic                         tx_clk,
  input  logic                         rx_clk,
  input  logic                         core_stat_rst_n,
  input  logic                         tx_stat_rst_n,
  input  logic                         rx_stat_rst_n,
  input  logic                         tx_link_rst_n,
  input  logic                         rx_link_rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic                         scan_rst_n,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [WORD_W-1:0]            in_data,
  input  logic                         in_last,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WORD_W-1:0]            out_data,
  output logic                         out_last,
  output logic                         core_up,

  output logic [PHY_W-1:0]             phy_tx,
  input  logic [PHY_W-1:0]             phy_rx,

  input  logic                         core_snapshot,
  input  logic                         tx_snapshot,
  input  logic                         rx_snapshot,
  output logic [CORE_STATS*STAT_W-1:0] core_stats,
  output logic [STAT_W-1:0]            core_errors,
  output logic [TX_STATS*STAT_W-1:0]   tx_stats,
  output logic [RX_STATS*STAT_W-1:0]   rx_stats,
  output logic [15:0]                  replay_count,
  output logic [SEQ_W:0]               outstanding
);

  localparam int ADDR_W = $clog2(REPLAY_ROWS) + 1;

  // lane resets follow the trained link in every domain
  logic link_up;
  logic core_lane_rst_n, tx_lane_rst_n, rx_lane_rst_n;

  lc_reset_sync u_core_lane_reset (
    .clk(core_clk), .arst_n(link_up), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(core_lane_rst_n)
  );
  lc_reset_sync u_tx_lane_reset (
    .clk(tx_clk), .arst_n(link_up), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(tx_lane_rst_n)
  );
  lc_reset_sync u_rx_lane_reset (
    .clk(rx_clk), .arst_n(link_up), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(rx_lane_rst_n)
  );

  assign core_up = core_lane_rst_n;

  // replay unit and its buffer
  logic up_ready;
  logic rp_valid, rp_ready, rp_last, rp_replay;
  logic [WORD_W-1:0] rp_data;
  logic [SEQ_W-1:0] rp_seq;
  logic dl_valid, dl_nak;
  logic [SEQ_W-1:0] dl_seq;
  logic mem_cs, mem_we, mem_half;
  logic [ADDR_W-1:0] mem_addr;
  logic [WORD_W-1:0] mem_wdata;
  logic [63:0] mem_row_data;

  lc_replay #(
    .W(WORD_W),
    .SEQ_W(SEQ_W),
    .FRAME_WORDS(FRAME_WORDS),
    .ADDR_W(ADDR_W),
    .REPLAY_TIMEOUT(REPLAY_TIMEOUT)
  ) u_replay (
    .clk         (core_clk),
    .rst_n       (core_lane_rst_n),
    .up_valid    (in_valid && core_lane_rst_n),
    .up_ready    (up_ready),
    .up_data     (in_data),
    .up_last     (in_last),
    .tx_valid    (rp_valid),
    .tx_ready    (rp_ready),
    .tx_data     (rp_data),
    .tx_last     (rp_last),
    .tx_seq      (rp_seq),
    .tx_replay   (rp_replay),
    .dl_valid    (dl_valid),
    .dl_nak      (dl_nak),
    .dl_seq      (dl_seq),
    .mem_cs      (mem_cs),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_rdata   (mem_row_data[mem_half*32 +: 32]),
    .outstanding (outstanding),
    .replay_count(replay_count)
  );

  assign in_ready = up_ready && core_lane_rst_n;

  // two words a row, written through the bit mask
  lc_sram #(.ROWS(REPLAY_ROWS), .MACRO(1'b1)) u_replay_buffer (
    .clk  (core_clk),
    .inhibit(scan_en),
    .cs   (mem_cs),
    .we   (mem_we),
    .row  (mem_addr[ADDR_W-1:1]),
    .wdata({mem_wdata, mem_wdata}),
    .wmask(mem_addr[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}}),
    .rdata(mem_row_data)
  );

  always_ff @(posedge core_clk) begin
    if (mem_cs && !mem_we) mem_half <= mem_addr[0];
  end

  // core to tx
  logic tx_in_valid, tx_in_ready, tx_in_replay;
  logic [WORD_W-1:0] tx_in_data;
  logic [SEQ_W-1:0] tx_in_seq;

  lc_async_fifo #(.WIDTH(1 + SEQ_W + WORD_W), .ADDR_W(FIFO_ADDR_W)) u_core_to_tx (
    .wr_clk  (core_clk),
    .wr_rst_n(core_lane_rst_n),
    .wr_valid(rp_valid),
    .wr_ready(rp_ready),
    .wr_data ({rp_replay, rp_seq, rp_data}),
    .rd_clk  (tx_clk),
    .rd_rst_n(tx_lane_rst_n),
    .scan_en (scan_en),
    .rd_valid(tx_in_valid),
    .rd_ready(tx_in_ready),
    .rd_data ({tx_in_replay, tx_in_seq, tx_in_data})
  );

  // rx to tx: ACK and NAK requests
  logic rx_ack_valid, rx_ack_ready, rx_ack_nak;
  logic [SEQ_W-1:0] rx_ack_seq;
  logic tx_ack_valid, tx_ack_ready, tx_ack_nak;
  logic [SEQ_W-1:0] tx_ack_seq;

  lc_async_fifo #(.WIDTH(1 + SEQ_W), .ADDR_W(2)) u_ack_to_tx (
    .wr_clk  (rx_clk),
    .wr_rst_n(rx_lane_rst_n),
    .wr_valid(rx_ack_valid),
    .wr_ready(rx_ack_ready),
    .wr_data ({rx_ack_nak, rx_ack_seq}),
    .rd_clk  (tx_clk),
    .rd_rst_n(tx_lane_rst_n),
    .scan_en (scan_en),
    .rd_valid(tx_ack_valid),
    .rd_ready(tx_ack_ready),
    .rd_data ({tx_ack_nak, tx_ack_seq})
  );

  // rx to core: received ACK and NAK
  logic rx_dl_valid, rx_dl_ready, rx_dl_nak;
  logic [SEQ_W-1:0] rx_dl_seq;

  lc_async_fifo #(.WIDTH(1 + SEQ_W), .ADDR_W(2)) u_dllp_to_core (
    .wr_clk  (rx_clk),
    .wr_rst_n(rx_lane_rst_n),
    .wr_valid(rx_dl_valid),
    .wr_ready(rx_dl_ready),
    .wr_data ({rx_dl_nak, rx_dl_seq}),
    .rd_clk  (core_clk),
    .rd_rst_n(core_lane_rst_n),
    .scan_en (scan_en),
    .rd_valid(dl_valid),
    .rd_ready(1'b1),
    .rd_data ({dl_nak, dl_seq})
  );

  // rx to core: received frames
  logic rx_out_valid, rx_out_ready, rx_out_last;
  logic [WORD_W-1:0] rx_out_data;

  lc_async_fifo #(.WIDTH(1 + WORD_W), .ADDR_W(FIFO_ADDR_W)) u_frames_to_core (
    .wr_clk  (rx_clk),
    .wr_rst_n(rx_lane_rst_n),
    .wr_valid(rx_out_valid),
    .wr_ready(rx_out_ready),
    .wr_data ({rx_out_last, rx_out_data}),
    .rd_clk  (core_clk),
    .rd_rst_n(core_lane_rst_n),
    .scan_en (scan_en),
    .rd_valid(out_valid),
    .rd_ready(out_ready),
    .rd_data ({out_last, out_data})
  );

  // transmit
  logic [1:0] rx_train_code;

  lc_tx_path #(.ROWS(TX_ROWS), .MACRO(TX_MACRO), .STAT_W(STAT_W), .STATS(TX_STATS)) u_tx (
    .clk          (tx_clk),
    .stat_rst_n   (tx_stat_rst_n),
    .link_rst_n   (tx_link_rst_n),
    .lane_rst_n   (tx_lane_rst_n),
    .scan_en      (scan_en),
    .in_valid     (tx_in_valid),
    .in_ready     (tx_in_ready),
    .in_data      (tx_in_data),
    .in_seq       (tx_in_seq),
    .in_replay    (tx_in_replay),
    .ack_valid    (tx_ack_valid),
    .ack_ready    (tx_ack_ready),
    .ack_nak      (tx_ack_nak),
    .ack_seq      (tx_ack_seq),
    .rx_train_code(rx_train_code),
    .link_up      (link_up),
    .phy_tx       (phy_tx),
    .snapshot     (tx_snapshot),
    .stat_shadow  (tx_stats)
  );

  // receive
  lc_rx_path #(.ROWS(RX_ROWS), .STAT_W(STAT_W), .STATS(RX_STATS)) u_rx (
    .clk        (rx_clk),
    .stat_rst_n (rx_stat_rst_n),
    .link_rst_n (rx_link_rst_n),
    .lane_rst_n (rx_lane_rst_n),
    .scan_en    (scan_en),
    .phy_rx     (phy_rx),
    .train_code (rx_train_code),
    .out_valid  (rx_out_valid),
    .out_ready  (rx_out_ready),
    .out_data   (rx_out_data),
    .out_last   (rx_out_last),
    .dl_valid   (rx_dl_valid),
    .dl_ready   (rx_dl_ready),
    .dl_nak     (rx_dl_nak),
    .dl_seq     (rx_dl_seq),
    .ack_valid  (rx_ack_valid),
    .ack_ready  (rx_ack_ready),
    .ack_nak    (rx_ack_nak),
    .ack_seq    (rx_ack_seq),
    .snapshot   (rx_snapshot),
    .stat_shadow(rx_stats)
  );

  // core statistics
  lc_stat_bank #(.COUNT(CORE_STATS), .STAT_W(STAT_W)) u_core_stats (
    .clk      (core_clk),
    .rst_n    (core_stat_rst_n),
    .scan_en  (scan_en),
    .increment({
      out_valid && out_ready && out_last,
      in_valid && in_ready && in_last
    }),
    .snapshot (core_snapshot),
    .shadow   (core_stats)
  );

  // Count link-down events. core_up falls asynchronously with the lane reset, so it passes a
  // synchronizer before its falling edge is taken.
  logic up_synced, up_before;

  lc_sync u_up_sync (
    .clk     (core_clk),
    .rst_n   (core_stat_rst_n),
    .async_in(core_up),
    .sync_out(up_synced)
  );

  always_ff @(posedge core_clk or negedge core_stat_rst_n) begin
    if (!core_stat_rst_n) up_before <= 1'b0;
    else up_before <= up_synced;
  end

  lc_stat_bank #(.COUNT(1), .STAT_W(STAT_W), .SATURATE(1'b1)) u_core_errors (
    .clk      (core_clk),
    .rst_n    (core_stat_rst_n),
    .scan_en  (scan_en),
    .increment(up_before && !up_synced),
    .snapshot (core_snapshot),
    .shadow   (core_errors)
  );

endmodule
