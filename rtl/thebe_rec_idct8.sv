// ----------------------------------------------------------------------------
// thebe_rec_idct8.sv  AV1 inverse DCT8 pipeline, one vector a cycle
// ----------------------------------------------------------------------------

module thebe_rec_idct8 (
  input  logic             clk,
  input  logic             column,
  input  logic [7:0][17:0] x,
  output logic [7:0][17:0] y
);

  typedef logic signed [17:0] clamped_t;
  typedef logic signed [18:0] rotated_t;

  // Rotation by a cos128 pair, Round2 by 12
  function automatic rotated_t rotate(
    input clamped_t a,
    input clamped_t b,
    input int       weight_a,
    input int       weight_b
  );
    return rotated_t'((a * weight_a + b * weight_b + 2048) >>> 12);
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

  // Rank 1, rotations of the permuted input
  rotated_t [7:0] rank1;
  logic           column_rank1;

  always_ff @(posedge clk) begin
    rank1[0] <= rotate(x_in[0], x_in[4], 2896, 2896);
    rank1[1] <= rotate(x_in[0], x_in[4], 2896, -2896);
    rank1[2] <= rotate(x_in[2], x_in[6], 1567, -3784);
    rank1[3] <= rotate(x_in[2], x_in[6], 3784, 1567);
    rank1[4] <= rotate(x_in[1], x_in[7], 799, -4017);
    rank1[5] <= rotate(x_in[5], x_in[3], 3406, -2276);
    rank1[6] <= rotate(x_in[5], x_in[3], 2276, 3406);
    rank1[7] <= rotate(x_in[1], x_in[7], 4017, 799);
    column_rank1 <= column_in;
  end

  // Rank 2, even Hadamards and odd Hadamards
  clamped_t [7:0] rank2;
  logic           column_rank2;

  always_ff @(posedge clk) begin
    rank2[0] <= hadamard(rank1[0], rank1[3], 1'b0, column_rank1);
    rank2[1] <= hadamard(rank1[1], rank1[2], 1'b0, column_rank1);
    rank2[2] <= hadamard(rank1[1], rank1[2], 1'b1, column_rank1);
    rank2[3] <= hadamard(rank1[0], rank1[3], 1'b1, column_rank1);
    rank2[4] <= hadamard(rank1[4], rank1[5], 1'b0, column_rank1);
    rank2[5] <= hadamard(rank1[4], rank1[5], 1'b1, column_rank1);
    rank2[6] <= hadamard(rank1[7], rank1[6], 1'b1, column_rank1);
    rank2[7] <= hadamard(rank1[6], rank1[7], 1'b0, column_rank1);
    column_rank2 <= column_rank1;
  end

  // Rank 3, rotation of the inner odd pair
  clamped_t [3:0] even;
  clamped_t       odd_first;
  clamped_t       odd_last;
  rotated_t       odd_difference;
  rotated_t       odd_sum;
  logic           column_rank3;

  always_ff @(posedge clk) begin
    even <= rank2[3:0];
    odd_first <= rank2[4];
    odd_last <= rank2[7];
    odd_difference <= rotate(rank2[5], rank2[6], -2896, 2896);
    odd_sum <= rotate(rank2[5], rank2[6], 2896, 2896);
    column_rank3 <= column_rank2;
  end

  // Rank 4, output Hadamards, registered by the parent
  always_comb begin
    y[0] = hadamard(rotated_t'(even[0]), rotated_t'(odd_last), 1'b0, column_rank3);
    y[1] = hadamard(rotated_t'(even[1]), odd_sum, 1'b0, column_rank3);
    y[2] = hadamard(rotated_t'(even[2]), odd_difference, 1'b0, column_rank3);
    y[3] = hadamard(rotated_t'(even[3]), rotated_t'(odd_first), 1'b0, column_rank3);
    y[4] = hadamard(rotated_t'(even[3]), rotated_t'(odd_first), 1'b1, column_rank3);
    y[5] = hadamard(rotated_t'(even[2]), odd_difference, 1'b1, column_rank3);
    y[6] = hadamard(rotated_t'(even[1]), odd_sum, 1'b1, column_rank3);
    y[7] = hadamard(rotated_t'(even[0]), rotated_t'(odd_last), 1'b1, column_rank3);
  end

endmodule
