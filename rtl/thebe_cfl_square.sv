// ----------------------------------------------------------------------------
// thebe_cfl_square.sv  Square of an 11-bit residual in two stages
// ----------------------------------------------------------------------------

module thebe_cfl_square (
  input  logic        clk,
  input  logic [10:0] value,
  output logic [19:0] square
);

  logic signed [5:0]  upper;
  logic [4:0]         lower;
  logic [19:0]        outer_next;
  logic [10:0]        middle_next;
  logic [19:0]        outer;
  logic [10:0]        middle;

  // With value = 32 upper + lower, the square is upper^2 << 10, plus
  // lower^2 in the free low bits, plus upper lower << 6. The sum is kept
  // modulo 2^20, which holds every square of -1023 to 1023.
  assign upper = $signed(value[10:5]);
  assign lower = value[4:0];
  assign outer_next = {10'(upper * upper), 10'(lower * lower)};
  assign middle_next = 11'(upper * $signed({1'b0, lower}));

  always_ff @(posedge clk) begin
    outer <= outer_next;
    middle <= middle_next;
  end

  // Second stage
  assign square = outer + {{3{middle[10]}}, middle, 6'd0};

endmodule
