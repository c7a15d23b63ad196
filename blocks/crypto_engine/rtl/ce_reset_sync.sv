// Reset synchronizer with test bypass

module ce_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic scan_rst_n,
  output logic rst_n
);

  logic source_n;
  logic reset_meta;
  logic reset_sync;

  // take the reset from scan_rst_n in test mode, both at the clear and at the output
  assign source_n = test_mode ? scan_rst_n : arst_n;

  always_ff @(posedge clk or negedge source_n) begin
    if (!source_n) begin
      reset_meta <= 1'b0;
      reset_sync <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      reset_sync <= reset_meta;
    end
  end

  assign rst_n = test_mode ? scan_rst_n : reset_sync;

endmodule
