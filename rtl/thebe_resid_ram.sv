// ----------------------------------------------------------------------------
// thebe_resid_ram.sv  Residual-buffer macro wrapper, 128x64 1R1W
// ----------------------------------------------------------------------------

module thebe_resid_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        stall,
  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_enable;
  logic read_enable;
  logic write_clk;
  logic read_clk;

  // A request held by the stall acted before it and must not act again
  assign write_enable = write_request & ~stall;
  assign read_enable = read_request & ~stall;

  // Each port's clock runs only on the edges that it acts on
  thebe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  thebe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
