// ----------------------------------------------------------------------------
// thebe_line_ram.sv  Line-buffer macro wrapper, 256x64 single port
// ----------------------------------------------------------------------------

module thebe_line_ram (
  input  logic        clk,
  input  logic        stall,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // A request held by the stall acted before it and must not act again
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (request & ~stall),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
