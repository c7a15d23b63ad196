// Host register file, host clock domain

module ce_host_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pipe_rst_n,
  input  logic         scan_en,

  input  logic         host_req,
  input  logic         host_we,
  input  logic [4:0]   host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ready,
  output logic [31:0]  read_word,
  output logic         irq_level,

  output logic [3:0]   key_write,
  input  logic         core_ready,
  output logic         start_toggle,
  input  logic         done_toggle,
  output logic [95:0]  iv,
  output logic [31:0]  aad_bytes,
  output logic [31:0]  text_bytes,
  output logic         decrypt,
  input  logic [127:0] core_tag,

  output logic         in_push,
  input  logic         in_ready,
  output logic [127:0] in_block,
  input  logic         out_valid,
  output logic         out_pop,
  input  logic [127:0] out_block,

  input  logic         entropy_bit
);

  localparam logic [4:0] ADDR_CTRL = 5'h00;
  localparam logic [4:0] ADDR_STATUS = 5'h01;
  localparam logic [4:0] ADDR_AAD_BYTES = 5'h02;
  localparam logic [4:0] ADDR_TEXT_BYTES = 5'h03;
  localparam logic [4:0] ADDR_ENTROPY = 5'h18;

  logic busy, done, aborted, irq_en;
  logic [3:0] key_written;
  logic key_valid;
  logic done_seen;
  logic [31:0] entropy_bits;
  logic [95:0] data_in_words;
  logic [127:0] tag_bank;

  // decode
  logic is_ctrl, is_key, is_iv, is_data_in, is_data_last, is_data_out, is_tag;
  logic taken, write, read;

  assign is_ctrl = host_addr == ADDR_CTRL;
  assign is_key = host_addr[4:2] == 3'b001;
  assign is_iv = host_addr[4:2] == 3'b010 && host_addr[1:0] != 2'b11;
  assign is_data_in = host_addr[4:2] == 3'b011;
  assign is_data_last = is_data_in && host_addr[1:0] == 2'b11;
  assign is_data_out = host_addr[4:2] == 3'b100;
  assign is_tag = host_addr[4:2] == 3'b101;

  // Hold back the accesses that need the core while core_ready is low. An access taken in
  // the two cycles before a reset assertion reaches core_ready belongs to the operation
  // that the reset ends, and gating with the reset itself would put it on a data path.
  // An output read waits for a block only while an operation can still produce one.
  always_comb begin
    host_ready = rst_n;
    if (host_we && is_ctrl && host_wdata[0]) host_ready = rst_n && core_ready;
    if (host_we && is_data_last) host_ready = rst_n && core_ready && in_ready;
    if (!host_we && is_data_out) host_ready = rst_n && core_ready && (out_valid || !busy);
  end

  assign taken = host_req && host_ready;
  assign write = taken && host_we;
  assign read = taken && !host_we;

  // control, status and start handshake
  logic start_accept, done_late, done_event, done_taken;

  assign key_valid = &key_written;
  assign start_accept = write && is_ctrl && host_wdata[0] && key_valid && !busy;

  // The done toggle passes one flop more than core_ready, and its registers keep their value
  // through a pipeline reset. A toggle that a core reset clears is therefore seen only once
  // core_ready is low, and the operation is reported as aborted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_late <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      done_late <= done_toggle;
      done_seen <= done_late;
    end
  end

  assign done_event = done_late != done_seen;
  assign done_taken = busy && done_event && core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      irq_en <= 1'b0;
      decrypt <= 1'b0;
    end else begin
      if (write && is_ctrl) begin
        irq_en <= host_wdata[2];
        if (host_wdata[3]) done <= 1'b0;
      end
      if (start_accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        aborted <= 1'b0;
        decrypt <= host_wdata[1];
      end else if (done_taken) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (busy && !core_ready) begin
        busy <= 1'b0;
        aborted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) start_toggle <= 1'b0;
    else if (start_accept) start_toggle <= !start_toggle;
  end

  assign irq_level = done && irq_en;

  // key words go straight to the key store
  for (genvar word = 0; word < 4; word++) begin : g_key_write
    assign key_write[word] = write && is_key && host_addr[1:0] == 2'(word) && !busy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) key_written <= '0;
    else key_written <= key_written | key_write;
  end

  // configuration words, each behind its own clock gate: lengths, then IV0 to IV2
  logic [4:0] config_load;
  logic [31:0] config_word [5];

  assign config_load[0] = write && host_addr == ADDR_AAD_BYTES && !busy;
  assign config_load[1] = write && host_addr == ADDR_TEXT_BYTES && !busy;
  for (genvar word = 0; word < 3; word++) begin : g_iv_load
    assign config_load[2 + word] = write && is_iv && host_addr[1:0] == 2'(word) && !busy;
  end

  for (genvar index = 0; index < 5; index++) begin : g_config
    logic config_clk;
    logic [31:0] config_q;

    ce_clock_gate u_config_gate (
      .clk    (clk),
      .enable (config_load[index]),
      .scan_en(scan_en),
      .gclk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) config_q <= '0;
      else config_q <= host_wdata;
    end

    assign config_word[index] = config_q;
  end

  assign aad_bytes = config_word[0];
  assign text_bytes = config_word[1];
  assign iv = {config_word[2], config_word[3], config_word[4]};

  // input block: three staged words, pushed with the fourth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) data_in_words <= '0;
    else if (write && is_data_in && !is_data_last) data_in_words[95 - 32 * host_addr[1:0] -: 32] <= host_wdata;
  end

  assign in_block = {data_in_words, host_wdata};
  assign in_push = write && is_data_last;
  assign out_pop = read && is_data_out && host_addr[1:0] == 2'b11 && out_valid;

  // tag, copied when the core reports the end of an operation
  logic tag_clk;

  ce_clock_gate u_tag_gate (
    .clk    (clk),
    .enable (done_taken),
    .scan_en(scan_en),
    .gclk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) tag_bank <= '0;
    else tag_bank <= core_tag;
  end

  // entropy bits, one a host cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) entropy_bits <= '0;
    else entropy_bits <= {entropy_bits[30:0], entropy_bit};
  end

  // read data, registered at the access
  logic [31:0] status, read_mux;

  assign status = {24'h0, irq_en, core_ready, aborted, out_valid, !in_ready, key_valid, done, busy};

  always_comb begin
    read_mux = '0;
    if (host_addr == ADDR_STATUS) read_mux = status;
    else if (host_addr == ADDR_AAD_BYTES) read_mux = aad_bytes;
    else if (host_addr == ADDR_TEXT_BYTES) read_mux = text_bytes;
    else if (is_iv) read_mux = config_word[2 + int'(host_addr[1:0])];
    else if (is_data_out && out_valid) read_mux = out_block[127 - 32 * host_addr[1:0] -: 32];
    else if (is_tag && done) read_mux = tag_bank[127 - 32 * host_addr[1:0] -: 32];
    else if (host_addr == ADDR_ENTROPY) read_mux = entropy_bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_word <= '0;
    else read_word <= read ? read_mux : '0;
  end

endmodule
