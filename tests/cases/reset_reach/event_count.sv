// Event counter

module event_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       increment,
  output logic [7:0] counter
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) counter <= '0;
    else counter <= counter + 8'(increment);
  end

endmodule
