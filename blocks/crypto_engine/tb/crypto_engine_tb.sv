// Crypto engine smoke testbench

`timescale 1ns/1ps

import ce_gcm_model::*;
import ce_register_map::*;

// The tests live in a class, because Verilator inlines module tasks at every call and the
// bench came to a single function of 143,000 lines that took 18 minutes to compile.
class ce_bench;

  virtual ce_host_port port;
  int stall_pct = 20;

  function new(input virtual ce_host_port port);
    this.port = port;
  endfunction

  // errors, shared with the port checks

  function automatic void fail(input string text);
    port.fail(text);
  endfunction

  // Wait after $finish, so that this process prints nothing after the error that ended the run.
  task automatic finish_run();
    $finish;
    #1;
  endtask

  task automatic give_up(input string text);
    port.fail(text);
    finish_run();
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // host accesses

  // read data
  bit read_pending = 0;
  logic [31:0] read_results [$];
  longint host_cycle = 0;

  // entropy history at the last read
  logic [63:0] entropy_at_read;

  task automatic tick();
    @(port.edge_sampled);
    if (port.errors >= 20) finish_run();
    host_cycle++;
    if (read_pending) read_results.push_back(port.host_rdata);
    read_pending = 0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic maybe_stall();
    if (chance(stall_pct)) idle($urandom_range(6, 1));
  endtask

  function automatic bit gated(input bit write, input logic [4:0] addr, input logic [31:0] data);
    if (write) return (addr == CTRL && data[START]) || addr == DATA_IN3;
    return addr >= DATA_OUT0 && addr <= DATA_OUT3;
  endfunction

  // hand inputs to the module
  function automatic void drive(input bit request, input bit write, input logic [4:0] addr, input logic [31:0] data);
    port.host_req = request;
    port.host_we = write;
    port.host_addr = addr;
    port.host_wdata = data;
    ->port.driven;
  endfunction

  // operations completed since the last pipeline reset
  int completed_since_reset = 0;

  function automatic void set_reset(input string domain, input bit value);
    if (!value) completed_since_reset = 0;
    if (domain == "core") port.core_rst_n = value;
    else port.host_rst_n = value;
    ->port.driven;
  endfunction

  // Present one access 1 ns after an edge and keep it presented until it is taken, then return the
  // edges it waited. Driving the inputs away from the edges keeps them clear of the device's sampling.
  task automatic present(input bit write, input logic [4:0] addr, input logic [31:0] data, output int waited);
    bit settled = port.host_rst_n && port.host_released_edges > 4;

    #1;
    drive(1'b1, write, addr, write ? data : $urandom());
    waited = 0;
    forever begin
      tick();
      if (port.ready_at_edge) break;
      if (++waited > 200_000) give_up($sformatf("access to 0x%02x never taken", addr));
    end
    read_pending = !write;
    entropy_at_read = port.entropy_history;
    #1;
    drive(1'b0, 1'b0, 5'($urandom()), $urandom());

    // check that only gated accesses waited
    if (waited != 0 && settled && !gated(write, addr, data))
      fail($sformatf("%0s of 0x%02x waited %0d edges", write ? "write" : "read", addr, waited));
  endtask

  task automatic collect(input int count, output logic [31:0] values [$]);
    while (read_results.size() < count) begin
      if (!read_pending) give_up("bench: waiting for read data of no read");
      tick();
    end
    values = {};
    repeat (count) values.push_back(read_results.pop_front());
  endtask

  task automatic write_reg(input logic [4:0] addr, input logic [31:0] data);
    int waited;
    maybe_stall();
    present(1'b1, addr, data, waited);
  endtask

  task automatic read_reg(input logic [4:0] addr, output logic [31:0] value);
    int waited;
    logic [31:0] values [$];
    maybe_stall();
    present(1'b0, addr, 'x, waited);
    collect(1, values);
    value = values[0];
  endtask

  task automatic expect_reg(input logic [4:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected) fail($sformatf("%s reads %08x, expected %08x", name, value, expected));
  endtask

  // status

  logic [31:0] status_value;

  task automatic read_status();
    read_reg(STATUS, status_value);
  endtask

  function automatic string status_text(input logic [31:0] value);
    return $sformatf("busy %b done %b key_valid %b in_full %b out_valid %b aborted %b core_ready %b irq_en %b%s",
                     value[BUSY], value[DONE], value[KEY_VALID], value[IN_FULL], value[OUT_VALID], value[ABORTED],
                     value[CORE_READY], value[IRQ_ENABLED], value[31:8] != 0 ? $sformatf(" high %06x", value[31:8]) : "");
  endfunction

  // compare STATUS under a mask
  task automatic expect_status(input logic [7:0] mask, input logic [7:0] expected, input string where);
    read_status();
    if ((status_value[7:0] & mask) !== (expected & mask) || status_value[31:8] !== '0)
      fail($sformatf("STATUS %s: %s, expected %s under mask %02x", where, status_text(status_value),
                     status_text({24'h0, expected}), mask));
  endtask

  task automatic wait_status(input logic [7:0] mask, input logic [7:0] expected, input int limit, input string what);
    int polls = 0;
    forever begin
      read_status();
      if ((status_value[7:0] & mask) == (expected & mask)) return;
      if (++polls > limit) give_up($sformatf("%s: STATUS still %s", what, status_text(status_value)));
      idle($urandom_range(8, 1));
    end
  endtask

  task automatic wait_core_ready(input string what);
    wait_status(8'h41, 8'h40, 2000, what);
  endtask

  // expected device state

  logic [127:0] device_key = '0;
  bit key_written = 0;
  logic [95:0] device_iv = '0;
  int device_aad_bytes = 0, device_text_bytes = 0;
  bit irq_enable = 0;
  bit device_done = 0;

  // forget after a host reset
  function automatic void forget_device();
    device_key = '0;
    key_written = 0;
    device_iv = '0;
    device_aad_bytes = 0;
    device_text_bytes = 0;
    irq_enable = 0;
    device_done = 0;
  endfunction

  function automatic logic [31:0] word_of(input logic [127:0] block, input int index);
    return block[127 - 32*index -: 32];
  endfunction

  function automatic logic [31:0] iv_word(input int index);
    return device_iv[95 - 32*index -: 32];
  endfunction

  // shuffle indices
  function automatic void shuffled(input int count, output int order [$]);
    order = {};
    for (int i = 0; i < count; i++) order.insert($urandom_range(i), i);
  endfunction

  // order block words, word 3 last
  function automatic void block_order(output int order [$]);
    shuffled(3, order);
    order.push_back(3);
  endfunction

  task automatic load_key(input logic [127:0] key);
    int order [$];
    shuffled(4, order);
    foreach (order[i]) write_reg(KEY0 + 5'(order[i]), word_of(key, order[i]));
    device_key = key;
    key_written = 1;
  endtask

  task automatic load_iv(input logic [95:0] iv);
    int order [$];
    shuffled(3, order);
    device_iv = iv;
    foreach (order[i]) write_reg(IV0 + 5'(order[i]), iv_word(order[i]));
  endtask

  task automatic load_lengths(input int aad_bytes, input int text_bytes);
    write_reg(AAD_BYTES, aad_bytes);
    write_reg(TEXT_BYTES, text_bytes);
    device_aad_bytes = aad_bytes;
    device_text_bytes = text_bytes;
  endtask

  task automatic write_ctrl(input bit start, input bit decrypt_bit, input bit done_clear);
    write_reg(CTRL, {28'h0, done_clear, irq_enable, decrypt_bit, start});
  endtask

  // clear done
  task automatic clear_done(input string where);
    write_ctrl(1'b0, 1'b0, 1'b1);
    device_done = 0;
    idle(2);
    if (port.irq !== 1'b0) fail($sformatf("irq still high after DONE_CLEAR %s", where));
    expect_status(8'h83, {irq_enable, 7'b0}, $sformatf("after DONE_CLEAR %s", where));
    expect_reg(TAG0 + 5'($urandom_range(3)), '0, $sformatf("TAG after DONE_CLEAR %s", where));
  endtask

  // read back configuration
  task automatic check_config(input string where);
    for (int i = 0; i < 3; i++) expect_reg(IV0 + 5'(i), iv_word(i), $sformatf("IV%0d %s", i, where));
    expect_reg(AAD_BYTES, device_aad_bytes, $sformatf("AAD_BYTES %s", where));
    expect_reg(TEXT_BYTES, device_text_bytes, $sformatf("TEXT_BYTES %s", where));
    for (int i = 0; i < 4; i++) expect_reg(KEY0 + 5'(i), '0, $sformatf("KEY%0d %s", i, where));
    for (int i = 0; i < 4; i++) expect_reg(DATA_IN0 + 5'(i), '0, $sformatf("DATA_IN%0d %s", i, where));
    expect_reg(CTRL, '0, $sformatf("CTRL %s", where));
  endtask

  // the current operation

  byte_string_t aad, text, expected_text;
  logic [127:0] expected_tag;
  bit decrypt = 0;
  int aad_blocks, text_blocks, in_blocks, pushed, popped;
  logic [127:0] in_words [$];

  // pad blocks with random bytes
  function automatic logic [127:0] padded_block(input byte_string_t source, input int index);
    logic [127:0] block = random_block();
    for (int i = 0; i < 16 && 16*index + i < source.size(); i++) block[127 - 8*i -: 8] = source[16*index + i];
    return block;
  endfunction

  // prepare an operation from the model
  function automatic void prepare(input byte_string_t new_aad, input byte_string_t new_text, input bit new_decrypt);
    aad = new_aad;
    text = new_text;
    decrypt = new_decrypt;
    gcm_reference::gcm(device_key, device_iv, aad, text, decrypt, expected_text, expected_tag);
    aad_blocks = gcm_reference::block_count(aad.size());
    text_blocks = gcm_reference::block_count(text.size());
    in_blocks = aad_blocks + text_blocks;
    in_words = {};
    for (int i = 0; i < aad_blocks; i++) in_words.push_back(padded_block(aad, i));
    for (int i = 0; i < text_blocks; i++) in_words.push_back(padded_block(text, i));
    pushed = 0;
    popped = 0;
  endfunction

  // push one input block
  task automatic push_block(output int waited);
    int order [$];
    block_order(order);
    for (int i = 0; i < 3; i++) write_reg(DATA_IN0 + 5'(order[i]), word_of(in_words[pushed], order[i]));
    maybe_stall();
    present(1'b1, DATA_IN3, word_of(in_words[pushed], 3), waited);
    pushed++;
  endtask

  // pop and check one output block
  task automatic pop_block(output int waited);
    int order [$];
    logic [31:0] values [$];
    logic [127:0] expected;
    int waits;

    block_order(order);
    waited = 0;
    foreach (order[i]) begin
      present(1'b0, DATA_OUT0 + 5'(order[i]), 'x, waits);
      if (waits > waited) waited = waits;
    end
    collect(4, values);

    // compare, tail bytes zero
    expected = gcm_reference::block_of(expected_text, popped);
    foreach (order[i])
      if (values[i] !== word_of(expected, order[i]))
        fail($sformatf("output block %0d word %0d is %08x, expected %08x", popped, order[i], values[i],
                       word_of(expected, order[i])));
    popped++;
  endtask

  // disturb a busy engine
  task automatic disturb_busy();
    int index = $urandom_range(2);
    case ($urandom_range(6))
      0: write_reg(KEY0 + 5'($urandom_range(3)), $urandom());
      1: begin
        write_reg(IV0 + 5'(index), $urandom());
        expect_reg(IV0 + 5'(index), iv_word(index), "IV written while busy");
      end
      2: begin
        write_reg(AAD_BYTES + 5'(index % 2), $urandom_range(400));
        expect_reg(AAD_BYTES + 5'(index % 2), index % 2 ? device_text_bytes : device_aad_bytes,
                   "length written while busy");
      end
      3: write_ctrl(1'b1, !decrypt, 1'b0);
      4: write_reg(chance(50) ? 5'h0b : 5'h19, $urandom());
      5: expect_reg(TAG0 + 5'($urandom_range(3)), '0, "TAG while busy");
      default: begin
        read_status();
        if (!status_value[BUSY] || status_value[DONE])
          fail($sformatf("STATUS with input blocks still to push: %s", status_text(status_value)));
      end
    endcase
  endtask

  // Push and pop until every block is through, or until stop_cycle. Guided runs act on STATUS. The
  // others wait on host_ready and keep at most three text blocks outstanding, so that no push waits
  // for ever behind a full output FIFO.
  task automatic stream(input bit guided, input longint stop_cycle = 0);
    longint last_progress = host_cycle;
    int text_pushed, waited;

    while ((pushed < in_blocks || popped < text_blocks) && (stop_cycle == 0 || host_cycle < stop_cycle)) begin
      if (host_cycle - last_progress > 20_000)
        give_up($sformatf("no progress: %0d of %0d blocks pushed, %0d of %0d popped", pushed, in_blocks, popped,
                          text_blocks));
      text_pushed = pushed > aad_blocks ? pushed - aad_blocks : 0;
      if (pushed < in_blocks && chance(8)) disturb_busy();

      if (guided) begin
        bit can_push, can_pop;
        read_status();
        if (pushed < in_blocks && (!status_value[BUSY] || status_value[DONE]))
          fail($sformatf("STATUS with input blocks still to push: %s", status_text(status_value)));
        if (status_value[OUT_VALID] && popped >= text_pushed)
          fail($sformatf("out_valid with %0d blocks popped of %0d pushed", popped, text_pushed));
        can_push = pushed < in_blocks && !status_value[IN_FULL];
        can_pop = popped < text_blocks && status_value[OUT_VALID];
        if (can_push && (!can_pop || chance(50))) begin
          push_block(waited);
          if (waited != 0) fail($sformatf("DATA_IN3 of block %0d waited although STATUS.in_full was 0", pushed - 1));
          last_progress = host_cycle;
        end else if (can_pop) begin
          pop_block(waited);
          if (waited != 0) fail($sformatf("read of output block %0d waited although STATUS.out_valid was 1", popped - 1));
          last_progress = host_cycle;
        end else idle($urandom_range(10, 1));
      end else begin
        bit room = pushed < aad_blocks || (pushed < in_blocks && text_pushed - popped < 3);
        if (room && (popped >= text_pushed || chance(60))) push_block(waited);
        else pop_block(waited);
        last_progress = host_cycle;
      end
      maybe_stall();
    end
  endtask

  // wait for done and check the tag
  task automatic finish_operation(input string name);
    logic [31:0] values [$];
    int order [$];
    int waited;

    if (irq_enable && chance(50)) begin
      int cycles = 0;
      while (!port.irq) begin
        tick();
        if (++cycles > 100_000) give_up($sformatf("%s: irq never rose", name));
      end
    end
    wait_status(8'h03, 8'h02, 20_000, $sformatf("%s: waiting for done", name));
    device_done = 1;
    completed_since_reset++;
    expect_status(8'hff, {irq_enable, 7'b1000110}, $sformatf("after %s", name));

    shuffled(4, order);
    foreach (order[i]) present(1'b0, TAG0 + 5'(order[i]), 'x, waited);
    collect(4, values);
    foreach (order[i])
      if (values[i] !== word_of(expected_tag, order[i]))
        fail($sformatf("%s: TAG%0d is %08x, expected %08x", name, order[i], values[i], word_of(expected_tag, order[i])));

    if (port.irq !== irq_enable) fail($sformatf("%s: irq is %b with done set and irq_en %b", name, port.irq, irq_enable));
  endtask

  task automatic start_operation();
    write_ctrl(1'b1, decrypt, 1'b0);
    device_done = 0;
  endtask

  task automatic run_operation(input string name, input byte_string_t new_aad, input byte_string_t new_text,
                               input bit new_decrypt, input bit may_clear = 1'b1);
    bit guided = chance(50);

    load_lengths(new_aad.size(), new_text.size());
    prepare(new_aad, new_text, new_decrypt);
    start_operation();
    stream(guided);
    finish_operation(name);
    $display("%0t %s: %0s, AAD %0d bytes, text %0d bytes, %0s, core %.2f ns: tag %032x checked", $time, name,
             decrypt ? "decrypt" : "encrypt", aad.size(), text.size(), guided ? "guided by STATUS" : "on host_ready",
             port.core_ns, expected_tag);

    // clear done, or leave it to START
    if (may_clear && chance(50)) clear_done($sformatf("of %s", name));
  endtask

  // random operations

  function automatic int random_length();
    case ($urandom_range(9))
      0: return 0;
      1: return $urandom_range(16, 1);
      2: return 16 * $urandom_range(4, 1);
      3: return 16 * $urandom_range(4, 1) + (chance(50) ? 1 : -1);
      default: return $urandom_range(300);
    endcase
  endfunction

  function automatic byte_string_t random_bytes(input int count);
    byte_string_t bytes = new[count];
    foreach (bytes[i]) bytes[i] = 8'($urandom());
    return bytes;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [95:0] random_iv();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  task automatic random_operation(input string name);
    if (!key_written || chance(60)) load_key(random_block());
    load_iv(random_iv());

    // toggle the irq enable
    if (chance(20)) begin
      irq_enable = !irq_enable;
      write_ctrl(1'b0, 1'b0, 1'b0);
      idle(2);
      read_status();
      if (status_value[IRQ_ENABLED] !== irq_enable || status_value[DONE] !== device_done ||
          port.irq !== (irq_enable && device_done))
        fail($sformatf("irq %b after setting irq_en to %b: %s", port.irq, irq_enable, status_text(status_value)));
    end
    run_operation(name, random_bytes(random_length()), random_bytes(random_length()), chance(50));
  endtask

  // run the published vectors
  task automatic published_operations();
    vector_t vectors [4];
    gcm_reference::published_vectors(vectors);
    foreach (vectors[v]) begin
      for (int direction = 0; direction < 2; direction++) begin
        bit backwards = direction != 0;
        string name = $sformatf("%s %0s", vectors[v].name, backwards ? "decrypt" : "encrypt");
        load_key(vectors[v].key);
        load_iv(vectors[v].iv);
        run_operation(name, gcm_reference::from_hex(vectors[v].aad),
                      gcm_reference::from_hex(backwards ? vectors[v].ciphertext : vectors[v].plaintext), backwards);
        if (gcm_reference::to_hex(expected_text) != (backwards ? vectors[v].plaintext : vectors[v].ciphertext) ||
            expected_tag !== vectors[v].tag)
          fail($sformatf("%s: the model disagrees with the published vector", name));
      end
    end
  endtask

  // registers

  // match ENTROPY to the sampled bits
  task automatic check_entropy();
    logic [31:0] values [2];
    int offset [2];
    for (int i = 0; i < 2; i++) begin
      if (i > 0) idle(64);
      read_reg(ENTROPY, values[i]);
      offset[i] = -1;
      for (int late = 6; late >= 0; late--) if (values[i] === entropy_at_read[late +: 32]) offset[i] = late;
    end
    if (values[0] === values[1]) fail($sformatf("ENTROPY stuck at %08x", values[0]));
    else if (offset[0] < 0 || offset[1] != offset[0])
      fail($sformatf("ENTROPY reads %08x and %08x, which are not the bits sampled at the edges before", values[0],
                     values[1]));
    else $display("%0t ENTROPY moved from %08x to %08x, the bits sampled %0d edges before each read", $time, values[0],
                  values[1], offset[0]);
  endtask

  // check unmapped words
  task automatic check_unmapped();
    logic [4:0] unmapped [$] = '{5'h0b, 5'h19, 5'h1a, 5'h1b, 5'h1c, 5'h1d, 5'h1e, 5'h1f};
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], $urandom());
      expect_reg(unmapped[i], '0, $sformatf("unmapped word 0x%02x", unmapped[i]));
    end
    check_config("after writes to unmapped words");
    $display("%0t unmapped words, KEY, CTRL, DATA_IN, IV and lengths read back as expected", $time);
  endtask

  // resets

  // Assert or release a reset at a random point of the host cycle, then carry on at the next rising
  // edge. The point lies 50 ps off the 0.1 ns grid of the host edges, so it never falls on one.
  task automatic assert_reset(input string domain);
    tick();
    #(0.1 * $urandom_range(93, 3) + 0.05);
    set_reset(domain, 1'b0);
    tick();
  endtask

  task automatic release_reset(input string domain);
    tick();
    #(0.1 * $urandom_range(93, 3) + 0.05);
    set_reset(domain, 1'b1);
    tick();
  endtask

  // check state after a reset
  task automatic check_after_reset(input string domain, input bit aborted);
    string where = $sformatf("after the %s reset", domain);
    wait_core_ready(where);
    expect_status(8'hff, {irq_enable, 1'b1, aborted, 1'b0, 1'b0, key_written, device_done, 1'b0}, where);
    check_config(where);
    expect_reg(TAG0, device_done ? word_of(expected_tag, 0) : '0, $sformatf("TAG0 %s", where));
    if (port.irq !== (irq_enable && device_done)) fail($sformatf("irq is %b %s", port.irq, where));
    $display("%0t STATUS, registers, tag and irq checked %s", $time, where);
  endtask

  // reset while idle
  task automatic reset_idle(input string domain);
    irq_enable = chance(50);
    random_operation("operation before the reset");
    $display("%0t %s reset while idle, done %b", $time, domain, device_done);
    assert_reset(domain);

    // access during the core reset
    if (domain == "core") begin
      idle(6);
      expect_status(8'h67, {5'b0, 1'b1, device_done, 1'b0}, "during the core reset");
      check_config("during the core reset");
    end else idle(8);
    release_reset(domain);

    // read STATUS zero until core_ready
    if (domain == "host") begin
      forget_device();
      expect_status(8'hbf, 8'h00, "after the host reset");
    end
    check_after_reset(domain, 1'b0);

    // start without a key
    if (domain == "host") begin
      write_ctrl(1'b1, 1'b0, 1'b0);
      idle(20);
      expect_status(8'h07, 8'h00, "after START without a key");
      load_key(random_block());
      load_iv(random_iv());
    end
    run_operation($sformatf("operation after the %s reset", domain), random_bytes(random_length()),
                  random_bytes(20 + $urandom_range(100)), chance(50));
  endtask

  // Reset at a random point of an operation. An operation with all its blocks in may finish before the
  // host sees a core reset, and must then have its tag.
  task automatic reset_anywhere(input string domain);
    longint started;
    bit finished;

    irq_enable = chance(50);
    load_key(random_block());
    load_iv(random_iv());
    load_lengths($urandom_range(64), $urandom_range(160));
    prepare(random_bytes(device_aad_bytes), random_bytes(device_text_bytes), chance(50));
    start_operation();
    started = host_cycle;
    stream(chance(50), started + $urandom_range(400, 1));
    $display("%0t %s reset %0d host cycles into an operation, %0d of %0d blocks pushed, %0d of %0d popped", $time,
             domain, host_cycle - started, pushed, in_blocks, popped, text_blocks);

    assert_reset(domain);
    idle(8 + $urandom_range(8));
    release_reset(domain);

    if (domain == "host") forget_device();
    wait_core_ready($sformatf("after the %s reset", domain));
    read_status();
    finished = domain == "core" && status_value[DONE];
    if (finished && pushed < in_blocks) fail("done after a core reset although input blocks were missing");
    device_done = finished;
    check_after_reset(domain, domain == "core" && !finished);
    $display("%0t operation %0s by the %s reset", $time, finished ? "finished before it was seen" : "ended", domain);

    if (domain == "host") begin
      load_key(random_block());
      load_iv(random_iv());
    end
    run_operation($sformatf("operation after the %s reset", domain), random_bytes(random_length()),
                  random_bytes(random_length()), chance(50));
  endtask

  // reset in mid-traffic
  task automatic reset_mid(input string domain);
    int full_reads = 0;
    int waited;

    irq_enable = chance(50);
    load_key(random_block());
    load_iv(random_iv());
    load_lengths(24, 16 * 48);
    prepare(random_bytes(24), random_bytes(16 * 48), chance(50));
    start_operation();

    // Push without popping until the input FIFO stays full with output waiting, then pop one block so
    // that the input FIFO has room. Full for 6 us means a stalled core, since the reduced core at
    // 20 ns takes 1 us a block.
    while (full_reads < 3) begin
      read_status();
      if (!status_value[IN_FULL]) begin
        full_reads = 0;
        if (pushed == in_blocks) give_up("every block was pushed without the FIFOs filling");
        push_block(waited);
        if (waited != 0) fail("DATA_IN3 waited although STATUS.in_full was 0");
      end else begin
        full_reads = status_value[OUT_VALID] ? full_reads + 1 : 0;
        idle(200);
      end
    end
    pop_block(waited);
    idle(300);
    expect_status(8'h33, 8'h11, $sformatf("before the %s reset", domain));
    $display("%0t %0d blocks pushed and 1 popped, output blocks waiting: %s reset", $time, pushed, domain);

    assert_reset(domain);
    idle(8 + $urandom_range(8));
    release_reset(domain);

    // check empty FIFOs by the next operation
    if (domain == "host") forget_device();
    check_after_reset(domain, domain == "core");
    $display("%0t %s reset ended the operation and emptied both FIFOs", $time, domain);

    if (domain == "host") begin
      load_key(random_block());
      load_iv(random_iv());
    end
    run_operation($sformatf("operation after the %s reset", domain), random_bytes(random_length()),
                  random_bytes(16 + $urandom_range(200)), chance(50));
  endtask

  // access at the first edge after a reset
  task automatic reset_first(input string domain, input string access);
    logic [127:0] new_key = random_block();
    logic [31:0] words [3];
    logic [31:0] last_word = $urandom();
    logic [31:0] values [$];
    int waited;

    // load known state
    load_key(random_block());
    load_iv(random_iv());
    load_lengths(0, 33);
    clear_done("before the reset");
    foreach (words[i]) begin
      words[i] = $urandom();
      write_reg(DATA_IN0 + 5'(i), words[i]);
    end

    assert_reset(domain);
    idle(8 + $urandom_range(8));

    // release with the access presented
    #0.5;
    set_reset(domain, 1'b1);
    case (access)
      "STATUS": present(1'b0, STATUS, 'x, waited);
      "KEY": present(1'b1, KEY0 + 5'(2), word_of(new_key, 2), waited);
      "DATA_IN3": present(1'b1, DATA_IN3, last_word, waited);
      default: present(1'b1, CTRL, {28'h0, 1'b0, irq_enable, 1'b0, 1'b1}, waited);
    endcase
    $display("%0t %s presented at the first edge after the %s reset, taken after %0d waits", $time, access, domain,
             waited);

    // check the first edge
    if (waited == 0 && (domain == "host" || access == "DATA_IN3" || access == "START"))
      fail($sformatf("%s taken at the first edge after the %s reset", access, domain));
    if (waited != 0 && domain == "core" && (access == "STATUS" || access == "KEY"))
      fail($sformatf("%s waited %0d edges after the core reset", access, waited));
    if (domain == "host") begin
      forget_device();
      words = '{0, 0, 0};
    end

    case (access)
      // read STATUS as left
      "STATUS": begin
        collect(1, values);
        if ((values[0] & 32'hffff_ffbf) !== {24'h0, irq_enable, 1'b0, 1'b0, 2'b0, key_written, 2'b0})
          fail($sformatf("STATUS at the first edge after the %s reset: %s", domain, status_text(values[0])));
        if (domain == "core" && values[0][CORE_READY]) fail("core_ready at the first edge after the core reset");
        wait_core_ready($sformatf("after the %s reset", domain));
        if (domain == "host") begin
          load_key(random_block());
          load_iv(random_iv());
        end
        run_operation($sformatf("operation after the %s reset", domain), random_bytes(random_length()),
                      random_bytes(random_length()), chance(50));
      end

      // use the word in the key
      "KEY": begin
        if (domain == "host") begin
          expect_status(8'h04, 8'h00, "with one key word written after the host reset");
          for (int i = 0; i < 4; i++) if (i != 2) write_reg(KEY0 + 5'(i), word_of(new_key, i));
        end else new_key = {device_key[127:64], word_of(new_key, 2), device_key[31:0]};
        device_key = new_key;
        key_written = 1;
        wait_core_ready($sformatf("after the %s reset", domain));
        run_operation($sformatf("operation after the %s reset", domain), random_bytes(random_length()),
                      random_bytes(random_length()), chance(50));
      end

      // use the block as AAD
      "DATA_IN3": begin
        byte_string_t first_block = new[16];
        foreach (first_block[i]) first_block[i] = i < 12 ? words[i / 4][31 - 8*(i % 4) -: 8] : last_word[31 - 8*(i - 12) -: 8];
        wait_core_ready($sformatf("after the %s reset", domain));
        if (domain == "host") load_key(random_block());
        load_iv(random_iv());
        load_lengths(16, 40);
        prepare(first_block, random_bytes(40), chance(50));
        pushed = 1;
        start_operation();
        stream(chance(50));
        finish_operation($sformatf("operation on the block pushed after the %s reset", domain));
        $display("%0t operation on the block pushed after the %s reset: tag %032x checked", $time, domain, expected_tag);
      end

      // ignore or run the START
      default: begin
        if (domain == "host") begin
          idle(20);
          expect_status(8'h07, 8'h00, "after START without a key");
          load_key(random_block());
          load_iv(random_iv());
          run_operation("operation after the host reset", random_bytes(random_length()), random_bytes(random_length()),
                        chance(50));
        end else begin
          byte_string_t no_aad;
          prepare(no_aad, random_bytes(33), 1'b0);
          device_done = 0;
          expect_status(8'h23, 8'h01, "after START at the first edge after the core reset");
          stream(chance(50));
          finish_operation("operation started after the core reset");
          $display("%0t operation started at the first edge after the core reset: tag %032x checked", $time, expected_tag);
        end
      end
    endcase
  endtask

  // DATA_OUT read held across a core reset

  bit holding = 0;
  longint taken_cycle;

  // write at the next edge, which must take it
  task automatic write_now(input logic [4:0] addr, input logic [31:0] data, input string name);
    int waited;
    present(1'b1, addr, data, waited);
    if (waited != 0) fail($sformatf("%s waited %0d edges", name, waited));
  endtask

  task automatic hold_read(input logic [4:0] addr);
    drive(1'b1, 1'b0, addr, $urandom());
    holding = 1;
  endtask

  // tick, and release the held read once it is taken
  task automatic tick_holding();
    tick();
    if (holding && port.ready_at_edge) begin
      holding = 0;
      taken_cycle = host_cycle;
      read_pending = 1;
      #1;
      drive(1'b0, 1'b0, 5'($urandom()), $urandom());
    end
  endtask

  // Wait for the held read up to limit edges after the cycle given. A read still waiting after 3,000 edges
  // is withdrawn against the port rules, so that the rest of the test still runs.
  task automatic expect_taken(input string name, input longint from_cycle, input int limit, output bit taken);
    while (holding && host_cycle - from_cycle < 3000) tick_holding();
    taken = !holding;
    if (holding) begin
      fail($sformatf("%s never taken, still waiting 3000 host edges later", name));
      #1;
      drive(1'b0, 1'b0, 5'($urandom()), $urandom());
      holding = 0;
    end else if (taken_cycle - from_cycle > limit)
      fail($sformatf("%s taken %0d host edges later, limit %0d", name, taken_cycle - from_cycle, limit));
  endtask

  // start a 64-byte encryption and push its first block, one access a cycle
  task automatic start_first_block();
    byte_string_t no_aad;
    logic [127:0] key = random_block();

    device_iv = random_iv();
    for (int i = 0; i < 4; i++) write_now(KEY0 + 5'(i), word_of(key, i), $sformatf("KEY%0d", i));
    for (int i = 0; i < 3; i++) write_now(IV0 + 5'(i), iv_word(i), $sformatf("IV%0d", i));
    write_now(AAD_BYTES, 0, "AAD_BYTES");
    write_now(TEXT_BYTES, 64, "TEXT_BYTES");
    device_key = key;
    key_written = 1;
    device_aad_bytes = 0;
    device_text_bytes = 64;
    prepare(no_aad, random_bytes(64), 1'b0);

    write_now(CTRL, {28'h0, 1'b0, irq_enable, 1'b0, 1'b1}, "START");
    device_done = 0;
    for (int i = 0; i < 4; i++) write_now(DATA_IN0 + 5'(i), word_of(in_words[0], i), $sformatf("DATA_IN%0d", i));
    pushed = 1;
  endtask

  // A DATA_OUT read left waiting by an operation that a core reset ends is taken at the first edge with
  // STATUS.core_ready high. That follows the release of core_rst_n by two core edges (u_core_reset), then
  // two host edges (u_host_pipe_reset) and two more (u_core_ready_sync), so the read is taken between the
  // fifth host edge after the release and the fifth host edge after the release plus two core periods.
  task automatic held_read_reset(input bit during_reset);
    logic [4:0] address = during_reset ? DATA_OUT3 : DATA_OUT0;
    logic [4:0] other = during_reset ? DATA_OUT0 : DATA_OUT3;
    string name = $sformatf("DATA_OUT%0d read presented %s", address - DATA_OUT0,
                            during_reset ? "during the core reset" : "before the core reset");
    int present_edge = during_reset ? $urandom_range(8, 1) : 0;
    int latest = 5 + int'($ceil(2.0 * port.core_ns / port.host_ns));
    longint release_cycle;
    logic [31:0] values [$];
    bit taken;

    stall_pct = 0;
    irq_enable = during_reset;
    start_first_block();

    // hold the read from the cycle after DATA_IN3
    if (!during_reset) hold_read(address);
    tick_holding();
    if (!holding && !during_reset) fail($sformatf("%s taken with STATUS.busy 1 and no output block", name));

    // core reset for 10 host cycles
    #(0.1 * $urandom_range(85, 3) + 0.05);
    set_reset("core", 1'b0);
    for (int count = 1; count <= 10; count++) begin
      tick_holding();
      if (during_reset && count == present_edge) begin
        #1;
        hold_read(address);
      end
    end
    if (!holding) fail($sformatf("%s taken before the release of the core reset", name));
    #(0.1 * $urandom_range(85, 3) + 0.05);
    set_reset("core", 1'b1);
    release_cycle = host_cycle;

    // taken within the bound, zero
    expect_taken(name, release_cycle, latest, taken);
    if (taken) begin
      if (taken_cycle > release_cycle && taken_cycle - release_cycle < 5)
        fail($sformatf("%s taken %0d host edges after the release, before core_ready can rise", name,
                       taken_cycle - release_cycle));
      collect(1, values);
      if (values[0] !== '0) fail($sformatf("%s reads %08x with no output block", name, values[0]));
      $display("%0t %s taken %0d host edges after the release (limit 5 to %0d), read %08x", $time, name,
               taken_cycle - release_cycle, latest, values[0]);
    end

    // the other word at once, zero
    #1;
    hold_read(other);
    expect_taken($sformatf("DATA_OUT%0d read with STATUS.busy 0", other - DATA_OUT0), host_cycle, 1, taken);
    if (taken) begin
      collect(1, values);
      if (values[0] !== '0) fail($sformatf("DATA_OUT%0d reads %08x with no output block", other - DATA_OUT0, values[0]));
    end

    // aborted, nothing removed
    stall_pct = 20;
    check_after_reset("core", 1'b1);
    for (int i = 1; i < 4; i++) expect_reg(TAG0 + 5'(i), '0, $sformatf("TAG%0d after the abort", i));
    run_operation("operation with the same key", random_bytes(random_length()), random_bytes(16 + $urandom_range(150)),
                  chance(50));

    // idle with the last block read, every word at once and zero
    for (int i = 0; i < 4; i++) begin
      #1;
      hold_read(DATA_OUT0 + 5'(i));
      expect_taken($sformatf("DATA_OUT%0d read after the operation", i), host_cycle, 1, taken);
      if (taken) begin
        collect(1, values);
        if (values[0] !== '0) fail($sformatf("DATA_OUT%0d reads %08x after the last block was read", i, values[0]));
      end
    end
    $display("%0t DATA_OUT0 to DATA_OUT3 taken at once and zero after the operation", $time);
  endtask

  // done handshake across a core reset

  // Read STATUS at every edge across a core reset, and check that irq holds its level.
  task automatic watch_core_reset(output logic [31:0] samples [$]);
    int assert_at = 3 + $urandom_range(3);
    int release_at = assert_at + 8 + $urandom_range(8);
    int cycles = release_at + 70;
    logic irq_before = port.irq;
    bit irq_moved = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      drive(1'b1, 1'b0, STATUS, $urandom());
      if (cycle == assert_at || cycle == release_at) begin
        #(0.1 * $urandom_range(80, 2) + 0.05);
        set_reset("core", cycle == release_at);
      end
      tick();
      if (!port.ready_at_edge) fail("STATUS read waited across the core reset");
      read_pending = 1;
      if (port.irq !== irq_before && !irq_moved) begin
        fail($sformatf("irq went from %b to %b across the core reset", irq_before, port.irq));
        irq_moved = 1;
      end
    end
    #1;
    drive(1'b0, 1'b0, 5'($urandom()), $urandom());
    collect(cycles, samples);
  endtask

  // STATUS.busy cleared and STATUS.aborted set one host cycle after core_ready falls, done held
  task automatic check_watch(input logic [31:0] samples [$], input logic [7:0] prior, input string where);
    int fall = -1, rise = -1;
    logic [7:0] expected, mask;

    foreach (samples[i]) begin
      if (fall < 0 && !samples[i][CORE_READY]) fall = i;
      if (fall >= 0 && rise < 0 && samples[i][CORE_READY]) rise = i;
    end
    if (fall < 0 || rise < 0) begin
      fail($sformatf("core_ready did not fall and rise across the core reset %s", where));
      return;
    end
    if (samples.size() - rise < 50) give_up("bench: too few STATUS samples after core_ready rose");

    foreach (samples[i]) begin
      expected = prior;
      expected[CORE_READY] = i < fall || i >= rise;
      expected[OUT_VALID] = 1'b0;
      expected[IN_FULL] = 1'b0;
      if (i > fall) begin
        expected[BUSY] = 1'b0;
        expected[ABORTED] = prior[BUSY] || prior[ABORTED];
      end

      // in_full and out_valid are free until core_ready falls
      mask = i < fall ? 8'he7 : 8'hff;
      if (samples[i][31:8] !== '0 || (samples[i][7:0] & mask) !== (expected & mask)) begin
        fail($sformatf("STATUS %0d host edges from the fall of core_ready %s: %s, expected %s", i - fall, where,
                       status_text(samples[i]), status_text({24'h0, expected})));
        return;
      end
    end
    $display("%0t STATUS checked at %0d edges %s: core_ready low for %0d, done %b throughout, aborted %b", $time,
             samples.size(), where, rise - fall, prior[DONE], expected[ABORTED]);
  endtask

  // A core reset after an odd or even number of operations completed since the last pipeline reset, while
  // an operation runs or while idle. An odd number leaves the done toggle at 1 in the host domain and 0 in
  // the core.
  task automatic done_reset(input bit odd, input bit during_operation);
    int runs = (completed_since_reset + 1) % 2 == odd ? 1 : 2;
    string where;
    logic [31:0] samples [$];
    logic [7:0] prior;

    irq_enable = 1;
    load_key(random_block());
    load_iv(random_iv());
    for (int i = 0; i < runs; i++)
      run_operation($sformatf("operation %0d before the core reset", i), random_bytes(random_length()),
                    random_bytes(random_length()), chance(50), during_operation || i < runs - 1);
    where = $sformatf("%0s with %0d done since the last reset", during_operation ? "during an operation" : "while idle",
                      completed_since_reset);

    // stop with blocks still to push
    if (during_operation) begin
      load_lengths($urandom_range(32), 16 * 32);
      prepare(random_bytes(device_aad_bytes), random_bytes(device_text_bytes), chance(50));
      start_operation();
      stream(chance(50), host_cycle + $urandom_range(120, 10));
      if (pushed == in_blocks) give_up("bench: every block pushed before the core reset");
    end
    read_status();
    prior = status_value[7:0];
    if (prior[BUSY] !== during_operation || prior[DONE] !== device_done || prior[ABORTED] !== 1'b0)
      fail($sformatf("STATUS before the core reset %s: %s", where, status_text(status_value)));
    $display("%0t core reset %s: %s", $time, where, status_text(status_value));

    // watch the reset, then the kept state
    watch_core_reset(samples);
    check_watch(samples, prior, where);
    for (int i = 0; i < 4; i++)
      expect_reg(TAG0 + 5'(i), device_done ? word_of(expected_tag, i) : '0, $sformatf("TAG%0d %s", i, where));
    if (port.irq !== device_done) fail($sformatf("irq is %b after the core reset %s", port.irq, where));
    check_config(where);
    run_operation($sformatf("operation after the core reset %s", where), random_bytes(random_length()),
                  random_bytes(random_length()), chance(50));
  endtask

  // core reset swept across the end of an operation

  // Write the key, IV, lengths, one text block and START, one access a cycle, and return the edge that
  // took START.
  task automatic start_one_block(output longint start_edge);
    byte_string_t no_aad;

    device_key = random_block();
    device_iv = random_iv();
    key_written = 1;
    device_aad_bytes = 0;
    device_text_bytes = 16;
    prepare(no_aad, random_bytes(16), 1'b0);

    for (int i = 0; i < 4; i++) write_now(KEY0 + 5'(i), word_of(device_key, i), $sformatf("KEY%0d", i));
    for (int i = 0; i < 3; i++) write_now(IV0 + 5'(i), iv_word(i), $sformatf("IV%0d", i));
    write_now(AAD_BYTES, 0, "AAD_BYTES");
    write_now(TEXT_BYTES, 16, "TEXT_BYTES");
    for (int i = 0; i < 4; i++) write_now(DATA_IN0 + 5'(i), word_of(in_words[0], i), $sformatf("DATA_IN%0d", i));
    pushed = 1;
    write_now(CTRL, {28'h0, 1'b0, irq_enable, 1'b0, 1'b1}, "START");
    start_edge = host_cycle;
    device_done = 0;
  endtask

  // Poll STATUS at every edge after START and return the number of edges from START to the read that
  // first sees done. Each read returns its data at the edge after the one that took it.
  task automatic done_latency(output int latency);
    longint start_edge, read_edge;
    longint read_edges [$];
    logic [31:0] value;
    logic [31:0] values [$];
    int waited;

    start_one_block(start_edge);
    latency = -1;
    while (latency < 0) begin
      if (host_cycle - start_edge > 1000) give_up("STATUS.done never read 1 after START without a reset");
      present(1'b0, STATUS, 'x, waited);
      read_edges.push_back(host_cycle);
      while (read_results.size() != 0 && latency < 0) begin
        value = read_results.pop_front();
        read_edge = read_edges.pop_front();
        if (value[DONE]) latency = int'(read_edge - start_edge);
        else if (!value[BUSY] || value[ABORTED])
          fail($sformatf("STATUS %0d host cycles after START: %s", read_edge - start_edge, status_text(value)));
      end
    end
    collect(read_edges.size(), values);

    // read the block and the tag
    pop_block(waited);
    finish_operation("operation timed without a reset");
    $display("%0t STATUS.done first read 1 at %0d host cycles after START", $time, latency);
  endtask

  // results of the sweep
  int sweep_done = 0, sweep_aborted = 0, sweep_broken = 0;
  int aborted_after_odd = 0, aborted_after_even = 0;

  // name a tag read back
  function automatic string tag_name(input logic [127:0] tag, input logic [127:0] previous);
    if (tag === '0) return "zero";
    if (tag === previous) return "the previous operation's tag";
    return "neither zero nor the previous operation's tag";
  endfunction

  // Run one operation with a core reset asserted offset host cycles after START, at phase (a fraction of
  // the host period) after that edge, for length host cycles, after the given number of completed
  // operations. Then it must be done with its own tag, or aborted with done clear and the tag zero.
  task automatic sweep_run(input int offset, input real phase, input int length, input int completed_first);
    longint start_edge, assert_edge;
    logic [127:0] previous_tag, tag;
    logic [31:0] values [$];
    int completed, waited;
    string where, outcome, problems;
    bit done, aborted;

    // complete operations first
    for (int i = 0; i < completed_first; i++) begin
      load_key(random_block());
      load_iv(random_iv());
      run_operation($sformatf("operation %0d before the offset %0d run", i, offset), random_bytes($urandom_range(40)),
                    random_bytes($urandom_range(48, 1)), chance(50), 1'b0);
    end
    previous_tag = device_done ? expected_tag : '0;
    completed = completed_since_reset;
    where = $sformatf("offset %0d phase %.1f length %0d after %0d completed", offset, phase, length, completed);

    // start, then reset off the host edge
    start_one_block(start_edge);
    while (host_cycle < start_edge + offset) tick();
    #(phase * port.host_ns + 0.05);
    set_reset("core", 1'b0);
    assert_edge = host_cycle;
    repeat (length) tick();
    #(phase * port.host_ns + 0.05);
    set_reset("core", 1'b1);

    // core_ready must have fallen
    while (host_cycle < assert_edge + 3) tick();
    read_status();
    if (status_value[CORE_READY])
      fail($sformatf("%s: core_ready still 1 three host cycles after the core reset", where));
    wait_core_ready(where);

    // read STATUS and the tag
    read_status();
    for (int i = 0; i < 4; i++) present(1'b0, TAG0 + 5'(i), 'x, waited);
    collect(4, values);
    tag = {values[0], values[1], values[2], values[3]};
    done = status_value[DONE];
    aborted = status_value[ABORTED];

    // check the rule
    problems = "";
    if (done && !aborted) begin
      outcome = "done";
      sweep_done++;
      if (tag !== expected_tag)
        problems = $sformatf("%s; done with TAG %032x (%s), expected %032x", problems, tag,
                             tag_name(tag, previous_tag), expected_tag);
      if (port.irq !== 1'b1) problems = $sformatf("%s; irq low with done and irq_en set", problems);
    end else if (aborted && !done) begin
      outcome = "aborted";
      sweep_aborted++;
      if (completed % 2 == 1) aborted_after_odd++;
      else if (completed != 0) aborted_after_even++;
      if (tag !== '0) problems = $sformatf("%s; aborted with TAG %032x, expected zero with done clear", problems, tag);
      if (port.irq !== 1'b0) problems = $sformatf("%s; irq high after the abort", problems);
    end else begin
      outcome = $sformatf("done %b aborted %b", done, aborted);
      problems = $sformatf("%s; STATUS has done %b and aborted %b", problems, done, aborted);
    end
    if ((status_value[7:0] & 8'hdd) !== 8'hc4 || status_value[31:8] !== '0)
      problems = $sformatf("%s; STATUS %s", problems, status_text(status_value));

    // Report only the first broken runs as errors, because the bench stops at 20 and the sweep must finish.
    if (problems != "") begin
      sweep_broken++;
      outcome = {outcome, ", RULE BROKEN"};
      if (sweep_broken <= 8) fail($sformatf("%s: %s", where, problems.substr(2, problems.len() - 1)));
    end
    device_done = done;
    $display("%0t %s: %s", $time, where, outcome);
  endtask

  task automatic reset_tag_sweep();
    int latency, latest = 0;
    int first, last, runs = 0;
    real phases [3] = '{0.1, 0.4, 0.7};
    int lengths [2] = '{1, 3};

    stall_pct = 0;
    irq_enable = 1;

    // time done without a reset
    for (int i = 0; i < 3; i++) begin
      done_latency(latency);
      if (latency > latest) latest = latency;
    end
    first = latest - 14;
    last = latest + 2;
    $display("%0t sweeping the core reset from %0d to %0d host cycles after START", $time, first, last);

    // Vary the completed operations over phase, so that every offset and length sees 0, 1 and 2.
    for (int offset = first; offset <= last; offset++)
      foreach (phases[p])
        foreach (lengths[l]) begin
          sweep_run(offset, phases[p], lengths[l], (offset - first + p + l) % 3);
          runs++;
        end

    $display("%0t sweep: %0d runs, %0d done, %0d aborted (%0d after odd and %0d after even counts), %0d broke the rule",
             $time, runs, sweep_done, sweep_aborted, aborted_after_odd, aborted_after_even, sweep_broken);
    if (sweep_broken != 0)
      fail($sformatf("%0d of %0d runs broke the done and tag rule after a core reset", sweep_broken, runs));
    if (sweep_done == 0 || sweep_aborted == 0)
      fail($sformatf("the sweep gave %0d done and %0d aborted, so it does not cross the end of the operation",
                     sweep_done, sweep_aborted));
    if (aborted_after_odd == 0 || aborted_after_even == 0)
      fail("no aborted run after an odd or after a nonzero even count of completed operations");
  endtask

  // tests

  task automatic run(input string test, input int operations);
    // release power-up resets
    repeat (6) @(posedge port.core_clk);
    tick();
    #0.35;
    if (chance(50)) begin
      set_reset("core", 1'b1);
      #(3.7);
      set_reset("host", 1'b1);
    end else begin
      set_reset("host", 1'b1);
      #(3.7);
      set_reset("core", 1'b1);
    end
    tick();
    wait_core_ready("after power-up");
    expect_status(8'hff, 8'h40, "after power-up");
    check_config("after power-up");
    $display("%0t out of reset", $time);

    case (test)
      "vectors": begin
        stall_pct = 0;
        published_operations();
        stall_pct = 30;
        published_operations();
        check_unmapped();
        check_entropy();
      end
      "random": begin
        for (int i = 0; i < operations; i++) begin
          stall_pct = $urandom_range(3) * 15;
          random_operation($sformatf("operation %0d", i));
        end
        check_config("after the last operation");
        check_entropy();
      end
      "reset_core", "reset_host": repeat (4) reset_idle(test.substr(6, test.len() - 1));
      "reset_core_mid", "reset_host_mid": begin
        repeat (3) reset_mid(test.substr(6, test.len() - 5));
        repeat (8) reset_anywhere(test.substr(6, test.len() - 5));
      end
      "reset_first": begin
        string accesses [4] = '{"STATUS", "KEY", "DATA_IN3", "START"};
        repeat (2) foreach (accesses[i]) begin
          reset_first("core", accesses[i]);
          reset_first("host", accesses[i]);
        end
      end
      "reset_read": repeat (2) begin
        held_read_reset(1'b0);
        held_read_reset(1'b1);
      end
      "reset_done": begin
        bit odd_counts [6] = '{1, 0, 1, 0, 1, 0};
        bit during [6] = '{1, 1, 0, 0, 1, 1};
        foreach (during[i]) done_reset(odd_counts[i], during[i]);
      end
      "reset_tag_sweep": reset_tag_sweep();
      "drift": begin
        for (int i = 0; i < operations; i++) begin
          stall_pct = $urandom_range(2) * 20;
          random_operation($sformatf("operation %0d", i));
        end
      end
      default: give_up($sformatf("unknown test %s", test));
    endcase
    finish_run();
  endtask

endclass

module crypto_engine_tb;

`ifdef CRYPTO_ENGINE_REDUCED
  localparam int CHANNELS = 2;
  localparam string CONFIG = "reduced";
