// Link controller top level

module link_ctrl
  import lc_pkg::*;
#(
`ifdef LINK_CTRL_REDUCED
  parameter bit REDUCED = 1'b1,
`else
  parameter bit REDUCED = 1'b0,
`endif
  localparam int LANES = REDUCED ? 1 : 4,
  localparam int CHANNELS = REDUCED ? 2 : 4,
  localparam int CHAINS = REDUCED ? 8 : 64,
  localparam int LANE_W = REDUCED ? 1 : 2
) (
  input  logic                      core_clk,
  input  logic                      tx_clk,
  input  logic                      rx_clk,
  input  logic                      test_clk,
  input  logic                      core_rst_n,
  input  logic                      tx_rst_n,
  input  logic                      rx_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      scan_rst_n,
  input  logic [CHANNELS-1:0]       scan_in,
  output logic [CHANNELS-1:0]       scan_out,

  input  logic [LANES-1:0]          in_valid,
  output logic [LANES-1:0]          in_ready,
  input  logic [LANES*WORD_W-1:0]   in_data,
  input  logic [LANES-1:0]          in_last,
  output logic [LANES-1:0]          out_valid,
  input  logic [LANES-1:0]          out_ready,
  output logic [LANES*WORD_W-1:0]   out_data,
  output logic [LANES-1:0]          out_last,

  input  logic                      stat_snapshot,
  output logic                      stat_busy,
  input  logic [LANE_W+4:0]         stat_addr,
  output logic [15:0]               stat_data,
  output logic [LANES:0]            status,

  output logic [LANES*PHY_W-1:0]    phy_tx_data,
  input  logic [LANES*PHY_W-1:0]    phy_rx_data
);

  localparam int REPLAY_ROWS = REDUCED ? 64 : 256;
  localparam int TX_ROWS = REDUCED ? 3 : 64;
  localparam int RX_ROWS = 64;
  localparam int FIFO_ADDR_W = REDUCED ? 2 : 3;
  localparam int STAT_W = REDUCED ? 8 : 16;
  localparam int CORE_STATS = 4;
  localparam int TX_STATS = 6;
  localparam int RX_STATS = 8;

  // clock roots: test_clk everywhere in test mode
  logic core_clk_root, tx_clk_root, rx_clk_root;

  sg13g2_mux2_1 u_clkmux_core (.A0(core_clk), .A1(test_clk), .S(test_mode), .X(core_clk_root));
  sg13g2_mux2_1 u_clkmux_tx (.A0(tx_clk), .A1(test_clk), .S(test_mode), .X(tx_clk_root));
  sg13g2_mux2_1 u_clkmux_rx (.A0(rx_clk), .A1(test_clk), .S(test_mode), .X(rx_clk_root));

  // domain resets, then link resets that follow a reset of any domain
  logic core_own_rst_n, tx_own_rst_n, rx_own_rst_n;
  logic any_own_rst_n;
  logic tx_link_rst_n, rx_link_rst_n;

  lc_reset_sync u_core_reset (
    .clk(core_clk_root), .arst_n(core_rst_n), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(core_own_rst_n)
  );
  lc_reset_sync u_tx_reset (
    .clk(tx_clk_root), .arst_n(tx_rst_n), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(tx_own_rst_n)
  );
  lc_reset_sync u_rx_reset (
    .clk(rx_clk_root), .arst_n(rx_rst_n), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(rx_own_rst_n)
  );

  assign any_own_rst_n = core_own_rst_n && tx_own_rst_n && rx_own_rst_n;

  lc_reset_sync u_tx_link_reset (
    .clk(tx_clk_root), .arst_n(any_own_rst_n), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(tx_link_rst_n)
  );
  lc_reset_sync u_rx_link_reset (
    .clk(rx_clk_root), .arst_n(any_own_rst_n), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(rx_link_rst_n)
  );

  // statistics snapshot handshake
  logic snap_request, core_snapshot, tx_snapshot, rx_snapshot;
  logic tx_request, rx_request, tx_done, rx_done, tx_done_core, rx_done_core;

  // A four-phase handshake: request and answers are levels that rest at 0, so that a reset of
  // any one domain leaves them where a request would not be seen. stat_busy is high while
  // the core domain is in reset, so that no snapshot request is taken then.
  assign core_snapshot = stat_snapshot && !stat_busy;
  assign stat_busy = !core_own_rst_n || snap_request || tx_done_core || rx_done_core;

  always_ff @(posedge core_clk_root or negedge core_own_rst_n) begin
    if (!core_own_rst_n) snap_request <= 1'b0;
    else if (core_snapshot) snap_request <= 1'b1;
    else if (tx_done_core && rx_done_core) snap_request <= 1'b0;
  end

  lc_sync u_tx_request_sync (.clk(tx_clk_root), .rst_n(tx_own_rst_n), .async_in(snap_request), .sync_out(tx_request));
  lc_sync u_rx_request_sync (.clk(rx_clk_root), .rst_n(rx_own_rst_n), .async_in(snap_request), .sync_out(rx_request));

  always_ff @(posedge tx_clk_root or negedge tx_own_rst_n) begin
    if (!tx_own_rst_n) tx_done <= 1'b0;
    else tx_done <= tx_request;
  end

  always_ff @(posedge rx_clk_root or negedge rx_own_rst_n) begin
    if (!rx_own_rst_n) rx_done <= 1'b0;
    else rx_done <= rx_request;
  end

  assign tx_snapshot = tx_request && !tx_done;
  assign rx_snapshot = rx_request && !rx_done;

  lc_sync u_tx_done_sync (.clk(core_clk_root), .rst_n(core_own_rst_n), .async_in(tx_done), .sync_out(tx_done_core));
  lc_sync u_rx_done_sync (.clk(core_clk_root), .rst_n(core_own_rst_n), .async_in(rx_done), .sync_out(rx_done_core));

  // lanes

  logic [LANES-1:0] core_up;
  logic [15:0] lane_stat [LANES][32];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CORE_STATS*STAT_W-1:0] core_stats;
    logic [TX_STATS*STAT_W-1:0] tx_stats;
    logic [RX_STATS*STAT_W-1:0] rx_stats;
    logic [15:0] replay_count;
    logic [SEQ_W:0] outstanding;

    lc_lane #(
      .REPLAY_ROWS(REPLAY_ROWS),
      .TX_ROWS(TX_ROWS),
      .TX_MACRO(!REDUCED),
      .RX_ROWS(RX_ROWS),
      .FIFO_ADDR_W(FIFO_ADDR_W),
      .REPLAY_TIMEOUT(512),
      .STAT_W(STAT_W),
      .CORE_STATS(CORE_STATS),
      .TX_STATS(TX_STATS),
      .RX_STATS(RX_STATS)
    ) u_lane (
      .core_clk       (core_clk_root),
      .tx_clk         (tx_clk_root),
      .rx_clk         (rx_clk_root),
      .core_stat_rst_n(core_own_rst_n),
      .tx_stat_rst_n  (tx_own_rst_n),
      .rx_stat_rst_n  (rx_own_rst_n),
      .tx_link_rst_n  (tx_link_rst_n),
      .rx_link_rst_n  (rx_link_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_rst_n     (scan_rst_n),
      .in_valid       (in_valid[lane]),
      .in_ready       (in_ready[lane]),
      .in_data        (in_data[lane*WORD_W +: WORD_W]),
      .in_last        (in_last[lane]),
      .out_valid      (out_valid[lane]),
      .out_ready      (out_ready[lane]),
      .out_data       (out_data[lane*WORD_W +: WORD_W]),
      .out_last       (out_last[lane]),
      .core_up        (core_up[lane]),
      .phy_tx         (phy_tx_data[lane*PHY_W +: PHY_W]),
      .phy_rx         (phy_rx_data[lane*PHY_W +: PHY_W]),
      .core_snapshot  (core_snapshot),
      .tx_snapshot    (tx_snapshot),
      .rx_snapshot    (rx_snapshot),
      .core_stats     (core_stats),
      .tx_stats       (tx_stats),
      .rx_stats       (rx_stats),
      .replay_count   (replay_count),
      .outstanding    (outstanding)
    );

    // statistics map of the lane: core 0-3, tx 8-13, rx 16-23, replays 24, outstanding 25
    for (genvar i = 0; i < 32; i++) begin : g_word
      if (i < CORE_STATS) begin : g_core
        assign lane_stat[lane][i] = 16'(core_stats[i*STAT_W +: STAT_W]);
      end else if (i >= 8 && i < 8 + TX_STATS) begin : g_tx
        assign lane_stat[lane][i] = 16'(tx_stats[(i-8)*STAT_W +: STAT_W]);
      end else if (i >= 16 && i < 16 + RX_STATS) begin : g_rx
        assign lane_stat[lane][i] = 16'(rx_stats[(i-16)*STAT_W +: STAT_W]);
      end else if (i == 24) begin : g_replays
        assign lane_stat[lane][i] = replay_count;
      end else if (i == 25) begin : g_outstanding
        assign lane_stat[lane][i] = 16'(outstanding);
      end else begin : g_none
        assign lane_stat[lane][i] = '0;
      end
    end
  end

  // statistics read: the address is registered at the port, so that the counter multiplexer
  // has a whole core cycle; tx and rx words are static once stat_busy is low
  logic [LANE_W+4:0] stat_addr_q;
  logic [LANE_W-1:0] stat_lane;

  always_ff @(posedge core_clk_root or negedge core_own_rst_n) begin
    if (!core_own_rst_n) stat_addr_q <= '0;
    else stat_addr_q <= stat_addr;
  end

  assign stat_lane = stat_addr_q[LANE_W+4:5];

  always_ff @(posedge core_clk_root or negedge core_own_rst_n) begin
    if (!core_own_rst_n) stat_data <= '0;
    else if (int'(stat_lane) < LANES) stat_data <= lane_stat[stat_lane][stat_addr_q[4:0]];
    else stat_data <= '0;
  end

  // status register, kept as placed cells
  lc_debug #(.WIDTH(LANES + 1)) u_debug (
    .clk       (core_clk_root),
    .rst_n     (core_own_rst_n),
    .status_in ({stat_busy, core_up}),
    .status_out(status)
  );

  // decompressor, chain ports and compactor
  logic [CHAINS-1:0] chain_head_data, chain_tail_data;

  lc_decompressor #(.CHANNELS(CHANNELS), .CHAINS(CHAINS)) u_decompressor (
    .test_clk       (test_clk),
    .rst_n          (scan_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .chain_head_data(chain_head_data)
  );

  lc_scan_ports #(.CHANNELS(CHANNELS), .CHAINS(CHAINS)) u_scan_ports (
    .head_in (chain_head_data),
    .tail_out(chain_tail_data)
  );

  lc_compactor #(.CHANNELS(CHANNELS), .CHAINS(CHAINS)) u_compactor (
    .chain_tail(chain_tail_data),
    .scan_out  (scan_out)
  );

endmodule
