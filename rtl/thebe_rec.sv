// ----------------------------------------------------------------------------
// thebe_rec.sv  Luma and chroma reconstruction, edges, results held
// ----------------------------------------------------------------------------

module thebe_rec
  import thebe_pkg::*;
(
  input  logic              clk,
  input  logic [6:0]        cycle,
  input  logic              slot,
  input  job_header_t       header_r,
  input  job_header_t       header_o,

  input  logic [2:0]        best_mode,
  input  logic [63:0][15:0] best_levels,
  input  logic [31:0]       best_dist,
  input  logic [15:0]       best_rate,
  input  logic [31:0]       best_cost,

  output logic              resid_a_read,
  output logic [6:0]        resid_a_address,
  output logic              resid_b_read,
  output logic [6:0]        resid_b_address,
  input  logic [63:0]       resid_a_data,
  input  logic [63:0]       resid_b_data,

  input  logic [15:0][15:0] cb_levels,
  input  logic [15:0][15:0] cr_levels,
  input  logic [15:0][9:0]  cb_pred,
  input  logic [15:0][9:0]  cr_pred,

  output logic [7:0][9:0]   luma_bottom,
  output logic [7:0][9:0]   luma_right,
  output logic [15:0][11:0] luma_sums,
  output logic [3:0][9:0]   cb_bottom,
  output logic [3:0][9:0]   cr_bottom,
  output logic [3:0][9:0]   cb_right,
  output logic [3:0][9:0]   cr_right,

  output logic [2:0]        o_luma_mode,
  output logic [31:0]       o_luma_dist,
  output logic [15:0]       o_luma_rate,
  output logic [31:0]       o_luma_cost,
  output logic [63:0][15:0] o_luma_levels,
  output logic [63:0][9:0]  o_luma_recon,
  output logic [15:0][9:0]  o_cb_recon,
  output logic [15:0][9:0]  o_cr_recon
);

  typedef logic signed [17:0] clamped_t;
  typedef logic signed [15:0] narrow_t;
  typedef logic signed [19:0] wide_t;

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Stage R luma, rows selected for the dequantizers two cycles ahead of
  // their issue and the final rank seven cycles after issue. The last column
  // is final at COLUMN_FINAL + 7, which must come before PAIRS_LOAD.
  localparam int LUMA_LATENCY   = 7;
  localparam int LUMA_DEQUANT   = R_DECISION;
  localparam int ROW_ISSUE      = LUMA_DEQUANT + 2;
  localparam int ROW_FINAL      = ROW_ISSUE + LUMA_LATENCY;
  localparam int COLUMN_ISSUE   = ROW_FINAL + 8;
  localparam int COLUMN_FINAL   = COLUMN_ISSUE + LUMA_LATENCY;
  localparam int PRED_LOAD      = COLUMN_FINAL - 1;
  localparam int PAIRS_LOAD     = R_EDGE_READY - 2;
  localparam int LUMA_EDGE_LOAD = R_EDGE_READY - 1;
  localparam int CARRY          = WINDOW - 1;

  // Stage O chroma, two vectors a cycle in the order Cb rows, Cr rows, Cb
  // columns and Cr columns, each final three cycles after issue. The last
  // columns are final at CHROMA_FINAL + 3, one cycle before CHROMA_LOAD.
  // The chroma rows use the dequantizers after the last luma row, so
  // CHROMA_DEQUANT must not come before LUMA_DEQUANT + 8.
  localparam int CHROMA_LATENCY = 3;
  localparam int CHROMA_DEQUANT = O_DECISION;
  localparam int CHROMA_ISSUE   = CHROMA_DEQUANT + 2;
  localparam int CHROMA_ROWS    = CHROMA_ISSUE + CHROMA_LATENCY;
  localparam int CHROMA_FINAL   = CHROMA_ROWS + 4;
  localparam int CHROMA_LOAD    = O_EDGE_READY - 1;

  // Offsets into the schedule. Those that select or enable wide register
  // banks are taken a cycle early and registered.
  logic [6:0] luma_dequant_offset;
  logic [6:0] chroma_dequant_offset;
  logic [6:0] read_a_offset;
  logic [6:0] read_b_offset;
  logic [6:0] row_issue_offset;
  logic [2:0] column_issue_offset;
  logic [6:0] row_final_offset;
  logic [6:0] column_final_offset;
  logic [2:0] pred_offset;
  logic [2:0] chroma_issue_offset;
  logic [6:0] chroma_rows_offset;
  logic [6:0] chroma_final_offset;

  assign luma_dequant_offset   = cycle - 7'(LUMA_DEQUANT);
  assign chroma_dequant_offset = cycle - 7'(CHROMA_DEQUANT);
  assign read_a_offset         = cycle - 7'(R_SOURCE_READ - 1);
  assign read_b_offset         = cycle - 7'(R_SOURCE_READ);
  assign row_issue_offset      = cycle - 7'(ROW_ISSUE - 1);
  assign column_issue_offset   = 3'(cycle - 7'(COLUMN_ISSUE - 1));
  assign row_final_offset      = cycle - 7'(ROW_FINAL - 1);
  assign column_final_offset   = cycle - 7'(COLUMN_FINAL - 1);
  assign pred_offset           = 3'(cycle - 7'(PRED_LOAD));
  assign chroma_issue_offset   = 3'(cycle - 7'(CHROMA_ISSUE - 1));
  assign chroma_rows_offset    = cycle - 7'(CHROMA_ROWS - 1);
  assign chroma_final_offset   = cycle - 7'(CHROMA_FINAL - 1);

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  // Row result, Round2 by 1 and clipped to 16 bits. The inverse transform
  // leaves its last Hadamard unclipped, and this clip gives the same value
  // as the 18-bit clip before it would.
  function automatic logic [15:0] scale_row(input wide_t value);
    logic signed [20:0] rounded;
    rounded = (21'(value) + 21'sd1) >>> 1;
    if (rounded > 21'sd32767) begin
      rounded = 21'sd32767;
    end
    if (rounded < -21'sd32768) begin
      rounded = -21'sd32768;
    end
    return rounded[15:0];
  endfunction

  // Chroma row result clipped to 16 bits
  function automatic narrow_t saturate(input wide_t value);
    if (value > 20'sd32767) begin
      return 16'sd32767;
    end
    if (value < -20'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Column result, Round2 by 4, prediction added and clipped to a pixel.
  // The rounding constant and the prediction share one add, since 16 times
  // the prediction leaves the low four bits free. The pixel clip also covers
  // the 16-bit clip of the unclipped column result.
  function automatic logic [9:0] reconstruct(
    input wide_t      value,
    input logic [9:0] prediction
  );
    logic signed [20:0] offset;
    logic signed [20:0] sum;
    offset = {7'b0, prediction, 4'b1000};
    sum = (21'(value) + offset) >>> 4;
    if (sum > 21'sd1023) begin
      sum = 21'sd1023;
    end
    if (sum < 21'sd0) begin
      sum = 21'sd0;
    end
    return sum[9:0];
  endfunction

  // Dequantized value from the low 24 bits of level times step. A negative
  // level keeps the product while its magnitude is at most 131072, which is
  // while bits 23 to 17 are all ones. Otherwise it gives 0 when the product
  // is a multiple of 2^24 and -131072 when not.
  function automatic logic [17:0] dequantize(
    input logic [23:0] product,
    input logic        negative
  );
    if (!negative) begin
      return (product[23:17] == '0) ? product[17:0] : 18'd131071;
    end
    if (product[23:17] == '1) begin
      return product[17:0];
    end
    return (product == '0) ? 18'd0 : 18'h20000;
  endfunction

  // ---------------------------------------------------------------------------
  // Dequantizers
  // ---------------------------------------------------------------------------

  // Eight lanes take one luma row a cycle at R 20 to 27 or two chroma rows
  // at O 28 to 31. Only lane 0 of the first row takes the DC step.
  logic             dequant_chroma;
  logic [2:0]       dequant_row;
  logic             dequant_plane;
  logic             dequant_half;
  logic             dequant_dc;
  logic [15:0]      dc_step;
  logic [15:0]      ac_step;
  logic [7:0][15:0] dequant_level;
  logic [15:0]      dequant_first_step;
  logic [15:0]      dequant_step;

  assign dequant_chroma = chroma_dequant_offset < 7'd4;
  assign dequant_row    = luma_dequant_offset[2:0];
  assign dequant_plane  = chroma_dequant_offset[1];
  assign dequant_half   = chroma_dequant_offset[0];
  assign dequant_dc     = dequant_chroma ? !dequant_half : (dequant_row == 3'd0);
  assign dc_step        = dequant_chroma ? header_o.chroma_dc_step : header_r.luma_dc_step;
  assign ac_step        = dequant_chroma ? header_o.chroma_ac_step : header_r.luma_ac_step;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!dequant_chroma) begin
        dequant_level[lane] <= best_levels[8*int'(dequant_row) + lane];
      end
      else if (dequant_plane) begin
        dequant_level[lane] <= cr_levels[8*int'(dequant_half) + lane];
      end
      else begin
        dequant_level[lane] <= cb_levels[8*int'(dequant_half) + lane];
      end
    end
    dequant_first_step <= dequant_dc ? dc_step : ac_step;
    dequant_step       <= ac_step;
  end

  // The multiply takes two cycles. The next cycle registers the partial
  // products of step bits 4 to 0, 9 to 5 and 15 to 10, each only as wide as
  // the low 24 bits of the product need. Their sum and the clip are formed
  // on the way into the inverse transforms.
  logic [7:0][15:0] lane_step;
  logic [7:0][20:0] dequant_low;
  logic [7:0][18:0] dequant_middle;
  logic [7:0][13:0] dequant_high;
  logic [7:0]       dequant_negative;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_step[lane] = (lane == 0) ? dequant_first_step : dequant_step;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      dequant_low[lane]      <= 21'($signed(dequant_level[lane]) * $signed({1'b0, lane_step[lane][4:0]}));
      dequant_middle[lane]   <= 19'($signed(dequant_level[lane]) * $signed({1'b0, lane_step[lane][9:5]}));
      dequant_high[lane]     <= 14'($signed(dequant_level[lane]) * $signed({1'b0, lane_step[lane][15:10]}));
      dequant_negative[lane] <= dequant_level[lane][15];
    end
  end

  logic [7:0][23:0] dequant_product;
  logic [7:0][17:0] dequantized;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      dequant_product[lane] = 24'($signed(dequant_low[lane])) + {dequant_middle[lane], 5'b0} + {dequant_high[lane], 10'b0};
      dequantized[lane] = dequantize(dequant_product[lane], dequant_negative[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // Source and winner residual reads
  // ---------------------------------------------------------------------------

  // Patch p of the source from macro A at R 5 + 2p and from macro B at
  // R 6 + 2p, then patch p of the winner 16 cycles later. The winner reads
  // follow the source reads without a gap, so R_SOURCE_READ must stay
  // R_WINNER_READ - 16.
  logic read_a_winner;
  logic read_b_winner;
  logic request_a_winner;
  logic request_b_winner;

  assign read_a_winner = read_a_offset[4];
  assign read_b_winner = read_b_offset[4];

  always_ff @(posedge clk) begin
    resid_a_read <= read_a_offset < 7'd32 && !read_a_offset[0];
    resid_a_address <= {slot, read_a_winner ? best_mode : 3'(SOURCE_MODE), read_a_offset[3:1]};
    request_a_winner <= read_a_winner;
    resid_b_read <= read_b_offset < 7'd32 && !read_b_offset[0];
    resid_b_address <= {slot, read_b_winner ? best_mode : 3'(SOURCE_MODE), read_b_offset[3:1]};
    request_b_winner <= read_b_winner;
  end

  // Read data is taken in its first cycle, because the forward path reads the
  // same macro in the next one. The array takes the source, and each winner
  // word turns its entries into the prediction, source minus residual. Only
  // the low ten bits are kept, since the prediction is a 10-bit value and
  // therefore exact modulo 1024. The capture enables are decoded from the
  // request registers, one for each patch.
  logic [7:0] capture_a;
  logic [7:0] capture_b;
  logic       capture_a_winner;
  logic       capture_b_winner;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      capture_a[p] <= resid_a_read && resid_a_address[2:0] == 3'(p);
      capture_b[p] <= resid_b_read && resid_b_address[2:0] == 3'(p);
    end
    capture_a_winner <= request_a_winner;
    capture_b_winner <= request_b_winner;
  end

  // Patch p holds columns 4(p mod 2) to 4(p mod 2) + 3 of row 2(p div 2) in
  // macro A and of the row below in macro B
  logic [63:0][9:0] prediction;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        if (capture_a[p]) begin
          prediction[16*(p/2) + 4*(p%2) + k] <= capture_a_winner
            ? prediction[16*(p/2) + 4*(p%2) + k] - resid_a_data[16*k +: 10]
            : resid_a_data[16*k +: 10];
        end
        if (capture_b[p]) begin
          prediction[16*(p/2) + 8 + 4*(p%2) + k] <= capture_b_winner
            ? prediction[16*(p/2) + 8 + 4*(p%2) + k] - resid_b_data[16*k +: 10]
            : resid_b_data[16*k +: 10];
        end
      end
    end
  end

  // Prediction of one column, ready for the final rank
  logic [7:0][9:0] luma_pred;
  logic [2:0]      pred_column;

  assign pred_column = pred_offset;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      luma_pred[i] <= prediction[8*i + int'(pred_column)];
    end
  end

  // ---------------------------------------------------------------------------
  // Luma inverse DCT 8x8
  // ---------------------------------------------------------------------------

  // The transpose buffer takes the row results, then the reconstructed
  // pixels column by column, and holds them to the end of the window.
  logic [63:0][15:0] luma_transpose;

  // Rows from the dequantized levels, then columns from the buffer
  logic             luma_rows;
  logic [2:0]       luma_column;
  logic [7:0][17:0] luma_input;

  always_ff @(posedge clk) begin
    luma_rows   <= row_issue_offset < 7'd8;
    luma_column <= column_issue_offset;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (luma_rows) begin
        luma_input[i] = dequantized[i];
      end
      else begin
        luma_input[i] = 18'(narrow_t'(luma_transpose[8*i + int'(luma_column)]));
      end
    end
  end

  logic [7:0][19:0] luma_output;

  thebe_rec_idct8 u_idct8 (
    .clk      (clk),
    .column   (!luma_rows),
    .x        (luma_input),
    .y        (luma_output)
  );

  wide_t [7:0] luma_result;

  always_ff @(posedge clk) begin
    luma_result <= luma_output;
  end

  // Final rank, row scaling or reconstruction, into the buffer
  logic [7:0] row_final;
  logic [7:0] column_final;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      row_final[j]    <= row_final_offset == 7'(j);
      column_final[j] <= column_final_offset == 7'(j);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        if (row_final[j]) begin
          luma_transpose[8*j + i] <= scale_row(luma_result[i]);
        end
        if (column_final[j]) begin
          luma_transpose[8*i + j] <= {6'b0, reconstruct(luma_result[i], luma_pred[i])};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Luma edges
  // ---------------------------------------------------------------------------

  // The 2x2 sums take two cycles, the sums of horizontal pairs first
  logic              pairs_load;
  logic              edge_load;
  logic [31:0][10:0] luma_pairs;

  always_ff @(posedge clk) begin
    pairs_load <= cycle == 7'(PAIRS_LOAD - 1);
    edge_load  <= cycle == 7'(LUMA_EDGE_LOAD - 1);
  end

  always_ff @(posedge clk) begin
    if (pairs_load) begin
      for (int i = 0; i < 8; i++) begin
        for (int v = 0; v < 4; v++) begin
          luma_pairs[4*i + v] <= 11'(luma_transpose[8*i + 2*v][9:0]) + 11'(luma_transpose[8*i + 2*v + 1][9:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edge_load) begin
      for (int i = 0; i < 8; i++) begin
        luma_bottom[i] <= luma_transpose[56 + i][9:0];
        luma_right[i] <= luma_transpose[8*i + 7][9:0];
      end
      for (int u = 0; u < 4; u++) begin
        for (int v = 0; v < 4; v++) begin
          luma_sums[4*u + v] <= 12'(luma_pairs[8*u + v]) + 12'(luma_pairs[8*u + 4 + v]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Luma result carried through stages C and O
  // ---------------------------------------------------------------------------

  // The winner's levels, D, R and J are copied from the best set on the edge
  // on which the next job's mode 0 replaces it, and on to the set of stage O
  // a window later, before the carried set is loaded again. The pixels wait
  // for the window end, because the transpose buffer holds them until then.
  logic [2:0]        carried_mode;
  logic [31:0]       carried_dist;
  logic [15:0]       carried_rate;
  logic [31:0]       carried_cost;
  logic [63:0][15:0] carried_levels;
  logic [63:0][9:0]  carried_recon;
  logic              luma_carry;
  logic              stage_o_carry;
  logic              recon_carry;

  // Decoded a cycle ahead, because they enable the clocks of whole sets
  always_ff @(posedge clk) begin
    luma_carry    <= cycle == 7'(R_LUMA_CARRY - 1);
    stage_o_carry <= cycle == 7'(C_LUMA_CARRY - 1);
    recon_carry   <= cycle == 7'(CARRY - 1);
  end

  always_ff @(posedge clk) begin
    if (luma_carry) begin
      carried_mode <= best_mode;
      carried_dist <= best_dist;
      carried_rate <= best_rate;
      carried_cost <= best_cost;
      carried_levels <= best_levels;
    end
    if (stage_o_carry) begin
      o_luma_mode <= carried_mode;
      o_luma_dist <= carried_dist;
      o_luma_rate <= carried_rate;
      o_luma_cost <= carried_cost;
      o_luma_levels <= carried_levels;
    end
  end

  always_ff @(posedge clk) begin
    if (recon_carry) begin
      for (int i = 0; i < 64; i++) begin
        carried_recon[i] <= luma_transpose[i][9:0];
      end
      o_luma_recon <= carried_recon;
    end
  end

  // ---------------------------------------------------------------------------
  // Chroma inverse DCT 4x4
  // ---------------------------------------------------------------------------

  logic [15:0][15:0] cb_transpose;
  logic [15:0][15:0] cr_transpose;

  // The first engine takes even rows or columns and the second the odd ones.
  // Rows 2 and 3 of a plane reach the buffer in the cycle in which its first
  // column pair issues, so that pair takes them from the result registers.
  logic             chroma_columns;
  logic             chroma_plane;
  logic [1:0]       chroma_pair;
  logic             chroma_forward;
  wide_t [3:0]      first_result;
  wide_t [3:0]      second_result;
  logic [3:0][17:0] first_input;
  logic [3:0][17:0] second_input;

  always_ff @(posedge clk) begin
    chroma_columns <= chroma_issue_offset[2];
    chroma_plane   <= chroma_issue_offset[1];
    chroma_pair    <= {chroma_issue_offset[0], 1'b0};
    chroma_forward <= chroma_issue_offset[2] && !chroma_issue_offset[0];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (chroma_columns) begin
        if (chroma_plane) begin
          first_input[i] = 18'(narrow_t'(cr_transpose[4*i + int'(chroma_pair)]));
          second_input[i] = 18'(narrow_t'(cr_transpose[4*i + int'(chroma_pair) + 1]));
        end
        else begin
          first_input[i] = 18'(narrow_t'(cb_transpose[4*i + int'(chroma_pair)]));
          second_input[i] = 18'(narrow_t'(cb_transpose[4*i + int'(chroma_pair) + 1]));
        end
      end
      else begin
        first_input[i] = dequantized[i];
        second_input[i] = dequantized[4 + i];
      end
    end
    if (chroma_forward) begin
      first_input[2] = 18'(saturate(first_result[0]));
      first_input[3] = 18'(saturate(second_result[0]));
      second_input[2] = 18'(saturate(first_result[1]));
      second_input[3] = 18'(saturate(second_result[1]));
    end
  end

  logic [3:0][19:0] first_output;
  logic [3:0][19:0] second_output;

  thebe_rec_idct4 u_idct4_first (
    .clk (clk),
    .x   (first_input),
    .y   (first_output)
  );

  thebe_rec_idct4 u_idct4_second (
    .clk (clk),
    .x   (second_input),
    .y   (second_output)
  );

  // Results of rows and columns, unclipped
  always_ff @(posedge clk) begin
    first_result <= first_output;
    second_result <= second_output;
  end

  // Row results clipped into the buffers, then the final rank of the
  // columns, reconstruction into the buffers. Each enable covers one pair of
  // rows or columns of one plane.
  logic [1:0] cb_rows;
  logic [1:0] cr_rows;
  logic [1:0] cb_final;
  logic [1:0] cr_final;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      cb_rows[pair]  <= chroma_rows_offset == 7'(pair);
      cr_rows[pair]  <= chroma_rows_offset == 7'(2 + pair);
      cb_final[pair] <= chroma_final_offset == 7'(pair);
      cr_final[pair] <= chroma_final_offset == 7'(2 + pair);
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int i = 0; i < 4; i++) begin
        if (cb_rows[pair]) begin
          cb_transpose[8*pair + i] <= saturate(first_result[i]);
          cb_transpose[8*pair + 4 + i] <= saturate(second_result[i]);
        end
        if (cr_rows[pair]) begin
          cr_transpose[8*pair + i] <= saturate(first_result[i]);
          cr_transpose[8*pair + 4 + i] <= saturate(second_result[i]);
        end
        if (cb_final[pair]) begin
          cb_transpose[4*i + 2*pair] <= {6'b0, reconstruct(first_result[i], cb_pred[4*i + 2*pair])};
          cb_transpose[4*i + 2*pair + 1] <= {6'b0, reconstruct(second_result[i], cb_pred[4*i + 2*pair + 1])};
        end
        if (cr_final[pair]) begin
          cr_transpose[4*i + 2*pair] <= {6'b0, reconstruct(first_result[i], cr_pred[4*i + 2*pair])};
          cr_transpose[4*i + 2*pair + 1] <= {6'b0, reconstruct(second_result[i], cr_pred[4*i + 2*pair + 1])};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chroma reconstruction and edges
  // ---------------------------------------------------------------------------

  logic chroma_load;

  always_ff @(posedge clk) begin
    chroma_load <= cycle == 7'(CHROMA_LOAD - 1);
  end

  always_ff @(posedge clk) begin
    if (chroma_load) begin
      for (int i = 0; i < 16; i++) begin
        o_cb_recon[i] <= cb_transpose[i][9:0];
        o_cr_recon[i] <= cr_transpose[i][9:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cb_bottom[i] = o_cb_recon[12 + i];
      cr_bottom[i] = o_cr_recon[12 + i];
      cb_right[i] = o_cb_recon[4*i + 3];
      cr_right[i] = o_cr_recon[4*i + 3];
    end
  end

endmodule
