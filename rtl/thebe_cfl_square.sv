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
  logic [9:0]         upper_square;
  logic [9:0]         lower_square;
  logic [10:0]        middle_next;
  logic [8:0]         upper_kept;
  logic [8:0]         lower_kept;
  logic [10:0]        middle;
  logic [19:0]        outer;

  // With value = 32 upper + lower, the square is upper^2 << 10, plus
  // lower^2 in the free low bits, plus upper lower << 6. The sum is kept
  // modulo 2^20, which holds every square of -1023 to 1023.
  assign upper = $signed(value[10:5]);
  assign lower = value[4:0];
  assign upper_square = 10'(upper * upper);
  assign lower_square = 10'(lower * lower);
  assign middle_next = 11'(upper * $signed({1'b0, lower}));

  // Bit 1 of a square is always zero, so it is not registered
  always_ff @(posedge clk) begin
    upper_kept <= {upper_square[9:2], upper_square[0]};
    lower_kept <= {lower_square[9:2], lower_square[0]};
    middle <= middle_next;
  end

  // Second stage
  assign outer = {upper_kept[8:1], 1'b0, upper_kept[0], lower_kept[8:1], 1'b0, lower_kept[0]};
  assign square = outer + {{3{middle[10]}}, middle, 6'd0};

endmodule
