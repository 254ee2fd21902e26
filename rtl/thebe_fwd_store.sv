// ----------------------------------------------------------------------------
// thebe_fwd_store.sv  Level sets, best luma mode and chroma results
// ----------------------------------------------------------------------------

module thebe_fwd_store (
  input  logic              clk,
  input  logic              chroma_load,

  input  logic              write,
  input  logic              write_phase,
  input  logic [2:0]        write_column,
  input  logic [3:0][15:0]  write_level,

  input  logic              luma_close,
  input  logic [2:0]        luma_close_mode,
  input  logic              chroma_close,
  input  logic              chroma_close_plane,
  input  logic [15:0]       block_rate,
  input  logic [31:0]       block_distortion,
  input  logic [31:0]       block_cost,

  output logic [2:0]        best_mode,
  output logic [63:0][15:0] best_levels,
  output logic [31:0]       best_dist,
  output logic [15:0]       best_rate,
  output logic [31:0]       best_cost,
  output logic [15:0][15:0] cb_levels,
  output logic [15:0][15:0] cr_levels,
  output logic [15:0]       cb_rate,
  output logic [15:0]       cr_rate,
  output logic [31:0]       cb_cost,
  output logic [31:0]       cr_cost
);

  // ==========================================================================
  // Current set
  // ==========================================================================

  // Entry 8r + c takes lane r / 2 on cycles of phase r % 2 and column c. Luma
  // coefficient (u, v) lands at 8u + v. Chroma (u, v) lands at 16u + v for Cb
  // and 16u + 8 + v for Cr, where it stays until the chroma results load,
  // before the next block overwrites it.
  logic [63:0][15:0] current_levels;

  for (genvar entry = 0; entry < 64; entry++) begin : g_current
    localparam int ROW    = entry / 8;
    localparam int COLUMN = entry % 8;
    localparam int LANE   = ROW / 2;
    localparam int PHASE  = ROW % 2;

    always_ff @(posedge clk) begin
      if (write && write_phase == PHASE[0] && write_column == COLUMN[2:0]) begin
        current_levels[entry] <= write_level[LANE];
      end
    end
  end

  // ==========================================================================
  // Best luma mode so far
  // ==========================================================================

  // After the mode 4 close this is the luma decision, which stage R reads
  // until the next job's mode 0 close.
  logic better;

  // The lower mode wins a tie
  assign better = (luma_close_mode == 3'd0) || (block_cost < best_cost);

  always_ff @(posedge clk) begin
    if (luma_close && better) begin
      best_levels <= current_levels;
      best_mode   <= luma_close_mode;
      best_dist   <= block_distortion;
      best_rate   <= block_rate;
      best_cost   <= block_cost;
    end
  end

  // ==========================================================================
  // Chroma results
  // ==========================================================================

  logic [15:0] pending_rate [2];
  logic [31:0] pending_cost [2];

  always_ff @(posedge clk) begin
    if (chroma_close) begin
      pending_rate[chroma_close_plane] <= block_rate;
      pending_cost[chroma_close_plane] <= block_cost;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_load) begin
      for (int u = 0; u < 4; u++) begin
        for (int v = 0; v < 4; v++) begin
          cb_levels[4*u+v] <= current_levels[16*u+v];
          cr_levels[4*u+v] <= current_levels[16*u+8+v];
        end
      end
      cb_rate <= pending_rate[0];
      cr_rate <= pending_rate[1];
      cb_cost <= pending_cost[0];
      cr_cost <= pending_cost[1];
    end
  end

endmodule
