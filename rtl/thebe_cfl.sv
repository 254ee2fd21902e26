// ----------------------------------------------------------------------------
// thebe_cfl.sv  CfL array, alpha scoring and chroma survivors
// ----------------------------------------------------------------------------

module thebe_cfl
  import thebe_pkg::*;
#(
  parameter int ALPHA_COUNT = 8,
  parameter int PIXELS      = 4
) (
  input  logic              clk,
  input  logic [6:0]        cycle,
  input  job_header_t       header_c,
  input  logic [15:0][14:0] ac,
  input  logic [9:0]        dc_cb,
  input  logic [9:0]        dc_cr,
  input  logic [15:0][9:0]  cb_src,
  input  logic [15:0][9:0]  cr_src,
  output logic [5:0]        cb_alpha,
  output logic [5:0]        cr_alpha,
  output logic [15:0][9:0]  cb_pred,
  output logic [15:0][9:0]  cr_pred,
  output logic [15:0][10:0] cb_residual,
  output logic [15:0][10:0] cr_residual
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Pixel groups (PIXELS of 1, 2 or 4) stream through the array without a
  // break, one group a cycle in a fixed phase. A group selected at cycle t
  // has its prediction and residual in unit 0 at t + 5, and the phase puts
  // the last survivor group there exactly at the output load. The phase
  // comes from the low bits of the cycle, which stays right across the
  // window end because 96 is a multiple of 16.
  localparam int GROUPS       = 16 / PIXELS;
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int OUTPUT_LOAD  = C_SURVIVOR - 1;
  localparam int GROUP_ZERO   = OUTPUT_LOAD - GROUPS - 4;

  // An SSE sums its groups in any order, so the scoring pass starts as soon
  // as the AC is valid and need not keep the phase. Its first square
  // reaches the SSE at the end of SCORE_FIRST + 7, with the clear.
  localparam int SCORE_FIRST  = C_AC_READY;
  localparam int CLEAR_DECODE = SCORE_FIRST + 5;

  // The SSE of unit i reaches the select at SCAN_FIRST + i. Unit 0 must
  // hold the survivor before the rerun's first group reaches its multiply
  // at GROUP_ZERO + 2, which at one pixel a cycle allows K up to 23.
  localparam int SCAN_FIRST   = SCORE_FIRST + GROUPS + 7;
  localparam int SHIFT_FIRST  = SCAN_FIRST - 2;
  localparam int SHIFT_LAST   = SCAN_FIRST + ALPHA_COUNT - 4;
  localparam int RERUN        = SCAN_FIRST + ALPHA_COUNT;

  localparam int COLUMN_PAIRS = 4;
  localparam int COLUMNS      = (ALPHA_COUNT + COLUMN_PAIRS - 1) / COLUMN_PAIRS;
  localparam int PLANES       = 2;

  logic [GROUP_BITS-1:0] ac_group;
  logic [GROUP_BITS-1:0] src_group;
  logic                  clear_next;
  logic                  shift_next;
  logic                  rerun;
  logic                  survivor_shift;
  logic                  output_load;

  // Group selects decoded a cycle ahead, the sources two groups behind the
  // AC because the units use them two stages later
  always_ff @(posedge clk) begin
    ac_group <= GROUP_BITS'(cycle - 7'(GROUP_ZERO - 1));
    src_group <= GROUP_BITS'(cycle - 7'(GROUP_ZERO + 1));
  end

  assign clear_next = GROUP_BITS'(cycle - 7'(CLEAR_DECODE)) == '0;
  assign shift_next = cycle >= 7'(SHIFT_FIRST) && cycle <= 7'(SHIFT_LAST);
  assign rerun = cycle >= 7'(RERUN);
  assign output_load = cycle == 7'(OUTPUT_LOAD);

  // Decoded a cycle ahead, because it enables the clock of the held survivors
  always_ff @(posedge clk) begin
    survivor_shift <= cycle >= 7'(OUTPUT_LOAD - GROUPS) && cycle < 7'(OUTPUT_LOAD);
  end

  // ==========================================================================
  // Plane inputs
  // ==========================================================================

  logic [PLANES-1:0][7:0]        start;
  logic [PLANES-1:0][9:0]        dc;
  logic [PLANES-1:0][15:0][9:0]  src;

  assign start[0] = header_c.alpha_start_cb;
  assign start[1] = header_c.alpha_start_cr;
  assign dc[0] = dc_cb;
  assign dc[1] = dc_cr;
  assign src[0] = cb_src;
  assign src[1] = cr_src;

  // ==========================================================================
  // Group broadcast
  // ==========================================================================

  logic [PIXELS-1:0][14:0]  ac_selected;
  logic [PIXELS-1:0][14:0]  ac_magnitude;
  logic [PIXELS-1:0]        ac_negative;

  // AC in sign and magnitude, shared by every unit
  assign ac_selected = ac[PIXELS*ac_group +: PIXELS];

  for (genvar k = 0; k < PIXELS; k++) begin : g_magnitude
    assign ac_negative[k] = ac_selected[k][14];
    assign ac_magnitude[k] = ac_negative[k] ? -ac_selected[k] : ac_selected[k];
  end

  logic [PIXELS-1:0][14:0]             entry_magnitude;
  logic [PIXELS-1:0]                   entry_negative;
  logic [PLANES-1:0][PIXELS-1:0][9:0]  entry_src;
  logic [PLANES-1:0][9:0]              entry_dc;
  logic                                entry_clear;
  logic                                entry_shift;

  // Entry registers
  always_ff @(posedge clk) begin
    entry_magnitude <= ac_magnitude;
    entry_negative <= ac_negative;
    entry_src[0] <= src[0][PIXELS*src_group +: PIXELS];
    entry_src[1] <= src[1][PIXELS*src_group +: PIXELS];
    entry_dc <= dc;
    entry_clear <= clear_next;
    entry_shift <= shift_next;
  end

  // One copy per column of alpha-unit pairs. The copies are equal, and
  // synthesis must keep them apart because each drives its own column.
  logic [COLUMNS-1:0][PIXELS-1:0][14:0]             column_magnitude;
  logic [COLUMNS-1:0][PIXELS-1:0]                   column_negative;
  logic [COLUMNS-1:0][PLANES-1:0][PIXELS-1:0][9:0]  column_src;
  logic [COLUMNS-1:0][PLANES-1:0][PIXELS-1:0][10:0] column_difference;
  logic [COLUMNS-1:0][PLANES-1:0][9:0]              column_dc;
  logic [COLUMNS-1:0]                               column_clear;
  logic [COLUMNS-1:0]                               column_shift;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    always_ff @(posedge clk) begin
      column_magnitude[c] <= entry_magnitude;
      column_negative[c] <= entry_negative;
      column_src[c] <= entry_src;
      for (int p = 0; p < PLANES; p++) begin
        for (int k = 0; k < PIXELS; k++) begin
          column_difference[c][p][k] <= {1'b0, entry_src[p][k]} - {1'b0, entry_dc[p]};
        end
      end
      column_dc[c] <= entry_dc;
      column_clear[c] <= entry_clear;
      column_shift[c] <= entry_shift;
    end
  end

  // ==========================================================================
  // Alpha units and survivor search
  // ==========================================================================

  logic [PLANES-1:0][5:0]                    survivor;
  logic [PLANES-1:0][ALPHA_COUNT-1:0][23:0]  sse;
  logic [PLANES-1:0][PIXELS-1:0][9:0]        survivor_pred;
  logic [PLANES-1:0][PIXELS-1:0][10:0]       survivor_residual;

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    for (genvar i = 0; i < ALPHA_COUNT; i++) begin : g_unit
      localparam int COLUMN = i / COLUMN_PAIRS;

      logic [5:0]               alpha_next;
      logic [23:0]              sse_in;
      logic [PIXELS-1:0][9:0]   unit_pred;
      logic [PIXELS-1:0][10:0]  unit_residual;

      // Unit 0 scores start + 0, then reruns the survivor for its pixels
      if (i == 0) begin : g_first
        assign alpha_next = rerun ? survivor[p] : start[p][5:0];
      end else begin : g_other
        assign alpha_next = start[p][5:0] + 6'(i);
      end

      if (i == ALPHA_COUNT - 1) begin : g_last
        assign sse_in = 24'd0;
      end else begin : g_chain
        assign sse_in = sse[p][i+1];
      end

      thebe_cfl_alpha #(
        .PIXELS        (PIXELS),
        .SURVIVOR      (i == 0)
      ) u_alpha (
        .clk           (clk),
        .alpha_next    (alpha_next),
        .ac_magnitude  (column_magnitude[COLUMN]),
        .ac_negative   (column_negative[COLUMN]),
        .src           (column_src[COLUMN][p]),
        .difference    (column_difference[COLUMN][p]),
        .dc            (column_dc[COLUMN][p]),
        .clear         (column_clear[COLUMN]),
        .shift         (column_shift[COLUMN]),
        .sse_in        (sse_in),
        .sse           (sse[p][i]),
        .pred          (unit_pred),
        .residual      (unit_residual)
      );

      if (i == 0) begin : g_survivor
        assign survivor_pred[p] = unit_pred;
        assign survivor_residual[p] = unit_residual;
      end
    end

    thebe_cfl_select #(
      .ALPHA_COUNT  (ALPHA_COUNT),
      .SCAN_FIRST   (SCAN_FIRST)
    ) u_select (
      .clk          (clk),
      .cycle        (cycle),
      .start        (start[p]),
      .sse          (sse[p][0]),
      .alpha        (survivor[p])
    );
  end

  // ==========================================================================
  // Survivor outputs
  // ==========================================================================

  // The survivor groups shift straight into the held registers in the
  // GROUPS cycles up to the output load, which the previous job's readers
  // have left by then: the forward path takes the residual rows up to O 2
  // and the reconstruction the prediction up to O 40. The alpha is read at
  // O 48 and loads only at the output load.
  logic [PLANES-1:0][5:0]         held_alpha;
  logic [PLANES-1:0][15:0][9:0]   held_pred;
  logic [PLANES-1:0][15:0][10:0]  held_residual;

  for (genvar p = 0; p < PLANES; p++) begin : g_output
    always_ff @(posedge clk) begin
      if (survivor_shift) begin
        held_pred[p] <= {survivor_pred[p], held_pred[p][15:PIXELS]};
        held_residual[p] <= {survivor_residual[p], held_residual[p][15:PIXELS]};
      end
    end

    always_ff @(posedge clk) begin
      if (output_load) begin
        held_alpha[p] <= survivor[p];
      end
    end
  end

  assign cb_alpha = held_alpha[0];
  assign cr_alpha = held_alpha[1];
  assign cb_pred = held_pred[0];
  assign cr_pred = held_pred[1];
  assign cb_residual = held_residual[0];
  assign cr_residual = held_residual[1];

endmodule
