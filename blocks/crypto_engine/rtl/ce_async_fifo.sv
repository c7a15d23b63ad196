// Dual-clock FIFO, Gray pointers, registered read data

module ce_async_fifo #(
  parameter int WIDTH = 128,
  parameter int ADDR_W = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             scan_en,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_W;

  // full when the two top bits differ and the rest agree
  localparam logic [ADDR_W:0] FULL_DIFFERENCE = (ADDR_W + 1)'(3) << (ADDR_W - 1);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [ADDR_W:0] wr_bin, wr_gray, wr_gray_sync;
  logic [ADDR_W:0] rd_bin, rd_gray, rd_gray_sync;
  logic [ADDR_W:0] wr_bin_next, rd_bin_next;
  logic push, pop, empty;
  logic cross_valid;

  // write side
  assign wr_ready = (wr_gray ^ rd_gray_sync) != FULL_DIFFERENCE;
  assign push = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + (ADDR_W+1)'(push);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) storage <= '{default: '0};
    else if (push) storage[wr_bin[ADDR_W-1:0]] <= wr_data;
  end

  ce_sync #(.WIDTH(ADDR_W + 1)) u_rd_ptr_sync (
    .clk     (wr_clk),
    .rst_n   (wr_rst_n),
    .async_in(rd_gray),
    .sync_out(rd_gray_sync)
  );

  // read side
  ce_sync #(.WIDTH(ADDR_W + 1)) u_wr_ptr_sync (
    .clk     (rd_clk),
    .rst_n   (rd_rst_n),
    .async_in(wr_gray),
    .sync_out(wr_gray_sync)
  );

  assign empty = rd_gray == wr_gray_sync;
  assign pop = !empty && (!cross_valid || rd_ready);
  assign rd_bin_next = rd_bin + (ADDR_W+1)'(pop);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      cross_valid <= 1'b0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      if (pop) cross_valid <= 1'b1;
      else if (rd_ready) cross_valid <= 1'b0;
    end
  end

  // capture register of the crossing, clocked only on a pop; the slot was written at
  // least two read clocks earlier
  logic capture_clk;

  ce_clock_gate u_capture_gate (
    .clk    (rd_clk),
    .enable (pop),
    .scan_en(scan_en),
    .gclk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) rd_data <= '0;
    else rd_data <= storage[rd_bin[ADDR_W-1:0]];
  end

  assign rd_valid = cross_valid;

endmodule
