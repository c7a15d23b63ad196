// Crypto engine host port and its checks

`timescale 1ns/1ps

package ce_register_map;

  localparam logic [4:0] CTRL = 5'h00, STATUS = 5'h01, AAD_BYTES = 5'h02, TEXT_BYTES = 5'h03, KEY0 = 5'h04,
                         IV0 = 5'h08, DATA_IN0 = 5'h0c, DATA_IN3 = 5'h0f, DATA_OUT0 = 5'h10, DATA_OUT3 = 5'h13,
                         TAG0 = 5'h14, ENTROPY = 5'h18;

  // CTRL bits
  localparam int START = 0, DECRYPT = 1, IRQ_EN = 2, DONE_CLEAR = 3;

  // STATUS bits
  localparam int BUSY = 0, DONE = 1, KEY_VALID = 2, IN_FULL = 3, OUT_VALID = 4, ABORTED = 5, CORE_READY = 6,
                 IRQ_ENABLED = 7;

endpackage

interface ce_host_port;

  import ce_register_map::*;

  // clocks, resets and the entropy bit
  logic host_clk = 0, core_clk = 0;
  real host_ns = 10.0, core_ns = 7.3;
  logic core_rst_n = 0, host_rst_n = 0;
  logic entropy_in = 0;

  // host port
  logic host_req = 0, host_we = 0;
  logic [4:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic host_ready, irq;
  logic [31:0] host_rdata;

  int errors = 0;
  string first_error = "";

  function automatic void fail(input string text);
    $display("%0t ERROR %s", $time, text);
    if (errors == 0) first_error = text;
    errors++;
  endfunction

  function automatic bit gated_access();
    if (host_we && host_addr == CTRL && host_wdata[START]) return 1;
    if (host_we && host_addr == DATA_IN3) return 1;
    return !host_we && host_addr >= DATA_OUT0 && host_addr <= DATA_OUT3;
  endfunction

  // reset edge counters
  int host_released_edges = 1000;
  int core_reset_edges = 0;

  // Sample each rising edge for the bench class. The class must not read host_ready itself, because the
  // simulator then re-triggers on every evaluation of that combinational output and never settles.
  bit ready_at_edge = 0;
  bit read_taken = 0;
  logic [63:0] entropy_history = '0;
  event edge_sampled;
  event driven;

  always @(posedge host_clk) begin
    // check no access during the host reset
    if (host_ready && (!host_rst_n || host_released_edges == 0))
      fail($sformatf("host_ready high %0s", host_rst_n ? "at the first edge after the host reset" : "during the host reset"));
    if (!host_rst_n) host_released_edges = 0;
    else if (host_released_edges < 1000) host_released_edges++;

    // check gated accesses during the core reset
    if (host_req && host_ready && core_reset_edges > 2 && gated_access())
      fail($sformatf("access to 0x%02x taken during the core reset", host_addr));
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;

    if (window_open && host_rdata !== window_value && host_rst_n)
      fail($sformatf("host_rdata moved between the falling edge and the rising edge (%08x, then %08x)", window_value,
                     host_rdata));

    ready_at_edge = host_ready;
    read_taken = host_req && host_ready && !host_we;
    entropy_history = {entropy_history[62:0], entropy_in};
    ->edge_sampled;
  end

  // check the read data window
  bit window_open = 0;
  logic [31:0] window_value;

  always @(negedge host_clk) begin
    if (window_open && host_rdata !== window_value && host_rst_n)
      fail($sformatf("host_rdata moved before the next falling edge (%08x, then %08x)", window_value, host_rdata));
    #0.1;
    window_value = host_rdata;
    window_open = host_rst_n;
    if (!read_taken && host_rdata !== '0 && host_rst_n)
      fail($sformatf("host_rdata is %08x after an edge that took no read", host_rdata));
  end

  // check the falling-edge outputs
  always @(host_rdata) if (host_clk && host_rst_n) fail("host_rdata changed while host_clk was high");
  always @(irq) if (host_clk && host_rst_n) fail("irq changed while host_clk was high");

  // log accesses with +log_accesses
  bit log_accesses = 0;
  bit read_logged = 0;
  logic [4:0] read_address;

  initial log_accesses = $test$plusargs("log_accesses");

  always @(posedge host_clk) if (log_accesses) begin
    if (read_logged) $display("%0t read 0x%02x: %08x", $time, read_address, host_rdata);
    read_logged = host_req && host_ready && !host_we;
    read_address = host_addr;
    if (host_req && host_ready && host_we) $display("%0t write 0x%02x: %08x", $time, host_addr, host_wdata);
  end

endinterface
