// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv  Simulation model, integrated clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Enable latch, open while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // The gated clock is a plain AND with no nonblocking step, so that flops on
  // GCLK and on CLK see the same edge and sample the same old values.
  assign GCLK = CLK & enable_latched;

endmodule
