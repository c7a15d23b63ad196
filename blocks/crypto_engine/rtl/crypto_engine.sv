// Crypto engine top level

module crypto_engine #(
`ifdef CRYPTO_ENGINE_REDUCED
  parameter bit REDUCED = 1'b1,
`else
  parameter bit REDUCED = 1'b0,
`endif
  localparam int CHANNELS = REDUCED ? 2 : 3,
  localparam int CHAINS = REDUCED ? 22 : 27
) (
  input  logic                core_clk,
  input  logic                host_clk,
  input  logic                test_clk,
  input  logic                core_rst_n,
  input  logic                host_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                scan_rst_n,
  input  logic [CHANNELS-1:0] scan_in,
  output logic [CHANNELS-1:0] scan_out,

  input  logic                host_req,
  input  logic                host_we,
  input  logic [4:0]          host_addr,
  input  logic [31:0]         host_wdata,
  output logic                host_ready,
  output logic [31:0]         host_rdata,
  output logic                irq,

  input  logic                entropy_in
);

  localparam int FIFO_ADDR_W = REDUCED ? 1 : 2;

  // clock roots: test_clk everywhere in test mode
  logic core_clk_root, host_clk_root;

  sg13g2_mux2_1 u_clkmux_core (.A0(core_clk), .A1(test_clk), .S(test_mode), .X(core_clk_root));
  sg13g2_mux2_1 u_clkmux_host (.A0(host_clk), .A1(test_clk), .S(test_mode), .X(host_clk_root));

  // domain resets, then pipeline resets that follow a reset of either domain
  logic core_own_rst_n, host_own_rst_n, any_own_rst_n;
  logic core_pipe_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic host_pipe_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  ce_reset_sync u_core_reset (
    .clk(core_clk_root), .arst_n(core_rst_n), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(core_own_rst_n)
  );
  ce_reset_sync u_host_reset (
    .clk(host_clk_root), .arst_n(host_rst_n), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(host_own_rst_n)
  );

  assign any_own_rst_n = core_own_rst_n && host_own_rst_n;

  ce_reset_sync u_core_pipe_reset (
    .clk(core_clk_root), .arst_n(any_own_rst_n), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(core_pipe_rst_n)
  );
  ce_reset_sync u_host_pipe_reset (
    .clk(host_clk_root), .arst_n(any_own_rst_n), .test_mode(test_mode), .scan_rst_n(scan_rst_n), .rst_n(host_pipe_rst_n)
  );

  // The host pipeline reset is asserted asynchronously, so the abort logic samples it
  // through a synchronizer. It stays low for at least two host cycles after any reset.
  logic core_ready;

  ce_sync u_core_ready_sync (
    .clk(host_clk_root), .rst_n(host_own_rst_n), .async_in(host_pipe_rst_n), .sync_out(core_ready)
  );

  // start and done handshakes
  logic start_toggle, start_toggle_core;
  logic done_toggle, done_toggle_host;

  ce_sync u_start_sync (
    .clk(core_clk_root), .rst_n(core_pipe_rst_n), .async_in(start_toggle), .sync_out(start_toggle_core)
  );
  ce_sync u_done_sync (
    .clk(host_clk_root), .rst_n(host_own_rst_n), .async_in(done_toggle), .sync_out(done_toggle_host)
  );

  // host registers, key store and entropy sampler
  logic [31:0] read_word;
  logic irq_level;
  logic [3:0] key_write;
  logic [127:0] key;
  logic [95:0] iv;
  logic [31:0] aad_bytes, text_bytes;
  logic decrypt;
  logic [127:0] tag;
  logic entropy_bit;
  logic in_push, in_push_ready, in_pop, in_valid;
  logic [127:0] in_block, in_data;
  logic out_push, out_push_ready, out_pop, out_valid;
  logic [127:0] out_data, out_block;

  ce_host_regs u_host_regs (
    .clk         (host_clk_root),
    .rst_n       (host_own_rst_n),
    .pipe_rst_n  (host_pipe_rst_n),
    .scan_en     (scan_en),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_ready  (host_ready),
    .read_word   (read_word),
    .irq_level   (irq_level),
    .key_write   (key_write),
    .core_ready  (core_ready),
    .start_toggle(start_toggle),
    .done_toggle (done_toggle_host),
    .iv          (iv),
    .aad_bytes   (aad_bytes),
    .text_bytes  (text_bytes),
    .decrypt     (decrypt),
    .core_tag    (tag),
    .in_push     (in_push),
    .in_ready    (in_push_ready),
    .in_block    (in_block),
    .out_valid   (out_valid),
    .out_pop     (out_pop),
    .out_block   (out_block),
    .entropy_bit (entropy_bit)
  );

  ce_key_store u_key_store (
    .clk       (host_clk_root),
    .rst_n     (host_own_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .write     (key_write),
    .write_data(host_wdata),
    .key       (key)
  );

  ce_entropy u_entropy (
    .clk        (host_clk_root),
    .rst_n      (host_own_rst_n),
    .entropy_in (entropy_in),
    .entropy_bit(entropy_bit)
  );

  // falling-edge output stage
  always_ff @(negedge host_clk_root or negedge host_own_rst_n) begin
    if (!host_own_rst_n) begin
      host_rdata <= '0;
      irq <= 1'b0;
    end else begin
      host_rdata <= read_word;
      irq <= irq_level;
    end
  end

  // block FIFOs between the domains
  ce_async_fifo #(.WIDTH(128), .ADDR_W(FIFO_ADDR_W)) u_in_fifo (
    .wr_clk  (host_clk_root),
    .wr_rst_n(host_pipe_rst_n),
    .wr_valid(in_push),
    .wr_ready(in_push_ready),
    .wr_data (in_block),
    .rd_clk  (core_clk_root),
    .rd_rst_n(core_pipe_rst_n),
    .scan_en (scan_en),
    .rd_valid(in_valid),
    .rd_ready(in_pop),
    .rd_data (in_data)
  );

  ce_async_fifo #(.WIDTH(128), .ADDR_W(FIFO_ADDR_W)) u_out_fifo (
    .wr_clk  (core_clk_root),
    .wr_rst_n(core_pipe_rst_n),
    .wr_valid(out_push),
    .wr_ready(out_push_ready),
    .wr_data (out_data),
    .rd_clk  (host_clk_root),
    .rd_rst_n(host_pipe_rst_n),
    .scan_en (scan_en),
    .rd_valid(out_valid),
    .rd_ready(out_pop),
    .rd_data (out_block)
  );

  // cipher core
  ce_core #(.REDUCED(REDUCED)) u_core (
    .clk         (core_clk_root),
    .rst_n       (core_pipe_rst_n),
    .scan_en     (scan_en),
    .start_toggle(start_toggle_core),
    .done_toggle (done_toggle),
    .key         (key),
    .iv          (iv),
    .aad_bytes   (aad_bytes),
    .text_bytes  (text_bytes),
    .decrypt     (decrypt),
    .in_valid    (in_valid),
    .in_ready    (in_pop),
    .in_data     (in_data),
    .out_valid   (out_push),
    .out_ready   (out_push_ready),
    .out_data    (out_data),
    .tag         (tag)
  );

  // decompressor, chain ports and compactor
  logic [CHAINS-1:0] chain_head_data, chain_tail_data;

  ce_decompressor #(.CHANNELS(CHANNELS), .CHAINS(CHAINS)) u_decompressor (
    .test_clk       (test_clk),
    .rst_n          (scan_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .chain_head_data(chain_head_data)
  );

  ce_scan_ports #(.CHANNELS(CHANNELS), .CHAINS(CHAINS)) u_scan_ports (
    .head_in (chain_head_data),
    .tail_out(chain_tail_data)
  );

  ce_compactor #(.CHANNELS(CHANNELS), .CHAINS(CHAINS)) u_compactor (
    .chain_tail(chain_tail_data),
    .scan_out  (scan_out)
  );

endmodule
