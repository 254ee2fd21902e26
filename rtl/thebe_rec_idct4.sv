// ----------------------------------------------------------------------------
// thebe_rec_idct4.sv  AV1 inverse DCT4 pipeline, one vector a cycle
// ----------------------------------------------------------------------------

module thebe_rec_idct4 (
  input  logic             clk,
  input  logic [3:0][17:0] x,
  output logic [3:0][19:0] y
);

  typedef logic signed [17:0] clamped_t;
  typedef logic signed [29:0] product_t;
  typedef logic signed [17:0] high_t;
  typedef logic signed [19:0] wide_t;

  // Carry of Round2(a + b, 12) out of the low twelve bits, 0 to 2. For
  // Round2(a - b, 12) it is biased by one, so that the difference is the
  // high part of a plus the inverse of the high part of b plus the carry.
  function automatic logic [1:0] rounding_carry(
    input product_t a,
    input product_t b,
    input logic     subtract
  );
    logic [14:0] low;
    low = subtract ? 15'd6144 + {3'b0, a[11:0]} - {3'b0, b[11:0]}
                   : 15'd2048 + {3'b0, a[11:0]} + {3'b0, b[11:0]};
    return low[13:12];
  endfunction

  // Input register
  clamped_t [3:0] x_in;

  always_ff @(posedge clk) begin
    x_in <= x;
  end

  // Products of the permuted input by the cos128 weights
  product_t [5:0] product;

  always_comb begin
    product[0] = product_t'(x_in[0] * 2896);
    product[1] = product_t'(x_in[2] * 2896);
    product[2] = product_t'(x_in[1] * 1567);
    product[3] = product_t'(x_in[3] * 3784);
    product[4] = product_t'(x_in[1] * 3784);
    product[5] = product_t'(x_in[3] * 1567);
  end

  // Products kept from bit 12 up, with the carry of each rotation
  high_t [5:0]      high;
  logic  [3:0][1:0] carry;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      high[i] <= product[i][29:12];
    end
    carry[0] <= rounding_carry(product[0], product[1], 1'b0);
    carry[1] <= rounding_carry(product[0], product[1], 1'b1);
    carry[2] <= rounding_carry(product[2], product[3], 1'b1);
    carry[3] <= rounding_carry(product[4], product[5], 1'b0);
  end

  // Rotations
  wide_t [3:0] rotation;

  always_comb begin
    rotation[0] = wide_t'(high[0]) + wide_t'(high[1]) + wide_t'(carry[0]);
    rotation[1] = wide_t'(high[0]) + ~wide_t'(high[1]) + wide_t'(carry[1]);
    rotation[2] = wide_t'(high[2]) + ~wide_t'(high[3]) + wide_t'(carry[2]);
    rotation[3] = wide_t'(high[4]) + wide_t'(high[5]) + wide_t'(carry[3]);
  end

  // Output Hadamards in the same cycle as the rotation sums, unclipped and
  // registered by the parent. The chroma schedule has no cycle for a
  // register between them. The parent clips the rows, and the columns need
  // no clip before the reconstruction's own.
  assign y[0] = rotation[0] + rotation[3];
  assign y[1] = rotation[1] + rotation[2];
  assign y[2] = rotation[1] - rotation[2];
  assign y[3] = rotation[0] - rotation[3];

endmodule
