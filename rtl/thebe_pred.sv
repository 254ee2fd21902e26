// ----------------------------------------------------------------------------
// thebe_pred.sv  Filter-intra predictor, five modes, 4x2 patches
// ----------------------------------------------------------------------------

module thebe_pred
  import thebe_pkg::*;
(
  input  logic             clk,
  input  logic [6:0]       cycle,
  input  logic             p_valid,
  input  logic             slot,
  input  logic [8:0][9:0]  above,
  input  logic [7:0][9:0]  left,
  input  logic [63:0][9:0] luma_src,
  output logic             resid_write,
  output logic [6:0]       resid_address,
  output logic [63:0]      resid_a_data,
  output logic [63:0]      resid_b_data
);

  // ==========================================================================
  // Filter-intra taps, Taps[mode][output][neighbour]
  // ==========================================================================

  localparam int MODES      = 5;
  localparam int OUTPUTS    = 8;
  localparam int NEIGHBOURS = 7;

  localparam int TAPS [MODES][OUTPUTS][NEIGHBOURS] = '{
    '{'{ -6, 10,  0,  0,  0, 12,  0}, '{ -5,  2, 10,  0,  0,  9,  0},
      '{ -3,  1,  1, 10,  0,  7,  0}, '{ -3,  1,  1,  2, 10,  5,  0},
      '{ -4,  6,  0,  0,  0,  2, 12}, '{ -3,  2,  6,  0,  0,  2,  9},
      '{ -3,  2,  2,  6,  0,  2,  7}, '{ -3,  1,  2,  2,  6,  3,  5}},
    '{'{-10, 16,  0,  0,  0, 10,  0}, '{ -6,  0, 16,  0,  0,  6,  0},
      '{ -4,  0,  0, 16,  0,  4,  0}, '{ -2,  0,  0,  0, 16,  2,  0},
      '{-10, 16,  0,  0,  0,  0, 10}, '{ -6,  0, 16,  0,  0,  0,  6},
      '{ -4,  0,  0, 16,  0,  0,  4}, '{ -2,  0,  0,  0, 16,  0,  2}},
    '{'{ -8,  8,  0,  0,  0, 16,  0}, '{ -8,  0,  8,  0,  0, 16,  0},
      '{ -8,  0,  0,  8,  0, 16,  0}, '{ -8,  0,  0,  0,  8, 16,  0},
      '{ -4,  4,  0,  0,  0,  0, 16}, '{ -4,  0,  4,  0,  0,  0, 16},
      '{ -4,  0,  0,  4,  0,  0, 16}, '{ -4,  0,  0,  0,  4,  0, 16}},
    '{'{ -2,  8,  0,  0,  0, 10,  0}, '{ -1,  3,  8,  0,  0,  6,  0},
      '{ -1,  2,  3,  8,  0,  4,  0}, '{  0,  1,  2,  3,  8,  2,  0},
      '{ -1,  4,  0,  0,  0,  3, 10}, '{ -1,  3,  4,  0,  0,  4,  6},
      '{ -1,  2,  3,  4,  0,  4,  4}, '{ -1,  2,  2,  3,  4,  3,  3}},
    '{'{-12, 14,  0,  0,  0, 14,  0}, '{-10,  0, 14,  0,  0, 12,  0},
      '{ -9,  0,  0, 14,  0, 11,  0}, '{ -8,  0,  0,  0, 14, 10,  0},
      '{-10, 12,  0,  0,  0,  0, 14}, '{ -9,  1, 12,  0,  0,  0, 12},
      '{ -8,  0,  0, 12,  0,  1, 11}, '{ -7,  0,  0,  1, 12,  1,  9}}
  };

  localparam logic [6:0] ISSUE_FIRST  = 7'd24;
  localparam logic [6:0] WRITE_FIRST  = 7'd27;
  localparam logic [6:0] SOURCE_ROUND = 7'(P_SOURCE_WRITE - 2);
  localparam logic [6:0] SOURCE_WRITE = 7'(P_SOURCE_WRITE - 1);

  // Tap 0 is never positive. Its 14-bit term enters inverted, as 16383 less
  // the term, so this constant takes off 16383 and adds the 8 of Round2.
  localparam logic [15:0] ADJUST = 16'(8 - 16383);

  // Patch and mode at a cycle of the round robin, and whether one is there
  function automatic logic [6:0] schedule(input logic [6:0] at, input logic [6:0] first);
    schedule = '0;
    for (int p = 0; p < 8; p++) begin
      for (int m = 0; m < MODES; m++) begin
        if (int'(at) == int'(first) + 5 * p + m) begin
          schedule = {1'b1, 3'(m), 3'(p)};
        end
      end
    end
  endfunction

  // Product of one neighbour and its tap magnitude, one-hot by mode
  function automatic logic [13:0] tap_term(
    input logic [16:0][13:0] multiple,
    input logic [MODES-1:0]  mode,
    input logic [2:0]        output_index,
    input logic [2:0]        neighbour_index
  );
    int tap;
    tap_term = '0;
    for (int m = 0; m < MODES; m++) begin
      tap = TAPS[m][output_index][neighbour_index];
      if (tap != 0) begin
        tap_term |= {14{mode[m]}} & multiple[(tap < 0) ? -tap : tap];
      end
    end
  endfunction

  // Carry-save adder, sum and carry
  function automatic logic [1:0][15:0] compress(
    input logic [15:0] first,
    input logic [15:0] second,
    input logic [15:0] third
  );
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // ==========================================================================
  // Schedule
  // ==========================================================================

  logic [6:0]       issue_next;
  logic [MODES-1:0] issue_mode;
  logic [2:0]       issue_patch;

  // Decoded a cycle ahead, from the window counter alone
  assign issue_next = schedule(cycle, ISSUE_FIRST - 7'd1);

  always_ff @(posedge clk) begin
    for (int m = 0; m < MODES; m++) begin
      issue_mode[m] <= issue_next[6] && (issue_next[5:3] == 3'(m));
    end
    issue_patch <= issue_next[2:0];
  end

  // ==========================================================================
  // Stage 1: first part of the tap sum
  // ==========================================================================

  logic [1:0][6:0][9:0]          neighbour_line;
  logic [6:0][9:0]               neighbour;
  logic [6:0][16:0][13:0]        multiple;
  logic [OUTPUTS-1:0][6:0][15:0] first_term;
  logic [OUTPUTS-1:0][1:0][15:0] level_upper;
  logic [OUTPUTS-1:0][1:0][15:0] level_lower;
  logic [OUTPUTS-1:0][1:0][15:0] level_middle;
  logic [OUTPUTS-1:0][1:0][15:0] level_last;
  logic [OUTPUTS-1:0][14:0]      partial_sum;
  logic [OUTPUTS-1:0][14:2]      partial_carry;
  logic [9:0]                    sum_last_above;
  logic [MODES-1:0]              sum_mode;
  logic [2:0]                    sum_patch;

  assign neighbour = neighbour_line[0];

  // Neighbour 4 is left to stage 2, to balance the two cycles
  for (genvar t = 0; t < 7; t++) begin : g_first_multiples
    if (t != 4) begin : g_used
      thebe_pred_multiples u_multiples (
        .pixel    (neighbour[t]),
        .multiple (multiple[t])
      );
    end else begin : g_late
      assign multiple[t] = '0;
    end
  end

  always_comb begin
    for (int k = 0; k < OUTPUTS; k++) begin
      first_term[k][0] = {2'b00, ~tap_term(multiple[0], issue_mode, 3'(k), 3'd0)};
      for (int t = 1; t < 7; t++) begin
        first_term[k][t] = 16'(tap_term(multiple[t], issue_mode, 3'(k), 3'(t)));
      end
    end
  end

  // Carry bits 0 and 1 of the last level are always zero, and the sum of
  // all terms but tap 4 stays below 2^15 in each vector, so only bits 14 to
  // 2 of the carry and 14 to 0 of the sum are kept
  for (genvar k = 0; k < OUTPUTS; k++) begin : g_first_sum
    assign level_upper[k]  = compress(first_term[k][1], first_term[k][2], first_term[k][3]);
    assign level_lower[k]  = compress(first_term[k][5], first_term[k][6], first_term[k][0]);
    assign level_middle[k] = compress(level_upper[k][0], level_upper[k][1], level_lower[k][0]);
    assign level_last[k]   = compress(level_middle[k][0], level_middle[k][1], level_lower[k][1]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OUTPUTS; k++) begin
      partial_sum[k]   <= level_last[k][0][14:0];
      partial_carry[k] <= level_last[k][1][14:2];
    end
    sum_last_above <= neighbour[4];
    sum_mode       <= issue_mode;
    sum_patch      <= issue_patch;
  end

  // ==========================================================================
  // Stage 2: tap sum completed
  // ==========================================================================

  logic [16:0][13:0]        late_multiple;
  logic [OUTPUTS-1:0][13:0] late_term;
  logic [OUTPUTS-1:0][15:0] sum;
  logic [OUTPUTS-1:0][15:4] total;
  logic [6:0]               source_round_offset;
  logic                     round_source_next;
  logic [7:0]               round_select;
  logic                     round_source;
  logic [2:0]               round_patch;
  logic [9:0]               round_last_above;

  thebe_pred_multiples u_late_multiples (
    .pixel    (sum_last_above),
    .multiple (late_multiple)
  );

  always_comb begin
    for (int k = 0; k < OUTPUTS; k++) begin
      late_term[k] = tap_term(late_multiple, sum_mode, 3'(k), 3'd4);
      sum[k]       = 16'(partial_sum[k]) + 16'({partial_carry[k], 2'b00}) + 16'(late_term[k]) + ADJUST;
    end
  end

  // The source words take stage 3 in the cycles before their writes, where
  // no patch is in flight, and select their pixels as a patch would
  assign source_round_offset = cycle - SOURCE_ROUND;
  assign round_source_next   = source_round_offset < 7'd8;

  always_ff @(posedge clk) begin
    for (int k = 0; k < OUTPUTS; k++) begin
      total[k] <= sum[k][15:4];
    end
    for (int p = 0; p < 8; p++) begin
      round_select[p] <= round_source_next ? (source_round_offset[2:0] == 3'(p)) : (sum_patch == 3'(p));
    end
    round_source     <= round_source_next;
    round_patch      <= sum_patch;
    round_last_above <= sum_last_above;
  end

  // ==========================================================================
  // Stage 3: round, clip and residual
  // ==========================================================================

  logic [OUTPUTS-1:0][9:0]  clipped;
  logic [OUTPUTS-1:0][9:0]  source;
  logic [OUTPUTS-1:0][10:0] residual;
  logic [9:0]               pred_right;
  logic [3:0][9:0]          pred_bottom;
  logic [3:0][10:0]         residual_even;
  logic [3:0][10:0]         residual_odd;
  logic [2:0]               back_patch;
  logic [9:0]               back_last_above;

  // The 8 of Round2 is already in the total, and a negative total always
  // clips to zero, so Round2Signed and Clip1 reduce to a shift and a clip
  always_comb begin
    for (int k = 0; k < OUTPUTS; k++) begin
      if (total[k][15]) begin
        clipped[k] = '0;
      end else if (total[k][14]) begin
        clipped[k] = 10'd1023;
      end else begin
        clipped[k] = total[k][13:4];
      end
    end
  end

  // Source pixels of the patch, one-hot select
  always_comb begin
    for (int k = 0; k < OUTPUTS; k++) begin
      source[k] = '0;
      for (int p = 0; p < 8; p++) begin
        source[k] |= {10{round_select[p]}} & luma_src[8 * (2 * (p / 2) + k / 4) + 4 * (p % 2) + k % 4];
      end
      residual[k] = 11'(source[k]) - 11'(clipped[k]);
    end
  end

  always_ff @(posedge clk) begin
    pred_right      <= clipped[3];
    pred_bottom     <= clipped[7:4];
    for (int k = 0; k < 4; k++) begin
      residual_even[k] <= round_source ? 11'(source[k]) : residual[k];
      residual_odd[k]  <= round_source ? 11'(source[4 + k]) : residual[4 + k];
    end
    back_patch      <= round_patch;
    back_last_above <= round_last_above;
  end

  // ==========================================================================
  // Stage 4: write-back
  // ==========================================================================

  logic                 back_seed;
  logic [1:0]           back_row;
  logic [6:0][9:0]      next_neighbour;
  logic [4:0][3:0][9:0] pending_line;

  assign back_row = back_patch[2:1];

  // Patches of one mode are five cycles apart. The write-back forms the
  // neighbours of the mode's next patch, which stage 1 takes two cycles
  // later, and parks the bottom row for five cycles, until the write-back
  // of that next patch.
  always_ff @(posedge clk) begin
    back_seed <= (cycle >= ISSUE_FIRST - 7'd3) && (cycle < ISSUE_FIRST + 7'd2);
  end

  // Seeding takes the five cycles before the first write-back, so the first
  // patch of every mode reads the block edges through the same line
  always_comb begin
    if (back_seed) begin
      next_neighbour = {left[1:0], above[4:0]};
    end else if (!back_patch[0]) begin
      next_neighbour[0] = back_last_above;
      for (int n = 1; n <= 4; n++) begin
        next_neighbour[n] = (back_row == 2'd0) ? above[4 + n] : pending_line[0][n - 1];
      end
      next_neighbour[5] = pred_right;
      next_neighbour[6] = pred_bottom[3];
    end else begin
      // Indices wrap after row 3, whose next patch never issues
      next_neighbour[0] = left[3'(2 * back_row + 1)];
      for (int n = 1; n <= 4; n++) begin
        next_neighbour[n] = pending_line[0][n - 1];
      end
      next_neighbour[5] = left[3'(2 * back_row + 2)];
      next_neighbour[6] = left[3'(2 * back_row + 3)];
    end
  end

  always_ff @(posedge clk) begin
    neighbour_line[1] <= next_neighbour;
    neighbour_line[0] <= neighbour_line[1];
    pending_line[4]   <= pred_bottom;
    pending_line[3:0] <= pending_line[4:1];
  end

  // ==========================================================================
  // Residual write
  // ==========================================================================

  // After the last residual the job's source goes to the words of
  // SOURCE_MODE, patch p at P_SOURCE_WRITE + p. Stage R reads them in the
  // same slot before its winner reads, so before this window's writes.
  logic [6:0] write_next;
  logic [6:0] source_write_offset;
  logic       source_write_next;

  assign write_next          = schedule(cycle, WRITE_FIRST - 7'd1);
  assign source_write_offset = cycle - SOURCE_WRITE;
  assign source_write_next   = source_write_offset < 7'd8;

  always_ff @(posedge clk) begin
    resid_write   <= p_valid && (write_next[6] || source_write_next);
    resid_address <= source_write_next ? {slot, 3'(SOURCE_MODE), source_write_offset[2:0]}
                                       : {slot, write_next[5:0]};
  end

  for (genvar c = 0; c < 4; c++) begin : g_resid_data
    assign resid_a_data[16 * c +: 16] = 16'(signed'(residual_even[c]));
    assign resid_b_data[16 * c +: 16] = 16'(signed'(residual_odd[c]));
  end

endmodule
