// ----------------------------------------------------------------------------
// thebe_pred_multiples.sv  Multiples 0 to 16 of one neighbour pixel
// ----------------------------------------------------------------------------

module thebe_pred_multiples (
  input  logic [9:0]        pixel,
  output logic [16:0][13:0] multiple
);

  logic [13:0] times1;
  logic [13:0] times3;
  logic [13:0] times5;
  logic [13:0] times7;
  logic [13:0] times9;
  logic [13:0] times11;

  // Odd multiples
  assign times1  = {4'b0, pixel};
  assign times3  = (times1 << 1) + times1;
  assign times5  = (times1 << 2) + times1;
  assign times7  = (times1 << 3) - times1;
  assign times9  = (times1 << 3) + times1;
  assign times11 = times9 + (times1 << 1);

  // Even multiples by shifting
  assign multiple[0]  = '0;
  assign multiple[1]  = times1;
  assign multiple[2]  = times1 << 1;
  assign multiple[3]  = times3;
  assign multiple[4]  = times1 << 2;
  assign multiple[5]  = times5;
  assign multiple[6]  = times3 << 1;
  assign multiple[7]  = times7;
  assign multiple[8]  = times1 << 3;
  assign multiple[9]  = times9;
  assign multiple[10] = times5 << 1;
  assign multiple[11] = times11;
  assign multiple[12] = times3 << 2;
  assign multiple[13] = times11 + (times1 << 1);
  assign multiple[14] = times7 << 1;
  assign multiple[15] = (times1 << 4) - times1;
  assign multiple[16] = times1 << 4;

endmodule
