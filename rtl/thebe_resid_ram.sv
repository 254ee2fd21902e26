// ----------------------------------------------------------------------------
// thebe_resid_ram.sv  Residual-buffer macro wrapper, 128x64 1R1W
// ----------------------------------------------------------------------------

module thebe_resid_ram (
  input  logic        clk,
  input  logic        stall,
  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // A request held by the stall acted before it and must not act again
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_request & ~stall),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_request & ~stall),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
