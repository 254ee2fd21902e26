// ----------------------------------------------------------------------------
// thebe_sub_ram.sv  Subsampled-luma macro wrapper, 64x256 single port
// ----------------------------------------------------------------------------

module thebe_sub_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         stall,
  input  logic         request,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic enable;
  logic macro_clk;

  // A request held by the stall acted before it and must not act again
  assign enable = request & ~stall;

  // The macro's clock runs only on the edges that it acts on
  thebe_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
