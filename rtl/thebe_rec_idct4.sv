// ----------------------------------------------------------------------------
// thebe_rec_idct4.sv  AV1 inverse DCT4 pipeline, one vector a cycle
// ----------------------------------------------------------------------------

module thebe_rec_idct4 (
  input  logic             clk,
  input  logic [3:0][17:0] x,
  output logic [3:0][15:0] y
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

  // Sum or difference clipped to 16 bits, which also covers the row range
  // because the 4x4 row pass has no shift
  function automatic logic [15:0] hadamard(
    input rotated_t a,
    input rotated_t b,
    input logic     subtract
  );
    logic signed [19:0] value;
    value = subtract ? a - b : a + b;
    if (value > 20'sd32767) begin
      value = 20'sd32767;
    end
    if (value < -20'sd32768) begin
      value = -20'sd32768;
    end
    return value[15:0];
  endfunction

  // Input register
  clamped_t [3:0] x_in;

  always_ff @(posedge clk) begin
    x_in <= x;
  end

  // Rotations of the permuted input
  rotated_t [3:0] rank1;

  always_ff @(posedge clk) begin
    rank1[0] <= rotate(x_in[0], x_in[2], 2896, 2896);
    rank1[1] <= rotate(x_in[0], x_in[2], 2896, -2896);
    rank1[2] <= rotate(x_in[1], x_in[3], 1567, -3784);
    rank1[3] <= rotate(x_in[1], x_in[3], 3784, 1567);
  end

  // Output Hadamards, registered by the parent
  always_comb begin
    y[0] = hadamard(rank1[0], rank1[3], 1'b0);
    y[1] = hadamard(rank1[1], rank1[2], 1'b0);
    y[2] = hadamard(rank1[1], rank1[2], 1'b1);
    y[3] = hadamard(rank1[0], rank1[3], 1'b1);
  end

endmodule
