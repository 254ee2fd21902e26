// ----------------------------------------------------------------------------
// thebe_rec_idct8.sv  AV1 inverse DCT8 pipeline, one vector a cycle
// ----------------------------------------------------------------------------

module thebe_rec_idct8 (
  input  logic             clk,
  input  logic             column,
  input  logic [7:0][17:0] x,
  output logic [7:0][19:0] y
);

  typedef logic signed [17:0] clamped_t;
  typedef logic signed [18:0] rotated_t;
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

  // Sum or difference clipped to the pass range
  function automatic clamped_t hadamard(
    input rotated_t a,
    input rotated_t b,
    input logic     subtract,
    input logic     narrow
  );
    logic signed [19:0] value;
    logic signed [19:0] high;
    logic signed [19:0] low;
    value = subtract ? a - b : a + b;
    high = narrow ? 20'sd32767 : 20'sd131071;
    low = narrow ? -20'sd32768 : -20'sd131072;
    if (value > high) begin
      value = high;
    end
    if (value < low) begin
      value = low;
    end
    return value[17:0];
  endfunction

  // Input register
  clamped_t [7:0] x_in;
  logic           column_in;

  always_ff @(posedge clk) begin
    x_in <= x;
    column_in <= column;
  end

  // Rank 1 products of the permuted input by the cos128 weights. Inputs 0
  // and 4 serve both even rotations. Every weight is taken positive, and a
  // negative weight makes its rotation a difference (rotations 1, 2, 4, 5).
  product_t [13:0] product1;

  always_comb begin
    product1[0]  = product_t'(x_in[0] * 2896);
    product1[1]  = product_t'(x_in[4] * 2896);
    product1[2]  = product_t'(x_in[2] * 1567);
    product1[3]  = product_t'(x_in[6] * 3784);
    product1[4]  = product_t'(x_in[2] * 3784);
    product1[5]  = product_t'(x_in[6] * 1567);
    product1[6]  = product_t'(x_in[1] * 799);
    product1[7]  = product_t'(x_in[7] * 4017);
    product1[8]  = product_t'(x_in[5] * 3406);
    product1[9]  = product_t'(x_in[3] * 2276);
    product1[10] = product_t'(x_in[5] * 2276);
    product1[11] = product_t'(x_in[3] * 3406);
    product1[12] = product_t'(x_in[1] * 4017);
    product1[13] = product_t'(x_in[7] * 799);
  end

  // Products kept from bit 12 up, with the carry of each rotation
  high_t [13:0]     high1;
  logic  [7:0][1:0] carry1;
  logic             column_product;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 14; i++) begin
      high1[i] <= product1[i][29:12];
    end
    carry1[0] <= rounding_carry(product1[0], product1[1], 1'b0);
    carry1[1] <= rounding_carry(product1[0], product1[1], 1'b1);
    carry1[2] <= rounding_carry(product1[2], product1[3], 1'b1);
    carry1[3] <= rounding_carry(product1[4], product1[5], 1'b0);
    carry1[4] <= rounding_carry(product1[6], product1[7], 1'b1);
    carry1[5] <= rounding_carry(product1[8], product1[9], 1'b1);
    carry1[6] <= rounding_carry(product1[10], product1[11], 1'b0);
    carry1[7] <= rounding_carry(product1[12], product1[13], 1'b0);
    column_product <= column_in;
  end

  // Rank 1, rotations
  rotated_t [7:0] rank1;
  logic           column_rank1;

  always_ff @(posedge clk) begin
    rank1[0] <= rotated_t'(high1[0]) + rotated_t'(high1[1]) + rotated_t'(carry1[0]);
    rank1[1] <= rotated_t'(high1[0]) + ~rotated_t'(high1[1]) + rotated_t'(carry1[1]);
    rank1[2] <= rotated_t'(high1[2]) + ~rotated_t'(high1[3]) + rotated_t'(carry1[2]);
    rank1[3] <= rotated_t'(high1[4]) + rotated_t'(high1[5]) + rotated_t'(carry1[3]);
    rank1[4] <= rotated_t'(high1[6]) + ~rotated_t'(high1[7]) + rotated_t'(carry1[4]);
    rank1[5] <= rotated_t'(high1[8]) + ~rotated_t'(high1[9]) + rotated_t'(carry1[5]);
    rank1[6] <= rotated_t'(high1[10]) + rotated_t'(high1[11]) + rotated_t'(carry1[6]);
    rank1[7] <= rotated_t'(high1[12]) + rotated_t'(high1[13]) + rotated_t'(carry1[7]);
    column_rank1 <= column_product;
  end

  // Rank 2, even Hadamards and odd Hadamards
  clamped_t [7:0] rank2;

  always_ff @(posedge clk) begin
    rank2[0] <= hadamard(rank1[0], rank1[3], 1'b0, column_rank1);
    rank2[1] <= hadamard(rank1[1], rank1[2], 1'b0, column_rank1);
    rank2[2] <= hadamard(rank1[1], rank1[2], 1'b1, column_rank1);
    rank2[3] <= hadamard(rank1[0], rank1[3], 1'b1, column_rank1);
    rank2[4] <= hadamard(rank1[4], rank1[5], 1'b0, column_rank1);
    rank2[5] <= hadamard(rank1[4], rank1[5], 1'b1, column_rank1);
    rank2[6] <= hadamard(rank1[7], rank1[6], 1'b1, column_rank1);
    rank2[7] <= hadamard(rank1[6], rank1[7], 1'b0, column_rank1);
  end

  // Rank 3 products of the inner odd pair, the others passed on
  product_t       product3_first;
  product_t       product3_last;
  clamped_t [3:0] even_product;
  clamped_t       odd_first_product;
  clamped_t       odd_last_product;
  high_t          high3_first;
  high_t          high3_last;
  logic     [1:0] carry_sum;
  logic     [1:0] carry_difference;

  assign product3_first = product_t'(rank2[5] * 2896);
  assign product3_last  = product_t'(rank2[6] * 2896);

  always_ff @(posedge clk) begin
    even_product <= rank2[3:0];
    odd_first_product <= rank2[4];
    odd_last_product <= rank2[7];
    high3_first <= product3_first[29:12];
    high3_last <= product3_last[29:12];
    carry_sum <= rounding_carry(product3_first, product3_last, 1'b0);
    carry_difference <= rounding_carry(product3_last, product3_first, 1'b1);
  end

  // Rank 3, rotation of the inner odd pair
  clamped_t [3:0] even;
  clamped_t       odd_first;
  clamped_t       odd_last;
  rotated_t       odd_difference;
  rotated_t       odd_sum;

  always_ff @(posedge clk) begin
    even <= even_product;
    odd_first <= odd_first_product;
    odd_last <= odd_last_product;
    odd_difference <= rotated_t'(high3_last) + ~rotated_t'(high3_first) + rotated_t'(carry_difference);
    odd_sum <= rotated_t'(high3_first) + rotated_t'(high3_last) + rotated_t'(carry_sum);
  end

  // Rank 4, output Hadamards, unclipped and registered by the parent. The
  // parent's row scaling and reconstruction clip to narrower ranges, which
  // gives the same values as the pass range clip here would.
  assign y[0] = wide_t'(even[0]) + wide_t'(odd_last);
  assign y[1] = wide_t'(even[1]) + wide_t'(odd_sum);
  assign y[2] = wide_t'(even[2]) + wide_t'(odd_difference);
  assign y[3] = wide_t'(even[3]) + wide_t'(odd_first);
  assign y[4] = wide_t'(even[3]) - wide_t'(odd_first);
  assign y[5] = wide_t'(even[2]) - wide_t'(odd_difference);
  assign y[6] = wide_t'(even[1]) - wide_t'(odd_sum);
  assign y[7] = wide_t'(even[0]) - wide_t'(odd_last);

endmodule