`else
  localparam int CHANNELS = 3;
  localparam string CONFIG = "full";
`endif

  ce_host_port port ();

  // run settings
  string test = "vectors";
  int operations = 200;
  int seed;
  bit drift = 0;

  // clocks
  // test_clk stays low in functional mode, where the specification gives it no period.
  logic test_clk = 0;

  initial begin
    #(0.1 * $urandom_range(97, 1));
    forever #(port.host_ns / 2) port.host_clk = !port.host_clk;
  end

  initial forever #(port.core_ns / 2) port.core_clk = !port.core_clk;

  // sweep the core period from 5 to 20 ns
  initial begin
    real step = 0.25;
    forever begin
      #(200);
      if (drift) begin
        port.core_ns += step + 0.01 * ($urandom_range(20) - 10.0);
        if (port.core_ns > 20.0) begin
          port.core_ns = 20.0;
          step = -step;
        end
        if (port.core_ns < 5.0) begin
          port.core_ns = 5.0;
          step = -step;
        end
      end
    end
  end

  // Toggle the entropy bit at random times, 50 ps off the 0.1 ns grid of the host clock edges, so
  // that the bench knows which value each edge sampled.
  initial begin
    #0.05;
    forever begin
      #(0.1 * $urandom_range(400, 15));
      port.entropy_in = $urandom_range(1) != 0;
    end
  end

  // device in functional mode
  logic [CHANNELS-1:0] scan_in = '0;
  logic [CHANNELS-1:0] scan_out;

  always @(posedge port.host_clk) scan_in <= CHANNELS'($urandom());

  // Copy what the class drives into plain variables when it says so. Driven by the class straight
  // through the interface, the device under Verilator 5.046 missed changes (its decode of host_addr
  // read 0 for 0x0f while host_addr was 0x0f).
  logic core_rst_n = 0, host_rst_n = 0, host_req = 0, host_we = 0;
  logic [4:0] host_addr = '0;
  logic [31:0] host_wdata = '0;

  always @(port.driven) begin
    core_rst_n = port.core_rst_n;
    host_rst_n = port.host_rst_n;
    host_req = port.host_req;
    host_we = port.host_we;
    host_addr = port.host_addr;
    host_wdata = port.host_wdata;
  end

  crypto_engine dut (
    .core_clk  (port.core_clk),
    .host_clk  (port.host_clk),
    .test_clk  (test_clk),
    .core_rst_n(core_rst_n),
    .host_rst_n(host_rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_rst_n(1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .host_req  (host_req),
    .host_we   (host_we),
    .host_addr (host_addr),
    .host_wdata(host_wdata),
    .host_ready(port.host_ready),
    .host_rdata(port.host_rdata),
    .irq       (port.irq),
    .entropy_in(port.entropy_in)
  );

  // run control
  initial begin
    ce_bench bench;
    int mismatches;

    // seed from the test name
    void'($value$plusargs("test=%s", test));
    seed = 1;
    foreach (test[i]) seed = seed * 31 + test[i];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test)
      "vectors": port.core_ns = 7.3;
      "reset_tag_sweep": port.core_ns = 6.6;
      "random": port.core_ns = 5.0 + 0.01 * $urandom_range(1500);
      "drift": begin
        operations = 300;
        drift = 1;
        port.core_ns = 12.5;
      end
      default: port.core_ns = 6.1 + 0.01 * $urandom_range(700);
    endcase
    void'($value$plusargs("operations=%d", operations));
    $timeformat(-9, 1, " ns", 0);
    $display("run %s, %s configuration, seed %0d: host %.1f ns, core %.2f ns", test, CONFIG, seed, port.host_ns,
             port.core_ns);
    if (drift) $display("core period drifting between 5 and 20 ns");

    // check the model first
    bench = new(port);
    mismatches = gcm_reference::self_check();
    if (mismatches != 0) bench.give_up("the reference model fails the published vectors");
    bench.run(test, operations);
  end

  // watchdog
  initial begin
    #(100ms);
    port.fail("watchdog");
    $finish;
  end

  final begin
    if (port.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", port.errors, port.first_error);
  end

endmodule
