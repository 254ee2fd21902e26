// ----------------------------------------------------------------------------
// thebe_edge_cfl.sv  Subsampled luma store, CfL AC and chroma DC
// ----------------------------------------------------------------------------

module thebe_edge_cfl
  import thebe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [6:0]        cycle,
  input  logic [4:0]        stage_valid,
  input  logic [4:0][8:0]   block_x,
  input  logic [4:0][9:0]   block_y,
  input  logic              above_available,
  input  logic              left_available,

  input  logic [15:0][11:0] luma_sums,
  input  logic [3:0][9:0]   line_cb,
  input  logic [3:0][9:0]   line_cr,
  input  logic [11:0]       left_cb_sum,
  input  logic [11:0]       left_cr_sum,

  output logic              sub_request,
  output logic              sub_write,
  output logic [5:0]        sub_address,
  output logic [255:0]      sub_write_data,
  input  logic [255:0]      sub_read_data,

  output logic [15:0][14:0] cfl_ac,
  output logic [9:0]        dc_cb,
  output logic [9:0]        dc_cr
);

  localparam int R = 2;

  localparam logic [6:0] READ_SETUP   = 7'((C_SUB_READ + WINDOW - 1) % WINDOW);
  localparam logic [6:0] WRITE_SETUP  = 7'(R_SUB_WRITE - 1);
  localparam logic [6:0] SUB_TAKE     = 7'(C_SUB_READ + 1);
  localparam logic [6:0] GROUP_SUM    = 7'(C_SUB_READ + 2);
  localparam logic [6:0] HALF_SUM     = 7'(C_SUB_READ + 3);
  localparam logic [6:0] AVERAGE      = 7'(C_SUB_READ + 4);
  localparam logic [6:0] ABOVE_SUM    = 7'(C_LINE_READ + 4);
  localparam logic [6:0] LEFT_READ    = 7'd4;
  localparam logic [6:0] OUTPUT_LOAD  = 7'(C_AC_READY - 1);

  // ==========================================================================
  // Subsampled-luma macro
  // ==========================================================================

  // The job in stage R writes its word at R 66 and reads it back at C 0, set
  // up in the last cycle of the window while it is still in R.
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_request <= 1'b0;
    end else begin
      sub_request <= stage_valid[R] & ((cycle == READ_SETUP) | (cycle == WRITE_SETUP));
    end
  end

  always_ff @(posedge clk) begin
    sub_write   <= cycle == WRITE_SETUP;
    sub_address <= {block_y[R][2:0], block_x[R][2:0]};
  end

  always_comb begin
    for (int sum = 0; sum < 16; sum++) begin
      sub_write_data[16 * sum +: 16] = {4'd0, luma_sums[sum]};
    end
  end

  // ==========================================================================
  // CfL AC
  // ==========================================================================

  logic [15:0][11:0] sums;
  logic [3:0][14:0]  group_sum;
  logic [12:0]       average;

  // The read data is registered before any arithmetic, because the macro's
  // clock-to-output leaves too little of the cycle behind it
  always_ff @(posedge clk) begin
    if (cycle == SUB_TAKE) begin
      for (int sum = 0; sum < 16; sum++) begin
        sums[sum] <= sub_read_data[16 * sum +: 12];
      end
    end
  end

  // Sums of four, then of eight in place. Round2 of the sum of 2 S by 4 bits
  // equals (sum of S + 4) >> 3.
  always_ff @(posedge clk) begin
    if (cycle == GROUP_SUM) begin
      for (int group = 0; group < 4; group++) begin
        group_sum[group] <= 15'(sums[4 * group]) + 15'(sums[4 * group + 1])
                          + 15'(sums[4 * group + 2]) + 15'(sums[4 * group + 3]);
      end
    end
    if (cycle == HALF_SUM) begin
      group_sum[0] <= group_sum[0] + group_sum[1];
      group_sum[1] <= group_sum[2] + group_sum[3];
    end
    if (cycle == AVERAGE) begin
      average <= 13'((16'(group_sum[0]) + 16'(group_sum[1]) + 16'd4) >> 3);
    end
  end

  // The sums hold until C 1 of the next window
  always_ff @(posedge clk) begin
    if (cycle == OUTPUT_LOAD) begin
      for (int sum = 0; sum < 16; sum++) begin
        cfl_ac[sum] <= {2'b00, sums[sum], 1'b0} - {2'b00, average};
      end
    end
  end

  // ==========================================================================
  // Chroma DC
  // ==========================================================================

  logic [11:0] above_cb;
  logic [11:0] above_cr;
  logic [11:0] left_cb;
  logic [11:0] left_cr;

  always_ff @(posedge clk) begin
    if (cycle == ABOVE_SUM) begin
      above_cb <= 12'(line_cb[0]) + 12'(line_cb[1]) + 12'(line_cb[2]) + 12'(line_cb[3]);
      above_cr <= 12'(line_cr[0]) + 12'(line_cr[1]) + 12'(line_cr[2]) + 12'(line_cr[3]);
    end
    if (cycle == LEFT_READ) begin
      left_cb <= left_cb_sum;
      left_cr <= left_cr_sum;
    end
  end

  function automatic logic [9:0] dc_value(input logic        have_above,
                                          input logic        have_left,
                                          input logic [11:0] above_sum,
                                          input logic [11:0] left_sum);
    logic [12:0] both;
    logic [11:0] above_only;
    logic [11:0] left_only;
    both       = 13'(above_sum) + 13'(left_sum) + 13'd4;
    above_only = above_sum + 12'd2;
    left_only  = left_sum + 12'd2;
    case ({have_above, have_left})
      2'b11:   return both[12:3];
      2'b10:   return above_only[11:2];
      2'b01:   return left_only[11:2];
      default: return 10'd512;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (cycle == OUTPUT_LOAD) begin
      dc_cb <= dc_value(above_available, left_available, above_cb, left_cb);
      dc_cr <= dc_value(above_available, left_available, above_cr, left_cr);
    end
  end

endmodule
