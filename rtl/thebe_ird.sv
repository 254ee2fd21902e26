// ----------------------------------------------------------------------------
// thebe_ird.sv  Filter-intra and CfL rate-distortion lane, top level
// ----------------------------------------------------------------------------

module thebe_ird
  import thebe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         hold,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Regions, one stall copy and one clock gate each
  localparam int REGION_IN   = 0;
  localparam int REGION_EDGE = 1;
  localparam int REGION_PRED = 2;
  localparam int REGION_CFL  = 3;
  localparam int REGION_FWD  = 4;
  localparam int REGION_REC  = 5;
  localparam int REGION_DEC  = 6;
  localparam int REGIONS     = 7;

  logic               rst;
  logic               port_rst;
  logic [REGIONS-1:0] stall;
  logic [REGIONS-1:0] gate_enable;
  logic [REGIONS-1:0] gated_clk;
  logic               stall_next;
  logic               beat_fresh;
  logic [6:0]         cycle;
  logic               slot;

  // Stage control
  logic        admit;
  logic [4:0]  stage_valid;
  logic        p_valid;
  logic        t_valid;
  logic        r_valid;
  logic        c_valid;
  logic        o_valid;

  assign p_valid = stage_valid[0];
  assign t_valid = stage_valid[1];
  assign r_valid = stage_valid[2];
  assign c_valid = stage_valid[3];
  assign o_valid = stage_valid[4];

  // Job buffer outputs
  logic                 job_waiting;
  logic                 input_busy;
  job_header_t          waiting_header;
  job_header_t          header_p;
  job_header_t          header_t;
  job_header_t          header_r;
  job_header_t          header_c;
  job_header_t          header_o;
  logic [63:0][9:0]     luma_p;
  logic [15:0][9:0]     cb_c;
  logic [15:0][9:0]     cr_c;

  // Neighbours and CfL inputs
  logic [8:0][9:0]      above;
  logic [7:0][9:0]      left;
  logic [15:0][14:0]    cfl_ac;
  logic [9:0]           dc_cb;
  logic [9:0]           dc_cr;

  // Residual buffers
  logic                 resid_write;
  logic [6:0]           resid_write_address;
  logic [63:0]          resid_a_write_data;
  logic [63:0]          resid_b_write_data;
  logic                 fwd_a_read;
  logic [6:0]           fwd_a_address;
  logic                 fwd_b_read;
  logic [6:0]           fwd_b_address;
  logic                 rec_a_read;
  logic [6:0]           rec_a_address;
  logic                 rec_b_read;
  logic [6:0]           rec_b_address;
  logic [63:0]          resid_a_read_data;
  logic [63:0]          resid_b_read_data;

  // Rate table ports
  logic [3:0][6:0]      rate_index;
  logic [3:0][7:0]      rate_entry;
  logic                 table_request;
  logic [4:0]           table_address;
  logic                 table_write;
  logic [31:0]          table_write_data;
  logic                 table_acknowledge;
  logic [31:0]          table_read_data;

  // Best luma mode, the luma decision from R 19 to R 50
  logic [2:0]           best_mode;
  logic [63:0][15:0]    best_levels;
  logic [31:0]          best_dist;
  logic [15:0]          best_rate;
  logic [31:0]          best_cost;

  // Chroma decision
  logic [15:0][15:0]    cb_levels;
  logic [15:0][15:0]    cr_levels;
  logic [15:0]          cb_rate;
  logic [15:0]          cr_rate;
  logic [31:0]          cb_cost;
  logic [31:0]          cr_cost;

  // CfL survivors
  logic [5:0]           cb_alpha;
  logic [5:0]           cr_alpha;
  logic [15:0][9:0]     cb_pred;
  logic [15:0][9:0]     cr_pred;
  logic [15:0][10:0]    cb_residual;
  logic [15:0][10:0]    cr_residual;

  // Edges
  logic [7:0][9:0]      luma_bottom;
  logic [7:0][9:0]      luma_right;
  logic [15:0][11:0]    luma_sums;
  logic [3:0][9:0]      cb_bottom;
  logic [3:0][9:0]      cr_bottom;
  logic [3:0][9:0]      cb_right;
  logic [3:0][9:0]      cr_right;

  // Result data held to stage O
  logic [2:0]           o_luma_mode;
  logic [31:0]          o_luma_dist;
  logic [15:0]          o_luma_rate;
  logic [31:0]          o_luma_cost;
  logic [63:0][15:0]    o_luma_levels;
  logic [63:0][9:0]     o_luma_recon;
  logic [15:0][9:0]     o_cb_recon;
  logic [15:0][9:0]     o_cr_recon;

  // Result beats
  logic                 beat_valid;
  logic [127:0]         beat_data;

  // Control, stall copies, reset
  thebe_ctrl #(
    .REGIONS (REGIONS)
  ) u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .rst          (rst),
    .port_rst     (port_rst),
    .stall        (stall),
    .gate_enable  (gate_enable),
    .stall_next   (stall_next),
    .beat_fresh   (beat_fresh),
    .cycle        (cycle),
    .slot         (slot)
  );

  // Clock gates
  for (genvar region = 0; region < REGIONS; region++) begin : g_gate
    thebe_clock_gate u_gate (
      .clk        (clk),
      .enable     (gate_enable[region]),
      .test_mode  (test_mode),
      .gated_clk  (gated_clk[region])
    );
  end

  // Block input
  thebe_in u_in (
    .clk             (gated_clk[REGION_IN]),
    .clk_free        (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .cycle           (cycle),
    .stall_next      (stall_next),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_data        (blk_data),
    .admit           (admit),
    .stage_valid     (stage_valid),
    .job_waiting     (job_waiting),
    .busy            (input_busy),
    .waiting_header  (waiting_header),
    .header_p        (header_p),
    .header_t        (header_t),
    .header_r        (header_r),
    .header_c        (header_c),
    .header_o        (header_o),
    .luma_p          (luma_p),
    .cb_c            (cb_c),
    .cr_c            (cr_c)
  );

  // Edge unit, line buffers, left-column store, scoreboard
  thebe_edge u_edge (
    .clk             (gated_clk[REGION_EDGE]),
    .clk_free        (clk),
    .test_mode       (test_mode),
    .rst             (rst),
    .stall           (stall[REGION_EDGE]),
    .cycle           (cycle),
    .job_waiting     (job_waiting),
    .waiting_header  (waiting_header),
    .header_p        (header_p),
    .header_r        (header_r),
    .header_c        (header_c),
    .header_o        (header_o),
    .admit           (admit),
    .stage_valid     (stage_valid),
    .above           (above),
    .left            (left),
    .luma_bottom     (luma_bottom),
    .luma_right      (luma_right),
    .luma_sums       (luma_sums),
    .cb_bottom       (cb_bottom),
    .cr_bottom       (cr_bottom),
    .cb_right        (cb_right),
    .cr_right        (cr_right),
    .cfl_ac          (cfl_ac),
    .dc_cb           (dc_cb),
    .dc_cr           (dc_cr)
  );

  // Filter-intra predictor
  thebe_pred u_pred (
    .clk             (gated_clk[REGION_PRED]),
    .cycle           (cycle),
    .p_valid         (p_valid),
    .slot            (slot),
    .above           (above),
    .left            (left),
    .luma_src        (luma_p),
    .resid_write     (resid_write),
    .resid_address   (resid_write_address),
    .resid_a_data    (resid_a_write_data),
    .resid_b_data    (resid_b_write_data)
  );

  // Residual buffers, even rows in A and odd rows in B
  thebe_resid_ram u_resid_a (
    .clk             (clk),
    .test_mode       (test_mode),
    .stall           (stall[REGION_PRED]),
    .write_request   (resid_write),
    .write_address   (resid_write_address),
    .write_data      (resid_a_write_data),
    .read_request    (fwd_a_read | rec_a_read),
    .read_address    (fwd_a_read ? fwd_a_address : rec_a_address),
    .read_data       (resid_a_read_data)
  );

  thebe_resid_ram u_resid_b (
    .clk             (clk),
    .test_mode       (test_mode),
    .stall           (stall[REGION_PRED]),
    .write_request   (resid_write),
    .write_address   (resid_write_address),
    .write_data      (resid_b_write_data),
    .read_request    (fwd_b_read | rec_b_read),
    .read_address    (fwd_b_read ? fwd_b_address : rec_b_address),
    .read_data       (resid_b_read_data)
  );

  // A residual patch is overwritten only after the winner read of that
  // patch in stage R (macro B at cycle 22 + 2p), or stage R reads the next
  // job's residuals.
  always_ff @(posedge clk) begin
    if (resid_write && !stall[REGION_PRED] && !rst) begin
      assert (cycle > 7'd22 + {3'd0, resid_write_address[2:0], 1'b0})
      else $error("residual patch %0d written at cycle %0d, before its winner read",
                  resid_write_address[2:0], cycle);
    end
  end

  // Likewise a source word is overwritten only after stage R has read it
  // (macro B at cycle R_SOURCE_READ + 1 + 2p), or stage R takes the next
  // job's source.
  always_ff @(posedge clk) begin
    if (resid_write && resid_write_address[5:3] == 3'(SOURCE_MODE) && !stall[REGION_PRED] && !rst) begin
      assert (cycle > 7'(R_SOURCE_READ + 1) + {3'd0, resid_write_address[2:0], 1'b0})
      else $error("source patch %0d written at cycle %0d, before stage R read it",
                  resid_write_address[2:0], cycle);
    end
  end

  // Each residual read port serves one unit a cycle. The forward path owns
  // the even cycles of macro A and the odd cycles of macro B, stage R the
  // others.
  always_ff @(posedge clk) begin
    if (!stall[REGION_PRED] && !rst) begin
      assert (!(fwd_a_read && rec_a_read) && !(fwd_b_read && rec_b_read))
      else $error("residual read port asked twice at cycle %0d", cycle);
    end
  end

  // Forward path and decisions
  thebe_fwd u_fwd (
    .clk             (gated_clk[REGION_FWD]),
    .cycle           (cycle),
    .slot            (slot),
    .header_t        (header_t),
    .header_c        (header_c),
    .resid_a_read    (fwd_a_read),
    .resid_a_address (fwd_a_address),
    .resid_b_read    (fwd_b_read),
    .resid_b_address (fwd_b_address),
    .resid_a_data    (resid_a_read_data),
    .resid_b_data    (resid_b_read_data),
    .cb_residual     (cb_residual),
    .cr_residual     (cr_residual),
    .rate_index      (rate_index),
    .rate_entry      (rate_entry),
    .best_mode       (best_mode),
    .best_levels     (best_levels),
    .best_dist       (best_dist),
    .best_rate       (best_rate),
    .best_cost       (best_cost),
    .cb_levels       (cb_levels),
    .cr_levels       (cr_levels),
    .cb_rate         (cb_rate),
    .cr_rate         (cr_rate),
    .cb_cost         (cb_cost),
    .cr_cost         (cr_cost)
  );

  // CfL array
  thebe_cfl #(
    .ALPHA_COUNT     (ALPHAS),
    .PIXELS          (ALPHA_PIXELS)
  ) u_cfl (
    .clk             (gated_clk[REGION_CFL]),
    .cycle           (cycle),
    .header_c        (header_c),
    .ac              (cfl_ac),
    .dc_cb           (dc_cb),
    .dc_cr           (dc_cr),
    .cb_src          (cb_c),
    .cr_src          (cr_c),
    .cb_alpha        (cb_alpha),
    .cr_alpha        (cr_alpha),
    .cb_pred         (cb_pred),
    .cr_pred         (cr_pred),
    .cb_residual     (cb_residual),
    .cr_residual     (cr_residual)
  );

  // Reconstruction
  thebe_rec u_rec (
    .clk             (gated_clk[REGION_REC]),
    .cycle           (cycle),
    .slot            (slot),
    .header_r        (header_r),
    .header_o        (header_o),
    .best_mode       (best_mode),
    .best_levels     (best_levels),
    .best_dist       (best_dist),
    .best_rate       (best_rate),
    .best_cost       (best_cost),
    .resid_a_read    (rec_a_read),
    .resid_a_address (rec_a_address),
    .resid_b_read    (rec_b_read),
    .resid_b_address (rec_b_address),
    .resid_a_data    (resid_a_read_data),
    .resid_b_data    (resid_b_read_data),
    .cb_levels       (cb_levels),
    .cr_levels       (cr_levels),
    .cb_pred         (cb_pred),
    .cr_pred         (cr_pred),
    .luma_bottom     (luma_bottom),
    .luma_right      (luma_right),
    .luma_sums       (luma_sums),
    .cb_bottom       (cb_bottom),
    .cr_bottom       (cr_bottom),
    .cb_right        (cb_right),
    .cr_right        (cr_right),
    .o_luma_mode     (o_luma_mode),
    .o_luma_dist     (o_luma_dist),
    .o_luma_rate     (o_luma_rate),
    .o_luma_cost     (o_luma_cost),
    .o_luma_levels   (o_luma_levels),
    .o_luma_recon    (o_luma_recon),
    .o_cb_recon      (o_cb_recon),
    .o_cr_recon      (o_cr_recon)
  );

  // Decision record and beat order
  thebe_dec u_dec (
    .clk             (gated_clk[REGION_DEC]),
    .cycle           (cycle),
    .o_valid         (o_valid),
    .header_o        (header_o),
    .luma_mode       (o_luma_mode),
    .luma_dist       (o_luma_dist),
    .luma_rate       (o_luma_rate),
    .luma_cost       (o_luma_cost),
    .luma_levels     (o_luma_levels),
    .luma_recon      (o_luma_recon),
    .cb_levels       (cb_levels),
    .cr_levels       (cr_levels),
    .cb_rate         (cb_rate),
    .cr_rate         (cr_rate),
    .cb_cost         (cb_cost),
    .cr_cost         (cr_cost),
    .cb_alpha        (cb_alpha),
    .cr_alpha        (cr_alpha),
    .cb_recon        (o_cb_recon),
    .cr_recon        (o_cr_recon),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data)
  );

  // Stage O's luma set is loaded again at O 50, so every beat that reads it
  // must be formed by then. Each such beat must still match the set in the
  // cycle after it was formed. The comparison is exact, because without a
  // written rate table the costs are unknown in four-state simulation.
  logic [6:0] beat_index;
  logic [2:0] level_row;

  assign beat_index = cycle - 7'(O_BEAT_FIRST);
  assign level_row  = 3'(beat_index - 7'd2);

  always_ff @(posedge clk) begin
    if (beat_valid && !rst) begin
      if (beat_index == 7'd0) begin
        assert (beat_data[34:32] === o_luma_mode && beat_data[127:64] === {o_luma_dist, o_luma_cost})
        else $error("luma mode, D or J changed after record beat 0 was formed, at cycle %0d", cycle);
      end
      if (beat_index == 7'd1) begin
        assert (beat_data[15:0] === o_luma_rate)
        else $error("luma R changed after record beat 1 was formed, at cycle %0d", cycle);
      end
      if (beat_index >= 7'd2 && beat_index <= 7'd9) begin
        assert (beat_data === o_luma_levels[8*level_row +: 8])
        else $error("luma levels changed after beat %0d was formed, at cycle %0d", beat_index, cycle);
      end
    end
  end

  // Output register and skid buffer
  thebe_out u_out (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .beat_valid      (beat_valid & beat_fresh),
    .beat_data       (beat_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data)
  );

  // Rate table
  thebe_rate u_rate (
    .clk               (clk),
    .rst               (rst),
    .table_request     (table_request),
    .table_address     (table_address),
    .table_write       (table_write),
    .table_write_data  (table_write_data),
    .table_acknowledge (table_acknowledge),
    .table_read_data   (table_read_data),
    .read_index        (rate_index),
    .read_entry        (rate_entry)
  );

  // APB slave
  thebe_apb u_apb (
    .pclk              (pclk),
    .presetn           (presetn),
    .rst_n             (rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_busy         (input_busy),
    .table_request     (table_request),
    .table_address     (table_address),
    .table_write       (table_write),
    .table_write_data  (table_write_data),
    .table_acknowledge (table_acknowledge),
    .table_read_data   (table_read_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'b0;

endmodule
