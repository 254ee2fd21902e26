// ----------------------------------------------------------------------------
// thebe_edge_scoreboard.sv  Stage valid bits, job positions and admission
// ----------------------------------------------------------------------------

module thebe_edge_scoreboard
  import thebe_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [6:0]      cycle,
  input  logic            job_waiting,
  input  job_header_t     waiting_header,

  output logic            admit,
  output logic [4:0]      stage_valid,
  output logic [4:0][8:0] block_x,
  output logic [4:0][9:0] block_y,
  output logic [4:0][8:0] luma_word,
  output logic [4:0][2:0] luma_lane,
  output logic [4:0][7:0] chroma_word,
  output logic [4:0][2:0] chroma_lane,
  output logic [8:0]      waiting_luma_word
);

  localparam int P = 0;
  localparam int T = 1;
  localparam int C = 3;

  localparam logic [6:0] DECIDE_CYCLE = 7'(WINDOW - 2);
  localparam logic [6:0] LAST_CYCLE   = 7'(WINDOW - 1);

  logic [8:0] waiting_x;
  logic [9:0] waiting_y;

  assign waiting_x = waiting_header.block_x;
  assign waiting_y = waiting_header.block_y;

  // ==========================================================================
  // Line-buffer words of the waiting job
  // ==========================================================================

  // Pixel 8x is in word (8x) div 5. With x = 5 quotient + remainder the word
  // is 8 quotient plus a carry below 8 that the remainder selects, and the
  // same holds for 4x. The quotient and remainder are formed side by side.
  logic [16:0] scaled_x;
  logic [5:0]  quotient;
  logic [4:0]  nibble_sum;
  logic [2:0]  remainder;
  logic [2:0]  luma_carry;
  logic [2:0]  luma_start;
  logic [1:0]  chroma_carry;
  logic [2:0]  chroma_start;
  logic [2:0]  waiting_luma_lane;
  logic [7:0]  waiting_chroma_word;
  logic [2:0]  waiting_chroma_lane;

  // x div 5 as (205 x) >> 10, exact for x below 1024
  assign scaled_x = waiting_x * 17'd205;
  assign quotient = scaled_x[15:10];

  // 16 is 1 modulo 5, so x and the sum of its nibbles have one remainder
  assign nibble_sum = 5'(waiting_x[8]) + 5'(waiting_x[7:4]) + 5'(waiting_x[3:0]);
  assign remainder  = 3'(nibble_sum % 5'd5);

  always_comb begin
    case (remainder)
      3'd1:    begin luma_carry = 3'd1; luma_start = 3'd3; chroma_carry = 2'd0; chroma_start = 3'd4; end
      3'd2:    begin luma_carry = 3'd3; luma_start = 3'd1; chroma_carry = 2'd1; chroma_start = 3'd3; end
      3'd3:    begin luma_carry = 3'd4; luma_start = 3'd4; chroma_carry = 2'd2; chroma_start = 3'd2; end
      3'd4:    begin luma_carry = 3'd6; luma_start = 3'd2; chroma_carry = 2'd3; chroma_start = 3'd1; end
      default: begin luma_carry = 3'd0; luma_start = 3'd0; chroma_carry = 2'd0; chroma_start = 3'd0; end
    endcase
  end

  // The header is complete long before the window end, so a registered copy
  // one cycle behind it is current at admission.
  always_ff @(posedge clk) begin
    waiting_luma_word   <= {quotient, luma_carry};
    waiting_luma_lane   <= luma_start;
    waiting_chroma_word <= {quotient, chroma_carry};
    waiting_chroma_lane <= chroma_start;
  end

  // ==========================================================================
  // Admission rule
  // ==========================================================================

  logic [1:0] column_same;
  logic [1:0] column_left;
  logic [1:0] row_same;
  logic [1:0] row_above;
  logic [1:0] neighbour_busy;
  logic [3:0] entry_busy;
  logic       blocked;

  // Left, above or above-left neighbour in stage P or T
  always_comb begin
    for (int stage = P; stage <= T; stage++) begin
      column_same[stage]    = block_x[stage] == waiting_x;
      column_left[stage]    = 10'(block_x[stage]) + 10'd1 == 10'(waiting_x);
      row_same[stage]       = block_y[stage] == waiting_y;
      row_above[stage]      = 11'(block_y[stage]) + 11'd1 == 11'(waiting_y);
      neighbour_busy[stage] = stage_valid[stage]
                            & ((column_left[stage] & row_same[stage])
                             | (column_same[stage] & row_above[stage])
                             | (column_left[stage] & row_above[stage]));
    end
  end

  // Same left-column entry, other superblock row, in stage P to C
  always_comb begin
    for (int stage = P; stage <= C; stage++) begin
      entry_busy[stage] = stage_valid[stage]
                        & (block_y[stage][2:0] == waiting_y[2:0])
                        & (block_y[stage][9:3] != waiting_y[9:3]);
    end
  end

  assign blocked = (|neighbour_busy) | (|entry_busy);

  // Decided one cycle ahead so that admit is a register in cycle 95
  always_ff @(posedge clk) begin
    if (rst) begin
      admit <= 1'b0;
    end else begin
      admit <= (cycle == DECIDE_CYCLE) & job_waiting & ~blocked;
    end
  end

  // ==========================================================================
  // Stage shift
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (cycle == LAST_CYCLE) begin
      stage_valid <= {stage_valid[3:0], admit};
    end
  end

  always_ff @(posedge clk) begin
    if (cycle == LAST_CYCLE) begin
      block_x     <= {block_x[3:0], waiting_x};
      block_y     <= {block_y[3:0], waiting_y};
      luma_word   <= {luma_word[3:0], waiting_luma_word};
      luma_lane   <= {luma_lane[3:0], waiting_luma_lane};
      chroma_word <= {chroma_word[3:0], waiting_chroma_word};
      chroma_lane <= {chroma_lane[3:0], waiting_chroma_lane};
    end
  end

endmodule
