// ----------------------------------------------------------------------------
// thebe_edge_line.sv  Line-buffer reads, merges and writes
// ----------------------------------------------------------------------------

module thebe_edge_line
  import thebe_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [6:0]       cycle,
  input  logic             admit,
  input  logic [4:0]       stage_valid,
  input  logic [8:0]       waiting_luma_word,
  input  logic [4:0][8:0]  luma_word,
  input  logic [4:0][2:0]  luma_lane,
  input  logic [4:0][7:0]  chroma_word,
  input  logic [4:0][2:0]  chroma_lane,

  input  logic [7:0][9:0]  luma_bottom,
  input  logic [3:0][9:0]  cb_bottom,
  input  logic [3:0][9:0]  cr_bottom,

  output logic             y0_request,
  output logic             y1_request,
  output logic             luma_write,
  output logic [7:0]       y0_address,
  output logic [7:0]       y1_address,
  output logic [63:0]      y0_write_data,
  output logic [63:0]      y1_write_data,
  input  logic [63:0]      y0_read_data,
  input  logic [63:0]      y1_read_data,

  output logic             chroma_request,
  output logic             chroma_write,
  output logic [7:0]       chroma_address,
  output logic [63:0]      cb_write_data,
  output logic [63:0]      cr_write_data,
  input  logic [63:0]      cb_read_data,
  input  logic [63:0]      cr_read_data,

  output logic [7:0][9:0]  line_luma,
  output logic [9:0]       line_luma_end,
  output logic [3:0][9:0]  line_cb,
  output logic [3:0][9:0]  line_cr
);

  localparam int P = 0;
  localparam int R = 2;
  localparam int C = 3;
  localparam int O = 4;

  // Macro controls are registered, so each access is set up one cycle ahead
  localparam logic [6:0] P_FIRST_SETUP  = 7'((P_LINE_READ + WINDOW - 1) % WINDOW);
  localparam logic [6:0] P_THIRD_SETUP  = 7'(P_LINE_READ);
  localparam logic [6:0] P_FIRST_TAKE   = 7'(P_LINE_READ + 1);
  localparam logic [6:0] P_THIRD_TAKE   = 7'(P_LINE_READ + 2);
  localparam logic [6:0] P_LANE_SELECT  = 7'(P_LINE_READ + 3);
  localparam logic [6:0] R_FIRST_SETUP  = 7'(R_LINE_READ - 1);
  localparam logic [6:0] R_THIRD_SETUP  = 7'(R_LINE_READ);
  localparam logic [6:0] R_FIRST_TAKE   = 7'(R_LINE_READ + 1);
  localparam logic [6:0] R_THIRD_TAKE   = 7'(R_LINE_READ + 2);
  localparam logic [6:0] R_MERGE        = 7'(R_LINE_WRITE - 1);
  localparam logic [6:0] R_THIRD_WRITE  = 7'(R_LINE_WRITE);

  localparam logic [6:0] C_FIRST_SETUP  = 7'((C_LINE_READ + WINDOW - 1) % WINDOW);
  localparam logic [6:0] C_SECOND_SETUP = 7'(C_LINE_READ);
  localparam logic [6:0] C_FIRST_TAKE   = 7'(C_LINE_READ + 1);
  localparam logic [6:0] C_SECOND_TAKE  = 7'(C_LINE_READ + 2);
  localparam logic [6:0] C_LANE_SELECT  = 7'(C_LINE_READ + 3);
  localparam logic [6:0] O_FIRST_SETUP  = 7'(O_LINE_READ - 1);
  localparam logic [6:0] O_SECOND_SETUP = 7'(O_LINE_READ);
  localparam logic [6:0] O_FIRST_TAKE   = 7'(O_LINE_READ + 1);
  localparam logic [6:0] O_SECOND_TAKE  = 7'(O_LINE_READ + 2);
  localparam logic [6:0] O_MERGE        = 7'(O_LINE_WRITE - 1);
  localparam logic [6:0] O_SECOND_WRITE = 7'(O_LINE_WRITE);

  // Luma captures from here on belong to stage R
  localparam logic [6:0] LUMA_R_FROM    = 7'd48;

  // ==========================================================================
  // Luma access set-up
  // ==========================================================================

  // A luma block covers lanes 8x mod 5 to that plus 7 of words w, w + 1 and
  // w + 2. Words w and w + 1 lie in different macros and are read together.
  // Word w + 2 is only touched when the start lane is 3 or more.
  logic       luma_first;
  logic       luma_third;
  logic       luma_store;
  logic [8:0] luma_access_word;
  logic       luma_access_even;

  always_comb begin
    luma_first       = 1'b0;
    luma_third       = 1'b0;
    luma_store       = 1'b0;
    luma_access_word = luma_word[R];
    case (cycle)
      P_FIRST_SETUP: begin
        luma_first       = admit;
        luma_access_word = waiting_luma_word;
      end
      P_THIRD_SETUP: begin
        luma_third       = stage_valid[P] & (luma_lane[P] >= 3'd3);
        luma_access_word = luma_word[P];
      end
      R_FIRST_SETUP: begin
        luma_first = stage_valid[R];
      end
      R_THIRD_SETUP: begin
        luma_third = stage_valid[R] & (luma_lane[R] >= 3'd3);
      end
      R_MERGE: begin
        luma_first = stage_valid[R];
        luma_store = 1'b1;
      end
      R_THIRD_WRITE: begin
        luma_third = stage_valid[R] & (luma_lane[R] >= 3'd3);
        luma_store = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign luma_access_even = ~luma_access_word[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      y0_request <= 1'b0;
      y1_request <= 1'b0;
    end else begin
      y0_request <= luma_first | (luma_third & luma_access_even);
      y1_request <= luma_first | (luma_third & ~luma_access_even);
    end
  end

  always_ff @(posedge clk) begin
    luma_write <= luma_store;
    if (luma_third) begin
      y0_address <= luma_access_word[8:1] + 8'd1;
      y1_address <= luma_access_word[8:1] + 8'd1;
    end else begin
      y0_address <= 8'((luma_access_word + 9'd1) >> 1);
      y1_address <= luma_access_word[8:1];
    end
  end

  // ==========================================================================
  // Luma words
  // ==========================================================================

  // Lane 5k + j holds lane j of word w + k
  logic [14:0][9:0] luma_lanes;
  logic [14:0][9:0] luma_merged;
  logic [14:0][9:0] luma_live;
  logic [4:0][9:0]  y0_lanes;
  logic [4:0][9:0]  y1_lanes;
  logic             luma_even;
  logic             even_p;
  logic [2:0]       start_p;
  logic             even_r;
  logic [2:0]       start_r;

  assign y0_lanes   = y0_read_data[49:0];
  assign y1_lanes   = y1_read_data[49:0];
  assign even_p     = ~luma_word[P][0];
  assign start_p    = luma_lane[P];
  assign even_r     = ~luma_word[R][0];
  assign start_r    = luma_lane[R];
  assign luma_even  = (cycle >= LUMA_R_FROM) ? even_r : even_p;

  always_comb begin
    for (int lane = 0; lane < 15; lane++) begin
      if (lane >= 32'(start_r) && lane < 32'(start_r) + 8) begin
        luma_merged[lane] = luma_bottom[lane - 32'(start_r)];
      end else begin
        luma_merged[lane] = luma_lanes[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (cycle)
      P_FIRST_TAKE, R_FIRST_TAKE: begin
        luma_lanes[4:0] <= luma_even ? y0_lanes : y1_lanes;
        luma_lanes[9:5] <= luma_even ? y1_lanes : y0_lanes;
      end
      P_THIRD_TAKE, R_THIRD_TAKE: begin
        luma_lanes[14:10] <= luma_even ? y0_lanes : y1_lanes;
      end
      // The block's eight pixels move to lanes 0 to 7 long before the
      // neighbours are loaded. Stage R reads all three words again.
      P_LANE_SELECT: begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          luma_lanes[pixel] <= luma_lanes[32'(start_p) + pixel];
        end
      end
      R_MERGE: begin
        luma_lanes <= luma_merged;
      end
      // Word w + 2 moves to the first place, so the second write takes the
      // same register as the first write to that macro.
      R_THIRD_WRITE: begin
        luma_lanes[4:0] <= luma_lanes[14:10];
      end
      default: begin
      end
    endcase
  end

  assign y0_write_data = {14'd0, even_r ? luma_lanes[4:0] : luma_lanes[9:5]};
  assign y1_write_data = {14'd0, even_r ? luma_lanes[9:5] : luma_lanes[4:0]};

  // Pixels 8x to 8x + 7, valid from P 4 to R 61
  assign line_luma = luma_lanes[7:0];

  // Pixel 8x + 7 in P 2, where word w + 2 is still on the macro output
  assign luma_live[9:0]   = luma_lanes[9:0];
  assign luma_live[14:10] = even_p ? y0_lanes : y1_lanes;
  assign line_luma_end    = luma_live[32'(start_p) + 7];

  // ==========================================================================
  // Chroma access set-up
  // ==========================================================================

  // A chroma block covers lanes 4x mod 5 to that plus 3 of words w and
  // w + 1. Cb and Cr share the address and are accessed together.
  logic       chroma_access;
  logic       chroma_store;
  logic [7:0] chroma_access_word;

  always_comb begin
    chroma_access      = 1'b0;
    chroma_store       = 1'b0;
    chroma_access_word = chroma_word[O];
    case (cycle)
      C_FIRST_SETUP: begin
        chroma_access      = stage_valid[R];
        chroma_access_word = chroma_word[R];
      end
      C_SECOND_SETUP: begin
        chroma_access      = stage_valid[C] & (chroma_lane[C] >= 3'd2);
        chroma_access_word = chroma_word[C] + 8'd1;
      end
      O_FIRST_SETUP: begin
        chroma_access = stage_valid[O];
      end
      O_SECOND_SETUP: begin
        chroma_access      = stage_valid[O] & (chroma_lane[O] >= 3'd2);
        chroma_access_word = chroma_word[O] + 8'd1;
      end
      O_MERGE: begin
        chroma_access = stage_valid[O];
        chroma_store  = 1'b1;
      end
      O_SECOND_WRITE: begin
        chroma_access      = stage_valid[O] & (chroma_lane[O] >= 3'd2);
        chroma_access_word = chroma_word[O] + 8'd1;
        chroma_store       = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_request <= 1'b0;
    end else begin
      chroma_request <= chroma_access;
    end
  end

  always_ff @(posedge clk) begin
    chroma_write   <= chroma_store;
    chroma_address <= chroma_access_word;
  end

  // ==========================================================================
  // Chroma words
  // ==========================================================================

  logic [9:0][9:0] cb_lanes;
  logic [9:0][9:0] cr_lanes;
  logic [9:0][9:0] cb_merged;
  logic [9:0][9:0] cr_merged;
  logic [2:0]      start_c;
  logic [2:0]      start_o;

  assign start_c = chroma_lane[C];
  assign start_o = chroma_lane[O];

  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      if (lane >= 32'(start_o) && lane < 32'(start_o) + 4) begin
        cb_merged[lane] = cb_bottom[lane - 32'(start_o)];
        cr_merged[lane] = cr_bottom[lane - 32'(start_o)];
      end else begin
        cb_merged[lane] = cb_lanes[lane];
        cr_merged[lane] = cr_lanes[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (cycle)
      C_FIRST_TAKE, O_FIRST_TAKE: begin
        cb_lanes[4:0] <= cb_read_data[49:0];
        cr_lanes[4:0] <= cr_read_data[49:0];
      end
      C_SECOND_TAKE, O_SECOND_TAKE: begin
        cb_lanes[9:5] <= cb_read_data[49:0];
        cr_lanes[9:5] <= cr_read_data[49:0];
      end
      // The block's four pixels move to lanes 0 to 3, a cycle before the DC
      // sums read them. Stage O reads both words again before its merge.
      C_LANE_SELECT: begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          cb_lanes[pixel] <= cb_lanes[32'(start_c) + pixel];
          cr_lanes[pixel] <= cr_lanes[32'(start_c) + pixel];
        end
      end
      O_MERGE: begin
        cb_lanes <= cb_merged;
        cr_lanes <= cr_merged;
      end
      O_SECOND_WRITE: begin
        cb_lanes[4:0] <= cb_lanes[9:5];
        cr_lanes[4:0] <= cr_lanes[9:5];
      end
      default: begin
      end
    endcase
  end

  assign cb_write_data = {14'd0, cb_lanes[4:0]};
  assign cr_write_data = {14'd0, cr_lanes[4:0]};

  // Pixels 4x to 4x + 3, valid from C 4 to O 45
  assign line_cb = cb_lanes[3:0];
  assign line_cr = cr_lanes[3:0];

endmodule
