// ----------------------------------------------------------------------------
// thebe_reset_sync.sv  Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module thebe_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_sync
);

  logic release_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_stage <= 1'b0;
      rst_n_sync    <= 1'b0;
    end else begin
      release_stage <= 1'b1;
      rst_n_sync    <= release_stage;
    end
  end

endmodule
