// ----------------------------------------------------------------------------
// thebe_reset_sync.sv  Reset synchronizer, fully synchronous output
// ----------------------------------------------------------------------------
//
// The first two stages clear asynchronously and release on clk. Their output
// changes at any time while the reset falls, so it passes two more plain flops
// before any logic sees it: rst asserts and releases on clk edges only and
// reaches synchronous resets, clock-gate overrides and write enables as an
// ordinary timed path. The reset takes hold on the third edge after arst_n
// falls (port_rst on the second) and lets go on the fifth edge after it rises.

module thebe_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst,
  output logic port_rst
);

  logic release_stage;
  logic rst_n_sync;
  logic assert_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_stage <= 1'b0;
      rst_n_sync    <= 1'b0;
    end else begin
      release_stage <= 1'b1;
      rst_n_sync    <= release_stage;
    end
  end

  always_ff @(posedge clk) begin
    assert_stage <= ~rst_n_sync;
    rst          <= assert_stage;
  end

  // Port registers that complete a transfer take the reset from the first
  // plain flop, one edge before the rest of the domain, so that no transfer
  // ends on the edge where the reset takes hold. That flop has a whole cycle to
  // settle before they sample it, and the release is unchanged because rst
  // falls last.
  assign port_rst = assert_stage | rst;

endmodule
