// ----------------------------------------------------------------------------
// thebe_edge.sv  Edge unit, neighbours, left-column store and scoreboard
// ----------------------------------------------------------------------------

module thebe_edge
  import thebe_pkg::*;
(
  input  logic              clk,
  input  logic              clk_free,
  input  logic              test_mode,
  input  logic              rst,
  input  logic              stall,
  input  logic [6:0]        cycle,

  input  logic              job_waiting,
  input  job_header_t       waiting_header,
  input  job_header_t       header_p,
  input  job_header_t       header_r,
  input  job_header_t       header_c,
  input  job_header_t       header_o,
  output logic              admit,
  output logic [4:0]        stage_valid,

  output logic [8:0][9:0]   above,
  output logic [7:0][9:0]   left,

  input  logic [7:0][9:0]   luma_bottom,
  input  logic [7:0][9:0]   luma_right,
  input  logic [15:0][11:0] luma_sums,
  input  logic [3:0][9:0]   cb_bottom,
  input  logic [3:0][9:0]   cr_bottom,
  input  logic [3:0][9:0]   cb_right,
  input  logic [3:0][9:0]   cr_right,

  output logic [15:0][14:0] cfl_ac,
  output logic [9:0]        dc_cb,
  output logic [9:0]        dc_cr
);

  localparam int P = 0;
  localparam int R = 2;
  localparam int C = 3;
  localparam int O = 4;

  localparam logic [6:0] P_STORE_READ    = 7'd2;
  localparam logic [6:0] P_OUTPUT_LOAD   = 7'(P_NB_READY - 1);
  localparam logic [6:0] R_STORE_WRITE   = 7'(R_SUB_WRITE);
  localparam logic [6:0] O_STORE_WRITE   = 7'd50;
  localparam logic [6:0] O_RIGHT_PAIRS   = 7'(O_STORE_WRITE - 1);

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [4:0][8:0] block_x;
  logic [4:0][9:0] block_y;
  logic [4:0][8:0] luma_word;
  logic [4:0][2:0] luma_lane;
  logic [4:0][7:0] chroma_word;
  logic [4:0][2:0] chroma_lane;
  logic [8:0]      waiting_luma_word;

  thebe_edge_scoreboard u_scoreboard (
    .clk               (clk),
    .rst               (rst),
    .cycle             (cycle),
    .job_waiting       (job_waiting),
    .waiting_header    (waiting_header),
    .admit             (admit),
    .stage_valid       (stage_valid),
    .block_x           (block_x),
    .block_y           (block_y),
    .luma_word         (luma_word),
    .luma_lane         (luma_lane),
    .chroma_word       (chroma_word),
    .chroma_lane       (chroma_lane),
    .waiting_luma_word (waiting_luma_word)
  );

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  logic            y0_request;
  logic            y1_request;
  logic            luma_write;
  logic [7:0]      y0_address;
  logic [7:0]      y1_address;
  logic [63:0]     y0_write_data;
  logic [63:0]     y1_write_data;
  logic [63:0]     y0_read_data;
  logic [63:0]     y1_read_data;
  logic            chroma_request;
  logic            chroma_write;
  logic [7:0]      chroma_address;
  logic [63:0]     cb_write_data;
  logic [63:0]     cr_write_data;
  logic [63:0]     cb_read_data;
  logic [63:0]     cr_read_data;
  logic [7:0][9:0] line_luma;
  logic [9:0]      line_luma_end;
  logic [3:0][9:0] line_cb;
  logic [3:0][9:0] line_cr;

  thebe_edge_line u_line (
    .clk               (clk),
    .rst               (rst),
    .cycle             (cycle),
    .admit             (admit),
    .stage_valid       (stage_valid),
    .waiting_luma_word (waiting_luma_word),
    .luma_word         (luma_word),
    .luma_lane         (luma_lane),
    .chroma_word       (chroma_word),
    .chroma_lane       (chroma_lane),
    .luma_bottom       (luma_bottom),
    .cb_bottom         (cb_bottom),
    .cr_bottom         (cr_bottom),
    .y0_request        (y0_request),
    .y1_request        (y1_request),
    .luma_write        (luma_write),
    .y0_address        (y0_address),
    .y1_address        (y1_address),
    .y0_write_data     (y0_write_data),
    .y1_write_data     (y1_write_data),
    .y0_read_data      (y0_read_data),
    .y1_read_data      (y1_read_data),
    .chroma_request    (chroma_request),
    .chroma_write      (chroma_write),
    .chroma_address    (chroma_address),
    .cb_write_data     (cb_write_data),
    .cr_write_data     (cr_write_data),
    .cb_read_data      (cb_read_data),
    .cr_read_data      (cr_read_data),
    .line_luma         (line_luma),
    .line_luma_end     (line_luma_end),
    .line_cb           (line_cb),
    .line_cr           (line_cr)
  );

  thebe_line_ram u_line_y0 (
    .clk        (clk_free),
    .test_mode  (test_mode),
    .stall      (stall),
    .request    (y0_request),
    .write      (luma_write),
    .address    (y0_address),
    .write_data (y0_write_data),
    .read_data  (y0_read_data)
  );

  thebe_line_ram u_line_y1 (
    .clk        (clk_free),
    .test_mode  (test_mode),
    .stall      (stall),
    .request    (y1_request),
    .write      (luma_write),
    .address    (y1_address),
    .write_data (y1_write_data),
    .read_data  (y1_read_data)
  );

  thebe_line_ram u_line_cb (
    .clk        (clk_free),
    .test_mode  (test_mode),
    .stall      (stall),
    .request    (chroma_request),
    .write      (chroma_write),
    .address    (chroma_address),
    .write_data (cb_write_data),
    .read_data  (cb_read_data)
  );

  thebe_line_ram u_line_cr (
    .clk        (clk_free),
    .test_mode  (test_mode),
    .stall      (stall),
    .request    (chroma_request),
    .write      (chroma_write),
    .address    (chroma_address),
    .write_data (cr_write_data),
    .read_data  (cr_read_data)
  );

  // ==========================================================================
  // Left-column store
  // ==========================================================================

  // One entry per block row of a superblock, indexed by y mod 8. Only the
  // chroma DC reads the chroma part, so an entry keeps the sum of each right
  // column and no chroma corner.
  logic [7:0][7:0][9:0] store_luma;
  logic [7:0][9:0]      store_corner;
  logic [7:0][11:0]     store_cb_sum;
  logic [7:0][11:0]     store_cr_sum;
  logic [1:0][10:0]     right_cb_pairs;
  logic [1:0][10:0]     right_cr_pairs;
  logic [2:0]           entry_p;
  logic [2:0]           entry_r;
  logic [2:0]           entry_c;
  logic [2:0]           entry_o;

  assign entry_p = block_y[P][2:0];
  assign entry_r = block_y[R][2:0];
  assign entry_c = block_y[C][2:0];
  assign entry_o = block_y[O][2:0];

  // The right columns come from the reconstruction, across the block, and
  // are summed in pairs a cycle before the store write
  always_ff @(posedge clk) begin
    if (cycle == O_RIGHT_PAIRS) begin
      right_cb_pairs[0] <= 11'(cb_right[0]) + 11'(cb_right[1]);
      right_cb_pairs[1] <= 11'(cb_right[2]) + 11'(cb_right[3]);
      right_cr_pairs[0] <= 11'(cr_right[0]) + 11'(cr_right[1]);
      right_cr_pairs[1] <= 11'(cr_right[2]) + 11'(cr_right[3]);
    end
  end

  // The corner for the next block of the row is the raw line-buffer pixel
  // at 8x + 7, taken before this block's bottom row replaces it.
  always_ff @(posedge clk) begin
    if (cycle == P_STORE_READ && stage_valid[P]) begin
      store_corner[entry_p] <= line_luma_end;
    end
    if (cycle == R_STORE_WRITE && stage_valid[R]) begin
      store_luma[entry_r] <= luma_right;
    end
    if (cycle == O_STORE_WRITE && stage_valid[O]) begin
      store_cb_sum[entry_o] <= 12'(right_cb_pairs[0]) + 12'(right_cb_pairs[1]);
      store_cr_sum[entry_o] <= 12'(right_cr_pairs[0]) + 12'(right_cr_pairs[1]);
    end
  end

  // ==========================================================================
  // Luma neighbours
  // ==========================================================================

  logic [7:0][9:0] left_held;
  logic [9:0]      corner_held;
  logic            have_above;
  logic            have_left;

  assign have_above = header_p.above_available;
  assign have_left  = header_p.left_available;

  always_ff @(posedge clk) begin
    if (cycle == P_STORE_READ) begin
      left_held   <= store_luma[entry_p];
      corner_held <= store_corner[entry_p];
    end
  end

  // above[0] is AboveRow[-1] and above[i + 1] is AboveRow[i]
  always_ff @(posedge clk) begin
    if (cycle == P_OUTPUT_LOAD) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        if (have_above) begin
          above[pixel + 1] <= line_luma[pixel];
        end else if (have_left) begin
          above[pixel + 1] <= left_held[0];
        end else begin
          above[pixel + 1] <= 10'd511;
        end

        if (have_left) begin
          left[pixel] <= left_held[pixel];
        end else if (have_above) begin
          left[pixel] <= line_luma[0];
        end else begin
          left[pixel] <= 10'd513;
        end
      end

      case ({have_above, have_left})
        2'b11:   above[0] <= corner_held;
        2'b10:   above[0] <= line_luma[0];
        2'b01:   above[0] <= left_held[0];
        default: above[0] <= 10'd512;
      endcase
    end
  end

  // ==========================================================================
  // CfL AC and chroma DC
  // ==========================================================================

  logic         sub_request;
  logic         sub_write;
  logic [5:0]   sub_address;
  logic [255:0] sub_write_data;
  logic [255:0] sub_read_data;

  thebe_edge_cfl u_ac (
    .clk             (clk),
    .rst             (rst),
    .cycle           (cycle),
    .stage_valid     (stage_valid),
    .block_x         (block_x),
    .block_y         (block_y),
    .above_available (header_c.above_available),
    .left_available  (header_c.left_available),
    .luma_sums       (luma_sums),
    .line_cb         (line_cb),
    .line_cr         (line_cr),
    .left_cb_sum     (store_cb_sum[entry_c]),
    .left_cr_sum     (store_cr_sum[entry_c]),
    .sub_request     (sub_request),
    .sub_write       (sub_write),
    .sub_address     (sub_address),
    .sub_write_data  (sub_write_data),
    .sub_read_data   (sub_read_data),
    .cfl_ac          (cfl_ac),
    .dc_cb           (dc_cb),
    .dc_cr           (dc_cr)
  );

  thebe_sub_ram u_sub (
    .clk        (clk_free),
    .test_mode  (test_mode),
    .stall      (stall),
    .request    (sub_request),
    .write      (sub_write),
    .address    (sub_address),
    .write_data (sub_write_data),
    .read_data  (sub_read_data)
  );

endmodule
