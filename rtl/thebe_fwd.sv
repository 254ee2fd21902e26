// ----------------------------------------------------------------------------
// thebe_fwd.sv  Forward path, transform, quantize, cost and decisions
// ----------------------------------------------------------------------------

module thebe_fwd
  import thebe_pkg::*;
(
  input  logic              clk,
  input  logic [6:0]        cycle,
  input  logic              slot,
  input  job_header_t       header_t,
  input  job_header_t       header_c,

  output logic              resid_a_read,
  output logic [6:0]        resid_a_address,
  output logic              resid_b_read,
  output logic [6:0]        resid_b_address,
  input  logic [63:0]       resid_a_data,
  input  logic [63:0]       resid_b_data,

  input  logic [15:0][10:0] cb_residual,
  input  logic [15:0][10:0] cr_residual,

  output logic [3:0][6:0]   rate_index,
  input  logic [3:0][7:0]   rate_entry,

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
  // Schedule
  // ==========================================================================

  // Residual words are read at 0 to 79 and registered. Luma rows enter the
  // row pass at even cycles 4 to 82 and the chroma rows (Cb 0 to 3, then Cr 0
  // to 3) at even cycles 84 to 94 and 0 to 2 of the next window, within the
  // survivor hold. Each 16-cycle block slot of the transpose reads the
  // previous block's columns twice each, so the column pass delivers luma
  // coefficients at 25 to 104 (four a cycle, even frequencies first) and
  // chroma at 9 to 16 of the next window, Cb first in each pair of cycles.
  // The luma cost of mode 4 is compared at 18, and the Cr cost at 26, one
  // cycle before the chroma results load.
  localparam logic [6:0] LAST_CYCLE               = 7'(WINDOW - 1);
  localparam logic [6:0] READ_END                 = 7'd80;
  localparam logic [6:0] CHROMA_ROW_FIRST         = 7'd84;
  localparam logic [6:0] CHROMA_ROW_WRAP          = 7'd12;
  localparam logic [6:0] CHROMA_ROW_LAST          = 7'd2;
  localparam logic [6:0] COLUMN_READ_FIRST        = 7'd6;
  localparam logic [6:0] COLUMN_READ_WRAP         = 7'd90;
  localparam logic [6:0] CHROMA_COLUMN_LAST       = 7'd13;
  localparam logic [6:0] CHROMA_COEFFICIENT_FIRST = 7'd9;
  localparam logic [6:0] CHROMA_COEFFICIENT_LAST  = 7'd16;
  localparam logic [6:0] LUMA_COEFFICIENT_FIRST   = 7'd25;
  localparam logic [3:0] POSITION_OFFSET          = 4'd7;
  localparam logic [2:0] LAST_MODE                = 3'd4;

  // Header fields are taken after the previous block's last use and before
  // the first coefficient of the next.
  localparam logic [6:0] LUMA_PARAMETER_LOAD      = 7'd20;
  localparam logic [6:0] CHROMA_PARAMETER_LOAD    = 7'd48;

  // The chroma results load on the edge that ends the cycle before they are
  // valid
  localparam logic [6:0] CHROMA_LOAD              = 7'(O_DECISION - 1);

  // ==========================================================================
  // Residual reads
  // ==========================================================================

  logic [6:0] next_cycle;
  logic       next_page;

  assign next_cycle = (cycle == LAST_CYCLE) ? 7'd0 : cycle + 7'd1;

  // Stage T reads the slot that stage P does not write. The slot input
  // toggles with the window, so a read issued for cycle 0 takes its present
  // value.
  assign next_page = (cycle == LAST_CYCLE) ? slot : ~slot;

  always_ff @(posedge clk) begin
    resid_a_read    <= (next_cycle < READ_END) && !next_cycle[0];
    resid_b_read    <= (next_cycle < READ_END) && next_cycle[0];
    resid_a_address <= {next_page, next_cycle[6:1]};
    resid_b_address <= {next_page, next_cycle[6:1]};
  end

  // ==========================================================================
  // Row pass input
  // ==========================================================================

  // Read data is registered in the cycle after its read, because the winner
  // reads of stage R use the same macros in between.
  logic [3:0][10:0] resid_a_row;
  logic [3:0][10:0] resid_b_row;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      resid_a_row[k] <= resid_a_data[16*k +: 11];
      resid_b_row[k] <= resid_b_data[16*k +: 11];
    end
  end

  // Row controls for the next cycle
  logic [6:0] next_chroma_offset;
  logic [1:0] row_phase;
  logic       chroma_row;
  logic [2:0] chroma_row_index;

  assign next_chroma_offset = (next_cycle >= CHROMA_ROW_FIRST) ? next_cycle - CHROMA_ROW_FIRST
                                                               : next_cycle + CHROMA_ROW_WRAP;

  always_ff @(posedge clk) begin
    row_phase        <= next_cycle[1:0];
    chroma_row       <= (next_cycle >= CHROMA_ROW_FIRST) || (next_cycle <= CHROMA_ROW_LAST);
    chroma_row_index <= next_chroma_offset[3:1];
  end

  // An even row is formed from the held left half and the registered right
  // half, the odd row two cycles later from two held halves.
  logic [3:0][10:0] held_first;
  logic [3:0][10:0] held_second;

  always_ff @(posedge clk) begin
    case (row_phase)
      2'd2:    held_first <= resid_a_row;
      2'd1:    held_first <= resid_b_row;
      default: held_first <= held_first;
    endcase
    if (row_phase == 2'd3) begin
      held_second <= resid_b_row;
    end
  end

  logic [7:0][10:0] luma_row;

  assign luma_row = row_phase[1] ? {held_first, held_second} : {resid_a_row, held_first};

  // Chroma rows are doubled so that the luma rounding by 11 gives Round2(., 10)
  logic [3:0][11:0] chroma_samples;

  for (genvar j = 0; j < 4; j++) begin : g_chroma_sample
    logic [10:0] residual;

    assign residual          = chroma_row_index[2] ? cr_residual[{chroma_row_index[1:0], 2'(j)}]
                                                   : cb_residual[{chroma_row_index[1:0], 2'(j)}];
    assign chroma_samples[j] = {residual, 1'b0};
  end

  // ==========================================================================
  // Row pass and transpose
  // ==========================================================================

  logic [7:0][14:0] row_coefficients;

  thebe_fwd_dct8 #(
    .INPUT_BITS  (11),
    .OUTPUT_BITS (15),
    .SHIFT       (11)
  ) u_row (
    .clk           (clk),
    .samples       (luma_row),
    .short_samples (chroma_samples),
    .short_select  (chroma_row),
    .coefficients  (row_coefficients)
  );

  // Block slot k reads block k - 1 at cycles 16k + 6 to 16k + 21 and shifts
  // in its own rows on the odd cycles 16k + 7 to 16k + 21. Slots of odd k
  // shift upward.
  logic [6:0] next_read_offset;
  logic       transpose_shift;
  logic       transpose_upward;

  assign next_read_offset = (next_cycle >= COLUMN_READ_FIRST) ? next_cycle - COLUMN_READ_FIRST
                                                              : next_cycle + COLUMN_READ_WRAP;

  always_ff @(posedge clk) begin
    transpose_shift  <= next_cycle[0];
    transpose_upward <= next_read_offset[4];
  end

  logic [7:0][14:0] transpose_front;

  thebe_fwd_transpose #(
    .BITS (15)
  ) u_transpose (
    .clk    (clk),
    .shift  (transpose_shift),
    .upward (transpose_upward),
    .row    (row_coefficients),
    .column (transpose_front)
  );

  // ==========================================================================
  // Column pass
  // ==========================================================================

  // The chroma block holds Cb column i in front elements 0 to 3 and Cr column
  // i in 4 to 7, taken on the first and second cycle of the read.
  logic             chroma_column;
  logic             chroma_column_cr;
  logic [3:0][15:0] chroma_column_samples;

  always_ff @(posedge clk) begin
    chroma_column    <= (next_cycle >= COLUMN_READ_FIRST) && (next_cycle <= CHROMA_COLUMN_LAST);
    chroma_column_cr <= next_cycle[0];
  end

  for (genvar j = 0; j < 4; j++) begin : g_chroma_column
    logic [14:0] sample;

    assign sample                   = chroma_column_cr ? transpose_front[4+j] : transpose_front[j];
    assign chroma_column_samples[j] = {sample[14], sample};
  end

  logic [7:0][17:0] column_coefficients;

  thebe_fwd_dct8 #(
    .INPUT_BITS  (15),
    .OUTPUT_BITS (18),
    .SHIFT       (12)
  ) u_column (
    .clk           (clk),
    .samples       (transpose_front),
    .short_samples (chroma_column_samples),
    .short_select  (chroma_column),
    .coefficients  (column_coefficients)
  );

  // ==========================================================================
  // Coefficient tags
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       chroma;
    logic       phase;
    logic [2:0] column;
    logic       first;
    logic       last;
    logic [2:0] mode;
  } tag_t;

  logic       next_luma;
  logic       next_chroma;
  logic [3:0] next_position;
  tag_t       tag_0;

  // The position counts the 16 cycles of a luma block, or the 8 of the two
  // chroma planes, and phase selects the even or odd frequency rows.
  assign next_luma     = (next_cycle >= LUMA_COEFFICIENT_FIRST) || (next_cycle < CHROMA_COEFFICIENT_FIRST);
  assign next_chroma   = (next_cycle >= CHROMA_COEFFICIENT_FIRST) && (next_cycle <= CHROMA_COEFFICIENT_LAST);
  assign next_position = next_cycle[3:0] + POSITION_OFFSET;

  always_ff @(posedge clk) begin
    tag_0.valid  <= next_luma | next_chroma;
    tag_0.chroma <= next_chroma;
    tag_0.phase  <= next_position[0];
    tag_0.column <= next_chroma ? {1'b0, next_position[2:1]} : {next_position[2:1], next_position[3]};
    tag_0.first  <= (next_position[3:1] == 3'd0);
    tag_0.last   <= next_chroma ? (next_position[3:1] == 3'd3) : (next_position == 4'd15);
    tag_0.mode   <= (next_cycle >= LUMA_COEFFICIENT_FIRST) ? 3'((next_cycle - LUMA_COEFFICIENT_FIRST) >> 4)
                                                           : LAST_MODE;
  end

  tag_t tag [1:10];

  always_ff @(posedge clk) begin
    tag[1] <= tag_0;
    for (int stage = 2; stage <= 10; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // ==========================================================================
  // Quantizer parameters
  // ==========================================================================

  logic [15:0] luma_dc_step;
  logic [15:0] luma_dc_recip;
  logic [15:0] luma_ac_step;
  logic [15:0] luma_ac_recip;
  logic [15:0] luma_lambda;
  logic [15:0] chroma_dc_step;
  logic [15:0] chroma_dc_recip;
  logic [15:0] chroma_ac_step;
  logic [15:0] chroma_ac_recip;
  logic [15:0] chroma_lambda;

  always_ff @(posedge clk) begin
    if (cycle == LUMA_PARAMETER_LOAD) begin
      luma_dc_step  <= header_t.luma_dc_step;
      luma_dc_recip <= header_t.luma_dc_recip;
      luma_ac_step  <= header_t.luma_ac_step;
      luma_ac_recip <= header_t.luma_ac_recip;
      luma_lambda   <= header_t.lambda;
    end
    if (cycle == CHROMA_PARAMETER_LOAD) begin
      chroma_dc_step  <= header_c.chroma_dc_step;
      chroma_dc_recip <= header_c.chroma_dc_recip;
      chroma_ac_step  <= header_c.chroma_ac_step;
      chroma_ac_recip <= header_c.chroma_ac_recip;
      chroma_lambda   <= header_c.lambda;
    end
  end

  // Only lane 0 can hold a DC coefficient
  logic        dc_0;
  logic        dc_2;
  logic [15:0] recip_ac_1;
  logic [15:0] recip_first_1;
  logic [15:0] step_ac_3;
  logic [15:0] step_first_3;

  assign dc_0 = (tag_0.column == 3'd0) && (tag_0.chroma || !tag_0.phase);
  assign dc_2 = (tag[2].column == 3'd0) && (tag[2].chroma || !tag[2].phase);

  always_ff @(posedge clk) begin
    recip_ac_1    <= tag_0.chroma ? chroma_ac_recip : luma_ac_recip;
    recip_first_1 <= tag_0.chroma ? (dc_0 ? chroma_dc_recip : chroma_ac_recip)
                                  : (dc_0 ? luma_dc_recip : luma_ac_recip);
    step_ac_3     <= tag[2].chroma ? chroma_ac_step : luma_ac_step;
    step_first_3  <= tag[2].chroma ? (dc_2 ? chroma_dc_step : chroma_ac_step)
                                   : (dc_2 ? luma_dc_step : luma_ac_step);
  end

  // Rate context from u + v
  function automatic logic [2:0] rate_context_of(input logic chroma, input logic [3:0] frequency_sum);
    if (chroma) begin
      if (frequency_sum == 4'd0) begin
        return 3'd4;
      end
      if (frequency_sum == 4'd1) begin
        return 3'd5;
      end
      if (frequency_sum <= 4'd3) begin
        return 3'd6;
      end
      return 3'd7;
    end
    if (frequency_sum == 4'd0) begin
      return 3'd0;
    end
    if (frequency_sum <= 4'd2) begin
      return 3'd1;
    end
    if (frequency_sum <= 4'd5) begin
      return 3'd2;
    end
    return 3'd3;
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic             odd_half_0;
  logic [3:0][8:0]  lane_rate;
  logic [3:0][31:0] lane_square;
  logic [3:0][15:0] lane_level;

  // Luma takes frequency rows 0, 2, 4, 6 on even cycles and 1, 3, 5, 7 on odd
  // cycles from the same column result. Chroma takes rows 0 to 3 every cycle.
  assign odd_half_0 = !tag_0.chroma && tag_0.phase;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [17:0] coefficient;
    logic [3:0]  frequency_row;
    logic [2:0]  rate_context;

    assign coefficient   = odd_half_0 ? column_coefficients[4+lane] : column_coefficients[lane];
    assign frequency_row = tag[2].chroma ? 4'(lane) : 4'(2 * lane) + 4'(tag[2].phase);
    assign rate_context  = rate_context_of(tag[2].chroma, frequency_row + 4'(tag[2].column));

    thebe_fwd_lane u_lane (
      .clk          (clk),
      .coefficient  (coefficient),
      .recip        ((lane == 0) ? recip_first_1 : recip_ac_1),
      .rate_context (rate_context),
      .step         ((lane == 0) ? step_first_3 : step_ac_3),
      .rate_index   (rate_index[lane]),
      .rate_entry   (rate_entry[lane]),
      .rate         (lane_rate[lane]),
      .square       (lane_square[lane]),
      .level        (lane_level[lane])
    );
  end

  // ==========================================================================
  // Block cost
  // ==========================================================================

  logic [15:0] block_rate;
  logic [31:0] block_distortion;
  logic [31:0] block_cost;

  thebe_fwd_cost u_cost (
    .clk              (clk),
    .rate             (lane_rate),
    .rate_count       (tag[4].valid),
    .rate_first       (tag[4].first),
    .rate_phase       (tag[4].phase),
    .total_both       (!tag[5].chroma),
    .total_phase      (tag[5].phase),
    .lambda           (tag[7].chroma ? chroma_lambda : luma_lambda),
    .square           (lane_square),
    .square_count     (tag[8].valid),
    .square_first     (tag[8].first),
    .square_phase     (tag[8].phase),
    .cost_both        (!tag[9].chroma),
    .cost_phase       (tag[9].phase),
    .block_rate       (block_rate),
    .block_distortion (block_distortion),
    .block_cost       (block_cost)
  );

  // ==========================================================================
  // Level sets and decisions
  // ==========================================================================

  logic chroma_load;
  logic luma_close;

  always_ff @(posedge clk) begin
    chroma_load <= (next_cycle == CHROMA_LOAD);
  end

  assign luma_close = tag[10].valid && !tag[10].chroma && tag[10].last;

  // Stage R reads the best set from R 20 on, and u_rec carries it on the edge
  // that ends R 50, on which the next job's mode 0 closes. No mode may close
  // in between.
  always_ff @(posedge clk) begin
    if (luma_close) begin
      assert (cycle < 7'(R_DECISION - 1) || cycle >= 7'(R_LUMA_CARRY))
      else $error("luma mode %0d closed at cycle %0d, while stage R reads the best set",
                  tag[10].mode, cycle);
    end
  end

  // Levels are written at stage 9, one cycle before the block's cost is
  // compared, and the next block's first write lands on the compare edge.
  thebe_fwd_store u_store (
    .clk                (clk),
    .chroma_load        (chroma_load),
    .write              (tag[9].valid),
    .write_phase        (tag[9].phase),
    .write_column       (tag[9].column),
    .write_level        (lane_level),
    .luma_close         (luma_close),
    .luma_close_mode    (tag[10].mode),
    .chroma_close       (tag[10].valid && tag[10].chroma && tag[10].last),
    .chroma_close_plane (tag[10].phase),
    .block_rate         (block_rate),
    .block_distortion   (block_distortion),
    .block_cost         (block_cost),
    .best_mode          (best_mode),
    .best_levels        (best_levels),
    .best_dist          (best_dist),
    .best_rate          (best_rate),
    .best_cost          (best_cost),
    .cb_levels          (cb_levels),
    .cr_levels          (cr_levels),
    .cb_rate            (cb_rate),
    .cr_rate            (cr_rate),
    .cb_cost            (cb_cost),
    .cr_cost            (cr_cost)
  );

endmodule
