// Link controller smoke testbench

`timescale 1ns/1ps

module link_ctrl_tb;

`ifdef LINK_CTRL_REDUCED
  localparam int LANES = 1;
  localparam int CHANNELS = 2;
  localparam int LANE_W = 1;
  localparam int STAT_W = 8;
`else
  localparam int LANES = 4;
  localparam int CHANNELS = 4;
  localparam int LANE_W = 2;
  localparam int STAT_W = 16;
`endif
  localparam int PHY_W = 34;
`ifdef LINK_CTRL_DROP
  localparam bit DROP = 1'b1;
`else
  localparam bit DROP = 1'b0;
`endif

  // run settings
  string test = "workload";
  real core_ns = 8.6, tx_ns = 8.3, rx_ns = 8.3;
  int frames_a = 300, frames_b = 100;
  int corrupt_ppm = 0, drop_ppm = 0;
  int stall_pct = 0;
  string reset_domain = "", keep_domain = "";
  bit mid_traffic = 0, drift = 0, force_valid = 0, clean_training = 1;
  int errors = 0;
  longint cycle = 0;

  // clocks, with optional drift of the link clocks
  logic core_clk = 0, tx_clk = 0, rx_clk = 0;
  real tx_scale = 1.0, rx_scale = 1.003;

  initial forever #(core_ns / 2) core_clk = !core_clk;
  initial forever #(tx_ns * tx_scale / 2) tx_clk = !tx_clk;
  initial forever #(rx_ns * rx_scale / 2) rx_clk = !rx_clk;

  initial forever begin
    #(997);
    if (drift) begin
      tx_scale = 0.93 + 0.0001 * $urandom_range(1400);
      rx_scale = 0.93 + 0.0001 * $urandom_range(1400);
    end
  end

  // device
  logic core_rst_n = 0, tx_rst_n = 0, rx_rst_n = 0;
  logic [LANES-1:0] in_valid = '0, in_ready, in_last = '0;
  logic [LANES*32-1:0] in_data = '0;
  logic [LANES-1:0] out_valid, out_ready = '0, out_last;
  logic [LANES*32-1:0] out_data;
  logic stat_snapshot = 0, stat_busy;
  logic [LANE_W+4:0] stat_addr = '0;
  logic [15:0] stat_data;
  logic [LANES:0] status;
  logic [LANES*PHY_W-1:0] phy_tx_data, phy_rx_data;
  logic [CHANNELS-1:0] scan_out;

  link_ctrl dut (
    .core_clk     (core_clk),
    .tx_clk       (tx_clk),
    .rx_clk       (rx_clk),
    .test_clk     (1'b0),
    .core_rst_n   (core_rst_n),
    .tx_rst_n     (tx_rst_n),
    .rx_rst_n     (rx_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_rst_n   (1'b1),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .stat_snapshot(stat_snapshot),
    .stat_busy    (stat_busy),
    .stat_addr    (stat_addr),
    .stat_data    (stat_data),
    .status       (status),
    .phy_tx_data  (phy_tx_data),
    .phy_rx_data  (phy_rx_data)
  );

  // one peer a lane
  logic [LANES-1:0] peer_up;
  int peer_accepted [LANES];
  int peer_naks [LANES];
  int peer_retrains [LANES];
  int peer_acks [LANES];
  int peer_short [LANES];
  int peer_bad_idles [LANES];
  int peer_skip_frames [LANES];
  int peer_refuse_frames [LANES];
  int peer_bad_idles_sent [LANES];
  int peer_skipped [LANES];
  int peer_refused [LANES];
  int peer_ahead [LANES];
  int peer_naks_sent [LANES];
  int peer_lose_words [LANES];
  bit peer_count_training [LANES];
  bit peer_hide_ts2_in [LANES];
  bit peer_hide_ts2_out [LANES];
  int peer_lost [LANES];
  int peer_ts2_sent [LANES];
  int peer_ts2_timeouts [LANES];
  int channel_corrupt = 0, channel_drop = 0;

  initial for (int l = 0; l < LANES; l++) begin
    peer_bad_idles[l] = 0;
    peer_skip_frames[l] = 0;
    peer_refuse_frames[l] = 0;
    peer_lose_words[l] = 0;
    peer_count_training[l] = 0;
    peer_hide_ts2_in[l] = 0;
    peer_hide_ts2_out[l] = 0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_peer
    lc_peer #(.LANE(lane)) u_peer (
      .tx_clk     (tx_clk),
      .rx_clk     (rx_clk),
      .from_dut   (phy_tx_data[lane*PHY_W +: PHY_W]),
      .to_dut     (phy_rx_data[lane*PHY_W +: PHY_W]),
      .corrupt_ppm(channel_corrupt),
      .drop_ppm   (channel_drop),
      .up         (peer_up[lane]),
      .accepted   (peer_accepted[lane]),
      .naks_sent  (peer_naks[lane]),
      .retrains   (peer_retrains[lane]),
      .acks_received(peer_acks[lane]),
      .short_trainings(peer_short[lane]),
      .bad_idles  (peer_bad_idles[lane]),
      .skip_frames(peer_skip_frames[lane]),
      .refuse_frames(peer_refuse_frames[lane]),
      .bad_idles_sent(peer_bad_idles_sent[lane]),
      .frames_skipped(peer_skipped[lane]),
      .frames_refused(peer_refused[lane]),
      .frames_ahead(peer_ahead[lane]),
      .naks_transmitted(peer_naks_sent[lane]),
      .lose_words (peer_lose_words[lane]),
      .count_training(peer_count_training[lane]),
      .hide_ts2_in(peer_hide_ts2_in[lane]),
      .hide_ts2_out(peer_hide_ts2_out[lane]),
      .words_lost (peer_lost[lane]),
      .ts2_sent   (peer_ts2_sent[lane]),
      .ts2_timeouts(peer_ts2_timeouts[lane])
    );
  end

  function automatic logic [31:0] payload(input int lane, input int id, input int k);
    if (k == 0) return {4'(lane), 28'(id)};
    return 32'(id) * 32'h9e37_79b1 ^ 32'(lane << 24) ^ 32'(k) * 32'h85eb_ca6b;
  endfunction

  task automatic fail(input string text);
    $display("%0t ERROR %s", $time, text);
    errors++;
  endtask

  // frame source a lane: id, word index, frames still to send
  int next_id [LANES];
  int word_index [LANES];
  int to_send [LANES];
  int must_from [LANES];
  bit link_ok [LANES];

  initial for (int l = 0; l < LANES; l++) begin
    next_id[l] = 0;
    word_index[l] = 0;
    to_send[l] = 0;
    must_from[l] = 0;
  end

  always @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (in_valid[l] && in_ready[l]) begin
        if (word_index[l] == 3) begin
          word_index[l] = 0;
          next_id[l]++;
          to_send[l]--;
        end else word_index[l]++;
      end else if (!status[l] && word_index[l] != 0) begin
        // the link went down under a partly sent frame, which is lost with it
        word_index[l] = 0;
        next_id[l]++;
        to_send[l]--;
      end
      if (to_send[l] > 0 && (force_valid || word_index[l] != 0 || in_valid[l] || $urandom_range(99) >= 20)) begin
        in_valid[l] <= 1'b1;
        in_data[l*32 +: 32] <= payload(l, next_id[l], word_index[l]);
        in_last[l] <= word_index[l] == 3;
      end else begin
        in_valid[l] <= 1'b0;
      end
    end
  end

  // frame sink a lane
  int last_id [LANES];
  int received [LANES];
  int out_index [LANES];
  int out_id [LANES];
  bit out_good [LANES];
  longint last_delivery;

  initial for (int l = 0; l < LANES; l++) begin
    last_id[l] = -1;
    received[l] = 0;
    out_index[l] = 0;
  end

  always @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!status[l]) out_index[l] = 0;
      if (out_valid[l] && out_ready[l]) begin
        logic [31:0] word;
        word = out_data[l*32 +: 32];
        if (out_index[l] == 0) begin
          out_id[l] = int'(word[27:0]);
          out_good[l] = word[31:28] == 4'(l);
        end else if (word != payload(l, out_id[l], out_index[l])) out_good[l] = 0;
        if (out_last[l] != (out_index[l] == 3)) fail($sformatf("lane %0d: last flag on word %0d", l, out_index[l]));
        if (out_index[l] == 3) begin
          if (!out_good[l]) fail($sformatf("lane %0d: frame %0d payload differs", l, out_id[l]));
          else if (out_id[l] <= last_id[l]) fail($sformatf("lane %0d: frame %0d after %0d (order or duplicate)", l, out_id[l], last_id[l]));
          else if (out_id[l] > last_id[l] + 1 && out_id[l] - 1 >= must_from[l])
            fail($sformatf("lane %0d: frames %0d to %0d missing", l, (last_id[l] + 1 > must_from[l]) ? last_id[l] + 1 : must_from[l], out_id[l] - 1));
          last_id[l] = out_id[l];
          received[l]++;
          last_delivery = cycle;
          out_index[l] = 0;
        end else out_index[l]++;
      end
      out_ready[l] <= $urandom_range(99) >= stall_pct;
    end
  end

  // no port takes a transfer while the logic behind it is in reset
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n || !tx_rst_n || !rx_rst_n) begin
      if (|(in_valid & in_ready)) fail("in_ready taken during a reset");
      if (|out_valid) fail("out_valid during a reset");
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst_n && !stat_busy) fail("stat_busy low during the core reset");
  end

  // with no snapshot request stat_busy may be high only until the release of core_rst_n has passed
  // the two stages of its synchronizer
  bit watch_busy = 0;
  int core_released = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) core_released = 0;
    else if (core_released < 2) core_released++;
  end

  always @(negedge core_clk) begin
    if (watch_busy && stat_busy && core_rst_n && core_released >= 2)
      fail("stat_busy high with no snapshot request and the core domain out of reset");
  end

  // count link-down events on status, cleared with the core statistics
  int link_downs [LANES];
  logic [LANES-1:0] status_before = '0;

  initial for (int l = 0; l < LANES; l++) link_downs[l] = 0;

  always @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!core_rst_n) link_downs[l] = 0;
      else if (status_before[l] && !status[l]) link_downs[l]++;
    end
    status_before <= status[LANES-1:0];
  end

  // statistics access
  task automatic snapshot();
    int wait_cycles = 0;
    while (stat_busy) begin
      @(posedge core_clk);
      if (++wait_cycles > 1000) begin
        fail("stat_busy stuck");
        return;
      end
    end
    stat_snapshot <= 1'b1;
    @(posedge core_clk);
    stat_snapshot <= 1'b0;
    @(posedge core_clk);
    while (stat_busy) begin
      @(posedge core_clk);
      if (++wait_cycles > 1000) begin
        fail("snapshot never completed");
        return;
      end
    end
  endtask

  task automatic read_stat(input int lane, input int index, output int value);
    stat_addr <= (LANE_W+5)'(lane * 32 + index);
    repeat (3) @(posedge core_clk);
    value = int'(stat_data);
  endtask

  // sum of one statistic over the lanes
  task automatic stat_sum(input int index, output int total);
    int value;
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      read_stat(l, index, value);
      total += value;
    end
  endtask

  // on a clean link training must end within 45 transmit periods of the reset
  task automatic wait_link_up(input int limit, input realtime released);
    int waited = 0;
    while (status[LANES-1:0] != '1 || peer_up != '1) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("link not up after %0d cycles (status %b, peer %b)", limit, status, peer_up));
        return;
      end
    end
    if (clean_training && corrupt_ppm == 0 && drop_ppm == 0 && $realtime - released > 45 * tx_ns)
      fail($sformatf("training took %.1f ns", $realtime - released));
  endtask

  // one statistic of one lane against its expected count, modulo the counter width
  task automatic expect_stat(input int lane, input int index, input int expected);
    int value;
    read_stat(lane, index, value);
    if (index < 24) expected = expected % (1 << STAT_W);
    if (value != expected) fail($sformatf("lane %0d statistic %0d is %0d, expected %0d", lane, index, value, expected));
  endtask

  task automatic send_frames(input int count);
    for (int l = 0; l < LANES; l++) to_send[l] += count;
  endtask

  task automatic wait_delivered(input int limit);
    int waited = 0;
    bit done = 0;
    while (!done) begin
      @(posedge core_clk);
      done = 1;
      for (int l = 0; l < LANES; l++) if (to_send[l] != 0 || last_id[l] != next_id[l] - 1) done = 0;
      if (++waited > limit) begin
        for (int l = 0; l < LANES; l++)
          fail($sformatf("lane %0d: %0d frames left, last delivered %0d of %0d", l, to_send[l], last_id[l], next_id[l] - 1));
        return;
      end
    end
  endtask

  // the reset port of one domain, released on that domain's rising edge
  task automatic pulse_reset(input string domain, input int cycles);
    #1.3;
    case (domain)
      "core": begin core_rst_n <= 1'b0; repeat (cycles) @(posedge core_clk); core_rst_n <= 1'b1; end
      "tx": begin tx_rst_n <= 1'b0; repeat (cycles) @(posedge tx_clk); tx_rst_n <= 1'b1; end
      default: begin rx_rst_n <= 1'b0; repeat (cycles) @(posedge rx_clk); rx_rst_n <= 1'b1; end
    endcase
  endtask

  // statistics map: core 0-3, tx 8-13, rx 16-23, replays 24. The drop removes 2, 3, 12 and 13
  // and adds link-down events at 4 and receive errors at 26 to 28.
  localparam int CORE_IN = 0, CORE_OUT = 1, TX_SENT = 8, TX_REPLAYED = 9, RX_GOOD = 16, RX_CRC = 17,
                 RX_ABORT = 18, RX_DROPPED = 20, RX_DLLPS = 21, RX_INVALID = 23, REPLAYS = 24;
  localparam int LINK_DOWNS = 4, BAD_CONTROL = 26, SEQ_GAPS = 27, RX_NAKS = 28;
  localparam int STAT_MAX = (1 << STAT_W) - 1;

  function automatic bit in_drop_map(input int index);
    return index inside {CORE_IN, CORE_OUT, LINK_DOWNS, [8:11], [16:28]};
  endfunction

  // check that every index outside the drop's map reads zero, the removed counters among them
  task automatic expect_unmapped_zero();
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 32; i++)
        if (!in_drop_map(i)) expect_stat(l, i, 0);
  endtask

  // check the error counters against the bench's own counts and the counters that contain them
  task automatic check_link_errors();
    int value [32];
    for (int l = 0; l < LANES; l++) begin
      foreach (value[i]) if (in_drop_map(i)) read_stat(l, i, value[i]);
      $display("%0t lane %0d: link downs %0d, bad control words %0d, sequence gaps %0d, NAKs received %0d",
               $time, l, value[LINK_DOWNS], value[BAD_CONTROL], value[SEQ_GAPS], value[RX_NAKS]);
      if (value[LINK_DOWNS] != link_downs[l])
        fail($sformatf("lane %0d: %0d link downs counted, %0d seen", l, value[LINK_DOWNS], link_downs[l]));
      if (value[BAD_CONTROL] > value[RX_INVALID]) fail($sformatf("lane %0d: more bad control words than invalid words", l));
      if (value[SEQ_GAPS] > value[RX_DROPPED]) fail($sformatf("lane %0d: more sequence gaps than frames dropped", l));
      if (value[RX_NAKS] > value[RX_DLLPS]) fail($sformatf("lane %0d: more NAKs than ACKs and NAKs", l));
      if (value[RX_NAKS] > peer_naks_sent[l])
        fail($sformatf("lane %0d: %0d NAKs received, %0d sent", l, value[RX_NAKS], peer_naks_sent[l]));
    end
  endtask

  // make errors on a clean link: IDLE words with a broken CRC-16, frames that the peer leaves
  // out on their first pass, and frames that it refuses
  task automatic inject_link_errors();
    int bad_words, waited = 0;
    bit done = 0;
    bad_words = STAT_W == 8 ? 300 : 40;
    for (int l = 0; l < LANES; l++) begin
      peer_bad_idles[l] = bad_words + l;
      peer_skip_frames[l] = 1 + l % 2;
      peer_refuse_frames[l] = 1;
    end
    send_frames(frames_b);
    wait_delivered(60000);
    while (!done) begin
      @(posedge core_clk);
      done = 1;
      for (int l = 0; l < LANES; l++)
        if (peer_bad_idles_sent[l] != peer_bad_idles[l] || peer_skipped[l] != peer_skip_frames[l]
            || peer_refused[l] != peer_refuse_frames[l]) done = 0;
      if (++waited > 20000) begin
        fail("injected errors not all sent");
        return;
      end
    end
    repeat (50) @(posedge core_clk);
    snapshot();
    for (int l = 0; l < LANES; l++) begin
      int bad_expected;
      bad_expected = peer_bad_idles[l] < STAT_MAX ? peer_bad_idles[l] : STAT_MAX;
      expect_stat(l, BAD_CONTROL, bad_expected);
      if (peer_bad_idles[l] >= STAT_MAX) expect_stat(l, RX_INVALID, STAT_MAX);
      expect_stat(l, SEQ_GAPS, peer_ahead[l]);
      expect_stat(l, RX_NAKS, peer_naks_sent[l]);
      if (peer_ahead[l] == 0 || peer_naks_sent[l] == 0)
        fail($sformatf("lane %0d: %0d frames ahead and %0d NAKs made no error to count", l, peer_ahead[l], peer_naks_sent[l]));
      $display("%0t lane %0d: %0d bad control words, %0d sequence gaps, %0d NAKs counted as sent", $time, l,
               bad_expected, peer_ahead[l], peer_naks_sent[l]);
    end
  endtask

  // wait until every lane and its peer are up, within a bound from a start time
  task automatic wait_up_by(input realtime start, input realtime bound, input string what);
    while (status[LANES-1:0] != '1 || peer_up != '1) begin
      @(posedge core_clk);
      if ($realtime - start > bound) begin
        fail($sformatf("%s: link not up within %.1f ns (status %b, peer %b)", what, bound, status, peer_up));
        return;
      end
    end
    $display("%0t %s: link up after %.1f transmit periods", $time, what, ($realtime - start) / tx_ns);
  endtask

  // each peer has lost the block's first 40 to 60 words and answers the first TS2 that it sees with
  // a single TS2 word, then IDLE
  task automatic train_single_ts2(input realtime released);
    // From the block's first TS2 that arrives the exchange runs as on a clean link, so the bound is the
    // loss window of at most 60 words and the clean bound of 45 transmit periods.
    wait_up_by(released, (60 + 45) * tx_ns, "single TS2");
    for (int l = 0; l < LANES; l++) begin
      if (peer_lost[l] != peer_lose_words[l]) fail($sformatf("lane %0d: the peer lost %0d words, not %0d", l, peer_lost[l], peer_lose_words[l]));
      if (peer_ts2_sent[l] != 1) fail($sformatf("lane %0d: the peer sent %0d TS2 words, not one", l, peer_ts2_sent[l]));
      if (peer_retrains[l] != 0 || peer_ts2_timeouts[l] != 0)
        fail($sformatf("lane %0d: up only after training again (%0d retrains, %0d TS2 time-outs)", l, peer_retrains[l],
                       peer_ts2_timeouts[l]));
    end
  endtask

  // every TS2 word on one line is lost until the end that receives the other's TS2 is up
  task automatic train_lost_ts2(input bit far);
    int waited = 0;
    realtime clean;
    string what;
    what = far ? "far end's TS2 lost" : "block's TS2 lost";

    // wait for the end that saw TS2 to come up alone
    while ((far ? peer_up : status[LANES-1:0]) != '1) begin
      @(posedge core_clk);
      if (++waited > 2000) begin
        fail($sformatf("%s: no end up (status %b, peer %b)", what, status, peer_up));
        return;
      end
    end
    if ((far ? status[LANES-1:0] : peer_up) != '0) fail($sformatf("%s: both ends up (status %b, peer %b)", what, status, peer_up));

    // clear the line
    for (int l = 0; l < LANES; l++) begin
      peer_hide_ts2_in[l] = 0;
      peer_hide_ts2_out[l] = 0;
    end
    clean = $realtime;
    $display("%0t %s: %s up alone, line clean", $time, what, far ? "peer" : "block");

    // The end left in TS2 has sent fewer than 128 TS2 words when the line turns clean, so it sends
    // TS1 within 128 transmit periods, which makes the end that is up retrain. A clean training then
    // takes at most 45 periods: (128 + 45) * 8.3 ns = 1,435.9 ns.
    wait_up_by(clean, (128 + 45) * tx_ns, what);
    for (int l = 0; l < LANES; l++)
      $display("lane %0d: peer retrains %0d, peer TS2 time-outs %0d", l, peer_retrains[l], peer_ts2_timeouts[l]);
  endtask

  // hold one domain's reset port low for a number of core cycles, released on that domain's rising edge
  task automatic hold_reset(input string domain, input int cycles);
    #1.3;
    case (domain)
      "core": core_rst_n <= 1'b0;
      "tx": tx_rst_n <= 1'b0;
      default: rx_rst_n <= 1'b0;
    endcase
    repeat (cycles) @(posedge core_clk);
    case (domain)
      "core": core_rst_n <= 1'b1;
      "tx": begin @(posedge tx_clk); tx_rst_n <= 1'b1; end
      default: begin @(posedge rx_clk); rx_rst_n <= 1'b1; end
    endcase
  endtask

  // every snapshot bank of every lane; 24 and 25 are live
  int bank [LANES][32];

  function automatic string bank_domain(input int index);
    if (index < 8) return "core";
    if (index < 16) return "tx";
    return "rx";
  endfunction

  task automatic read_banks();
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 32; i++)
        if (i != 24 && i != 25) read_stat(l, i, bank[l][i]);
  endtask

  // a reset of one domain alone after an odd number of snapshots loads no bank
  task automatic reset_keeps_snapshot(input string domain);
    int banked [LANES][32];
    int waited = 0, changed = 0;
    snapshot();
    read_banks();
    banked = bank;
    $display("%0t snapshot taken: lane 0 core in %0d, tx sent %0d, rx good %0d", $time, bank[0][CORE_IN], bank[0][TX_SENT],
             bank[0][RX_GOOD]);
    send_frames(frames_b);
    wait_delivered(60000);
    repeat (50) @(posedge core_clk);

    // reset one domain, no snapshot request
    watch_busy = 1;
    hold_reset(domain, 5);
    $display("%0t %s reset released", $time, domain);

    // leave time for any snapshot that the reset could start, then read every bank
    repeat (20) @(posedge core_clk);
    while (stat_busy) begin
      @(posedge core_clk);
      if (++waited > 1000) begin
        fail("stat_busy stuck after the reset");
        break;
      end
    end
    read_banks();
    watch_busy = 0;

    // the reset domain's bank reads zero, the others keep the snapshot
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 32; i++) begin
        int expected;
        if (i == 24 || i == 25) continue;
        expected = bank_domain(i) == domain ? 0 : banked[l][i];
        if (bank[l][i] != expected) begin
          fail($sformatf("lane %0d %s statistic %0d is %0d after the %s reset, expected %0d", l, bank_domain(i), i,
                         bank[l][i], domain, expected));
          changed++;
        end
      end
    $display("%0t banks after the %s reset checked, %0d differ", $time, domain, changed);
  endtask

  // run control
  initial begin
    longint start;
    realtime released;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", core_ns));
    case (test)
      "workload": ;
      "errors": begin corrupt_ppm = 4000; drop_ppm = 1500; stall_pct = 20; end
      "reset_core", "reset_tx", "reset_rx": begin
        reset_domain = test.substr(6, test.len() - 1);
        stall_pct = 20;
      end
      "reset_core_mid", "reset_tx_mid", "reset_rx_mid": begin
        reset_domain = test.substr(6, test.len() - 5);
        mid_traffic = 1;
        corrupt_ppm = 2000;
        drop_ppm = 1000;
      end
      "reset_core_keeps_snapshot", "reset_tx_keeps_snapshot", "reset_rx_keeps_snapshot":
        keep_domain = test.substr(6, test.len() - 16);
      "train_single_ts2": begin
        clean_training = 0;
        frames_a = 10;
        for (int l = 0; l < LANES; l++) begin
          peer_lose_words[l] = LANES == 1 ? 50 : 40 + 20 * l / (LANES - 1);
          peer_count_training[l] = 1;
        end
      end
      "train_lost_ts2_far", "train_lost_ts2_near": begin
        clean_training = 0;
        frames_a = 10;
        for (int l = 0; l < LANES; l++) begin
          peer_hide_ts2_out[l] = test == "train_lost_ts2_far";
          peer_hide_ts2_in[l] = test == "train_lost_ts2_near";
        end
      end
      "drift": begin
        drift = 1;
        tx_ns = 6.0;
        rx_ns = 8.3;
        corrupt_ppm = 2000;
        drop_ppm = 1000;
        stall_pct = 30;
      end
      default: begin
        $display("unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    $display("run %s: core %.3f ns, tx %.3f ns, rx %.3f ns, corrupt %0d ppm, drop %0d ppm", test, core_ns, tx_ns, rx_ns,
             corrupt_ppm, drop_ppm);

    // power-on reset
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    case (test)
      "train_single_ts2": train_single_ts2($realtime);
      "train_lost_ts2_far": train_lost_ts2(1'b1);
      "train_lost_ts2_near": train_lost_ts2(1'b0);
      default: wait_link_up(2000, $realtime);
    endcase
    $display("%0t link up on %0d lanes", $time, LANES);
    channel_corrupt = corrupt_ppm;
    channel_drop = drop_ppm;

    // first traffic
    start = cycle;
    send_frames(frames_a);
    if (mid_traffic) begin
      repeat (200 + $urandom_range(400)) @(posedge core_clk);
    end else begin
      wait_delivered(60000);
      $display("%0t %0d frames a lane delivered in %0d core cycles", $time, frames_a, cycle - start);
      if (test == "workload") $display("FIGURE cycles %0d", cycle - start);
    end

    // every counter of a clean run is exact
    if (test == "workload") begin
      snapshot();
      for (int l = 0; l < LANES; l++) begin
        int acks;
        expect_stat(l, 0, frames_a);
        expect_stat(l, 1, frames_a);
        if (!DROP) expect_stat(l, 3, 0);
        expect_stat(l, 8, frames_a);
        expect_stat(l, 9, 0);
        expect_stat(l, 11, 0);
        if (!DROP) expect_stat(l, 13, 1);
        expect_stat(l, 16, frames_a);
        for (int i = 17; i <= 20; i++) expect_stat(l, i, 0);
        expect_stat(l, 22, 0);
        expect_stat(l, 24, 0);
        expect_stat(l, 25, 0);
        if (DROP) begin
          expect_stat(l, LINK_DOWNS, 0);
          expect_stat(l, BAD_CONTROL, 0);
          expect_stat(l, SEQ_GAPS, 0);
          expect_stat(l, RX_NAKS, 0);
          read_stat(l, RX_DLLPS, acks);
        end else read_stat(l, 2, acks);
        if (acks == 0) fail($sformatf("lane %0d counted no ACK", l));
        if (!DROP) expect_stat(l, 21, acks);
        expect_stat(l, 10, peer_acks[l]);
      end
      $display("%0t statistics of the clean run checked", $time);
      if (DROP) begin
        inject_link_errors();
        $display("%0t injected link errors checked", $time);
      end
    end

    if (keep_domain != "") begin
      reset_keeps_snapshot(keep_domain);
      wait_link_up(4000, $realtime);
      send_frames(10);
      wait_delivered(60000);
    end

    if (reset_domain != "") begin
      int counted [LANES][3];
      int offered [LANES];
      snapshot();
      for (int l = 0; l < LANES; l++) begin
        read_stat(l, CORE_IN, counted[l][0]);
        read_stat(l, TX_SENT, counted[l][1]);
        read_stat(l, RX_GOOD, counted[l][2]);
        offered[l] = next_id[l];
      end
      $display("%0t before the %s reset: lane 0 core in %0d, tx sent %0d, rx good %0d", $time, reset_domain,
               counted[0][0], counted[0][1], counted[0][2]);

      // reset one domain, with a frame and a snapshot request offered up to the first core cycle after it ends
      for (int l = 0; l < LANES; l++) if (to_send[l] == 0) to_send[l] = 1;
      force_valid = 1;
      stat_snapshot <= 1'b1;
      pulse_reset(reset_domain, 12);
      released = $realtime;
      @(posedge core_clk);
      if (in_valid != '1) fail("no frame offered in the first cycle after the reset");
      if (|in_ready) fail("in_ready high in the first cycle after the reset");
      if (reset_domain == "core" && !stat_busy) fail("stat_busy low in the first cycle after the core reset");
      stat_snapshot <= 1'b0;
      force_valid = 0;
      $display("%0t %s reset released, link retraining", $time, reset_domain);

      wait_link_up(4000, released);
      for (int l = 0; l < LANES; l++) must_from[l] = next_id[l];
      $display("%0t link up again, peer retrains %0d", $time, peer_retrains[0]);
      if (mid_traffic) begin
        for (int l = 0; l < LANES; l++) to_send[l] += 20;
      end
      wait_delivered(60000);
      send_frames(frames_b);
      wait_delivered(60000);

      // the reset domain counts again from zero, the others keep counting
      if (!mid_traffic) begin
        snapshot();
        for (int l = 0; l < LANES; l++) begin
          int since;
          since = next_id[l] - offered[l];
          expect_stat(l, CORE_IN, (reset_domain == "core" ? 0 : counted[l][0]) + since);
          expect_stat(l, TX_SENT, (reset_domain == "tx" ? 0 : counted[l][1]) + since);
          expect_stat(l, RX_GOOD, (reset_domain == "rx" ? 0 : counted[l][2]) + since);
        end
        $display("%0t statistics after the %s reset checked", $time, reset_domain);
      end
    end

    if (mid_traffic && reset_domain == "") wait_delivered(60000);

    // error runs must have replayed
    if (corrupt_ppm > 0 && reset_domain == "") begin
      int crc, aborted, replays, replayed;
      snapshot();
      stat_sum(RX_CRC, crc);
      stat_sum(RX_ABORT, aborted);
      stat_sum(REPLAYS, replays);
      stat_sum(TX_REPLAYED, replayed);
      $display("%0t rx crc errors %0d, aborted %0d, replays %0d, frames replayed %0d, peer NAKs %0d", $time, crc, aborted,
               replays, replayed, peer_naks[0]);
      if (crc + aborted == 0) fail("no receive error counted under a lossy channel");
      if (replays == 0 || replayed == 0) fail("no replay under a lossy channel");
    end

    // check the drop's map and its error counters at the end of every run
    if (DROP) begin
      snapshot();
      expect_unmapped_zero();
      check_link_errors();
      $display("%0t statistics map of the drop checked", $time);
    end

    // training lengths are only certain on a clean link
    for (int l = 0; l < LANES; l++)
      if (clean_training && corrupt_ppm == 0 && drop_ppm == 0 && peer_short[l] != 0) fail($sformatf("lane %0d: %0d short trainings", l, peer_short[l]));

    for (int l = 0; l < LANES; l++) $display("lane %0d: %0d frames delivered, last id %0d", l, received[l], last_id[l]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(2ms);
    $display("%0t ERROR watchdog", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
