// ----------------------------------------------------------------------------
// thebe_line_ram.sv  Line-buffer macro wrapper, 256x64 single port
// ----------------------------------------------------------------------------

module thebe_line_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        stall,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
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

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
