// ----------------------------------------------------------------------------
// thebe_cfl_square.sv  Square of an 11-bit residual, folded partial products
// ----------------------------------------------------------------------------

module thebe_cfl_square (
  input  logic [10:0] value,
  output logic [19:0] square
);

  logic             negative;
  logic [9:0]       ones;
  logic [9:0][19:0] row;
  logic [19:0]      correction;

  // A negative value is taken in ones' complement, so |value| = ones + 1 and
  // the missing part of the square is added back as 2 ones + 1.
  assign negative = value[10];
  assign ones = value[9:0] ^ {10{negative}};
  assign correction = negative ? 20'({ones, 1'b1}) : 20'd0;

  // Diagonal bit at 2i, cross products of bit i with bits above it at i + j + 1
  for (genvar i = 0; i < 10; i++) begin : g_row
    logic [19:0] diagonal;
    logic [19:0] pairs;

    assign diagonal = 20'(ones[i]) << (2 * i);
    assign pairs = ones[i] ? 20'(ones >> (i + 1)) << (2 * i + 2) : 20'd0;
    assign row[i] = diagonal | pairs;
  end

  always_comb begin
    square = correction;
    for (int i = 0; i < 10; i++) begin
      square = square + row[i];
    end
  end

endmodule
