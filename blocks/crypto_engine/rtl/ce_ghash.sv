// GHASH, digit-serial multiplication by the hash subkey

module ce_ghash
  import ce_pkg::*;
#(
  parameter int DIGIT = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         load_subkey,
  input  logic [127:0] subkey_in,
  input  logic         start,
  input  logic [127:0] block,
  output logic         busy,
  output logic [127:0] hash
);

  localparam int STEPS = 128 / DIGIT;
  localparam int COUNT_W = $clog2(STEPS + 1);

  // hash subkey H, loaded once an operation
  logic subkey_clk;
  logic [127:0] subkey;

  ce_clock_gate u_subkey_gate (
    .clk    (clk),
    .enable (load_subkey),
    .scan_en(scan_en),
    .gclk   (subkey_clk)
  );

  always_ff @(posedge subkey_clk or negedge rst_n) begin
    if (!rst_n) subkey <= '0;
    else subkey <= subkey_in;
  end

  // H times x^j for every bit position of a digit
  logic [127:0] subkey_power [DIGIT];

  function automatic logic [127:0] times_alpha_power(input logic [127:0] value, input int power);
    logic [127:0] result;
    result = value;
    for (int i = 0; i < power; i++) result = times_alpha(result);
    return result;
  endfunction

  for (genvar j = 0; j < DIGIT; j++) begin : g_power
    assign subkey_power[j] = times_alpha_power(subkey, j);
  end

  // Horner step: the low digit of the operand holds the highest powers, so it goes first
  logic [127:0] operand, product;
  logic [COUNT_W-1:0] count;

  always_comb begin
    product = times_alpha_power(hash, DIGIT);
    for (int j = 0; j < DIGIT; j++)
      if (operand[DIGIT-1-j]) product = product ^ subkey_power[j];
  end

  assign busy = count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      hash <= '0;
      count <= '0;
    end else if (clear) begin
      operand <= '0;
      hash <= '0;
      count <= '0;
    end else if (start) begin
      operand <= hash ^ block;
      hash <= '0;
      count <= COUNT_W'(STEPS);
    end else if (busy) begin
      operand <= operand >> DIGIT;
      hash <= product;
      count <= count - 1'b1;
    end
  end

endmodule
