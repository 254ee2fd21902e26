// ----------------------------------------------------------------------------
// thebe_dec.sv  Result record and beat order
// ----------------------------------------------------------------------------

module thebe_dec
  import thebe_pkg::*;
(
  input  logic              clk,
  input  logic [6:0]        cycle,
  input  logic              o_valid,
  input  job_header_t       header_o,
  input  logic [2:0]        luma_mode,
  input  logic [31:0]       luma_dist,
  input  logic [15:0]       luma_rate,
  input  logic [31:0]       luma_cost,
  input  logic [63:0][15:0] luma_levels,
  input  logic [63:0][9:0]  luma_recon,
  input  logic [15:0][15:0] cb_levels,
  input  logic [15:0][15:0] cr_levels,
  input  logic [15:0]       cb_rate,
  input  logic [15:0]       cr_rate,
  input  logic [31:0]       cb_cost,
  input  logic [31:0]       cr_cost,
  input  logic [5:0]        cb_alpha,
  input  logic [5:0]        cr_alpha,
  input  logic [15:0][9:0]  cb_recon,
  input  logic [15:0][9:0]  cr_recon,
  output logic              beat_valid,
  output logic [127:0]      beat_data
);

  // Beat b is selected in cycle O_BEAT_FIRST - 1 + b and offered one cycle later
  localparam logic [6:0] SELECT_FIRST = 7'(O_BEAT_FIRST - 2);
  localparam logic [6:0] SELECT_LAST  = 7'(O_BEAT_FIRST - 3 + RESULT_BEATS);

  logic [31:0][7:0][15:0]             beats;
  logic                               chroma_cfl;
  logic [4:0]                         select;
  logic                               select_valid;

  // ==========================================================================
  // Record beats
  // ==========================================================================

  // Both alphas zero cannot be coded as CfL and is sent as DC_PRED
  assign chroma_cfl = (cb_alpha != '0) || (cr_alpha != '0);

  assign beats[0][0] = 16'(header_o.block_x);
  assign beats[0][1] = 16'(header_o.block_y);
  assign beats[0][2] = {11'b0, chroma_cfl, 1'b0, luma_mode};
  assign beats[0][3] = {{2{cr_alpha[5]}}, cr_alpha, {2{cb_alpha[5]}}, cb_alpha};
  assign beats[0][4] = luma_cost[15:0];
  assign beats[0][5] = luma_cost[31:16];
  assign beats[0][6] = luma_dist[15:0];
  assign beats[0][7] = luma_dist[31:16];

  assign beats[1][0] = luma_rate;
  assign beats[1][1] = cb_rate;
  assign beats[1][2] = cr_rate;
  assign beats[1][3] = '0;
  assign beats[1][4] = cb_cost[15:0];
  assign beats[1][5] = cb_cost[31:16];
  assign beats[1][6] = cr_cost[15:0];
  assign beats[1][7] = cr_cost[31:16];

  // ==========================================================================
  // Level and pixel beats
  // ==========================================================================

  for (genvar field = 0; field < 8; field++) begin : g_field
    for (genvar row = 0; row < 8; row++) begin : g_luma
      assign beats[2 + row][field]  = luma_levels[8 * row + field];
      assign beats[14 + row][field] = 16'(luma_recon[8 * row + field]);
    end

    for (genvar half = 0; half < 2; half++) begin : g_chroma
      assign beats[10 + half][field] = cb_levels[8 * half + field];
      assign beats[12 + half][field] = cr_levels[8 * half + field];
      assign beats[22 + half][field] = 16'(cb_recon[8 * half + field]);
      assign beats[24 + half][field] = 16'(cr_recon[8 * half + field]);
    end
  end

  // Unused select values give zero
  for (genvar spare = RESULT_BEATS; spare < 32; spare++) begin : g_spare
    assign beats[spare] = '0;
  end

  // ==========================================================================
  // Beat select and output
  // ==========================================================================

  always_ff @(posedge clk) begin
    select       <= 5'(cycle - SELECT_FIRST);
    select_valid <= o_valid && (cycle >= SELECT_FIRST) && (cycle <= SELECT_LAST);
  end

  always_ff @(posedge clk) begin
    beat_valid <= select_valid;
    beat_data  <= beats[select];
  end

endmodule
