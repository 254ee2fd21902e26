// ----------------------------------------------------------------------------
// thebe_sub_ram.sv  Subsampled-luma macro wrapper, 64x256 single port
// ----------------------------------------------------------------------------

module thebe_sub_ram (
  input  logic         clk,
  input  logic         stall,
  input  logic         request,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // A request held by the stall acted before it and must not act again
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (request & ~stall),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
