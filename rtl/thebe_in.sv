// ----------------------------------------------------------------------------
// thebe_in.sv  Block input handshake and job buffer
// ----------------------------------------------------------------------------

module thebe_in
  import thebe_pkg::*;
(
  input  logic             clk,
  input  logic             clk_free,
  input  logic             rst,
  input  logic             port_rst,
  input  logic [6:0]       cycle,
  input  logic             stall_next,

  input  logic             blk_valid,
  output logic             blk_ready,
  input  logic [127:0]     blk_data,

  input  logic             admit,
  input  logic [4:0]       stage_valid,
  output logic             job_waiting,
  output logic             busy,
  output job_header_t      waiting_header,

  output job_header_t      header_p,
  output job_header_t      header_t,
  output job_header_t      header_r,
  output job_header_t      header_c,
  output job_header_t      header_o,
  output logic [63:0][9:0] luma_p,
  output logic [15:0][9:0] cb_c,
  output logic [15:0][9:0] cr_c
);

  localparam logic [6:0] LAST_CYCLE = 7'(WINDOW - 1);
  localparam logic [3:0] LAST_BEAT  = 4'(INPUT_BEATS - 1);

  logic window_end;
  logic take;
  logic stall_seen;

  assign window_end = cycle == LAST_CYCLE;
  assign take       = blk_valid & blk_ready;

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic [3:0]         beat_count;
  logic               beat_loaded;
  logic [3:0]         beat_index;
  logic [127:0]       beat_data;
  logic [7:0][15:0]   field;
  logic [2:0]         luma_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count  <= '0;
      beat_loaded <= 1'b0;
    end else begin
      beat_loaded <= take;
      if (take) begin
        beat_count <= (beat_count == LAST_BEAT) ? 4'd0 : beat_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_index <= beat_count;
      beat_data  <= blk_data;
    end
  end

  assign field    = beat_data;
  assign luma_row = 3'(beat_index - 4'd2);

  // ==========================================================================
  // Receiving slot
  // ==========================================================================

  job_header_t      header_receive;
  logic [63:0][9:0] luma_receive;
  logic [15:0][9:0] cb_receive;
  logic [15:0][9:0] cr_receive;

  always_ff @(posedge clk) begin
    if (beat_loaded) begin
      case (beat_index)
        // Position, availability, alpha windows and lambda
        4'd0: begin
          header_receive.block_x         <= field[0][8:0];
          header_receive.block_y         <= field[1][9:0];
          header_receive.above_available <= field[2][0];
          header_receive.left_available  <= field[2][1];
          header_receive.alpha_start_cb  <= field[3][7:0];
          header_receive.alpha_start_cr  <= field[3][15:8];
          header_receive.lambda          <= field[4];
        end
        // Quantizer steps and reciprocals
        4'd1: begin
          header_receive.luma_dc_step    <= field[0];
          header_receive.luma_dc_recip   <= field[1];
          header_receive.luma_ac_step    <= field[2];
          header_receive.luma_ac_recip   <= field[3];
          header_receive.chroma_dc_step  <= field[4];
          header_receive.chroma_dc_recip <= field[5];
          header_receive.chroma_ac_step  <= field[6];
          header_receive.chroma_ac_recip <= field[7];
        end
        // Two chroma rows a beat
        4'd10, 4'd11: begin
          for (int column = 0; column < 8; column++) begin
            cb_receive[8 * beat_index[0] + column] <= field[column][9:0];
          end
        end
        4'd12, 4'd13: begin
          for (int column = 0; column < 8; column++) begin
            cr_receive[8 * beat_index[0] + column] <= field[column][9:0];
          end
        end
        // Luma rows 0 to 7 in beats 2 to 9
        default: begin
          for (int column = 0; column < 8; column++) begin
            luma_receive[8 * luma_row + column] <= field[column][9:0];
          end
        end
      endcase
    end
  end

  assign waiting_header = header_receive;

  // ==========================================================================
  // Job state
  // ==========================================================================

  logic last_loaded;

  assign last_loaded = beat_loaded & (beat_index == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_waiting <= 1'b0;
    end else if (last_loaded) begin
      job_waiting <= 1'b1;
    end else if (window_end & admit) begin
      job_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (|stage_valid) | job_waiting | beat_loaded | (beat_count != 4'd0);
    end
  end

  // ==========================================================================
  // Stage slots
  // ==========================================================================

  logic [15:0][9:0] cb_p;
  logic [15:0][9:0] cr_p;
  logic [15:0][9:0] cb_t;
  logic [15:0][9:0] cr_t;
  logic [15:0][9:0] cb_r;
  logic [15:0][9:0] cr_r;

  // Every slot moves one stage at the window end. A job that is not admitted
  // stays in the receiving slot and stage P takes a copy marked as a bubble.
  // Luma ends in stage P, which also writes it to the residual buffers for
  // stage R.
  always_ff @(posedge clk) begin
    if (window_end) begin
      luma_p <= luma_receive;

      cb_p <= cb_receive;
      cr_p <= cr_receive;
      cb_t <= cb_p;
      cr_t <= cr_p;
      cb_r <= cb_t;
      cr_r <= cr_t;
      cb_c <= cb_r;
      cr_c <= cr_r;

      header_p <= header_receive;
      header_t <= header_p;
      header_r <= header_t;
      header_c <= header_r;
      header_o <= header_c;
    end
  end

  // ==========================================================================
  // Input ready
  // ==========================================================================

  // Own copy of the stall register, equal to the region copies. It tells
  // whether the window-end edge acts on the gated clock this cycle.
  always_ff @(posedge clk_free) begin
    if (rst) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= stall_next;
    end
  end

  // Ready falls in the cycle after the fourteenth beat moves and rises again
  // after the window-end edge that admits the job.
  logic job_held;
  logic job_full;

  assign job_held = (job_waiting & ~(window_end & admit & ~stall_seen)) | last_loaded;
  assign job_full = job_held | (take & (beat_count == LAST_BEAT));

  always_ff @(posedge clk_free) begin
    blk_ready <= ~port_rst & ~stall_next & ~job_full;
  end

endmodule
