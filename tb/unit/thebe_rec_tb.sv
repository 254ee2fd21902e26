// ----------------------------------------------------------------------------
// thebe_rec_tb.sv  Reconstruction unit testbench with residual macro models
// ----------------------------------------------------------------------------

module thebe_rec_tb;
  import thebe_pkg::*;

  localparam int          MAX_JOBS    = 2048;
  localparam logic [31:0] MAGIC       = 32'h52454332;
  localparam int          PRINT_LIMIT = 12;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]        mode;
    logic [31:0]       distortion;
    logic [15:0]       rate;
    logic [31:0]       cost;
    logic [63:0][15:0] levels;
    logic [15:0]       dc_step;
    logic [15:0]       ac_step;
    logic [63:0][9:0]  source;
    logic [63:0][15:0] residual;
  } luma_job_t;

  typedef struct packed {
    logic [15:0][15:0] cb_levels;
    logic [15:0][15:0] cr_levels;
    logic [15:0]       dc_step;
    logic [15:0]       ac_step;
    logic [15:0][9:0]  cb_pred;
    logic [15:0][9:0]  cr_pred;
  } chroma_job_t;

  typedef struct packed {
    logic [63:0][9:0]  recon;
    logic [7:0][9:0]   bottom;
    logic [7:0][9:0]   right;
    logic [15:0][11:0] sums;
  } luma_result_t;

  typedef struct packed {
    logic [15:0][9:0] cb_recon;
    logic [15:0][9:0] cr_recon;
    logic [3:0][9:0]  cb_bottom;
    logic [3:0][9:0]  cr_bottom;
    logic [3:0][9:0]  cb_right;
    logic [3:0][9:0]  cr_right;
  } chroma_result_t;

  logic [63:0]          count_word [1];
  logic [$bits(luma_job_t)-1:0]      luma_in    [MAX_JOBS];
  logic [$bits(chroma_job_t)-1:0]    chroma_in  [MAX_JOBS];
  logic [$bits(luma_result_t)-1:0]   luma_out   [MAX_JOBS];
  logic [$bits(chroma_result_t)-1:0] chroma_out [MAX_JOBS];
  int                   jobs;

  function automatic luma_job_t luma_job(input int index);
    if (index >= 0 && index < jobs) begin
      return luma_job_t'(luma_in[index]);
    end
    return '0;
  endfunction

  function automatic chroma_job_t chroma_job(input int index);
    if (index >= 0 && index < jobs) begin
      return chroma_job_t'(chroma_in[index]);
    end
    return '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Window counter
  // ---------------------------------------------------------------------------

  logic       clk = 1'b0;
  logic [6:0] cycle = 7'd0;
  int         window = 0;
  logic       slot;

  always #1 clk = ~clk;

  assign slot = window[0];

  always @(posedge clk) begin
    if (cycle == 7'(WINDOW - 1)) begin
      cycle <= 7'd0;
      window <= window + 1;
    end
    else begin
      cycle <= cycle + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  job_header_t       header_r;
  job_header_t       header_o;
  logic [2:0]        best_mode;
  logic [63:0][15:0] best_levels;
  logic [31:0]       best_dist;
  logic [15:0]       best_rate;
  logic [31:0]       best_cost;
  logic              rec_a_read;
  logic [6:0]        rec_a_address;
  logic              rec_b_read;
  logic [6:0]        rec_b_address;
  logic [63:0]       read_data_a;
  logic [63:0]       read_data_b;
  logic [15:0][15:0] cb_levels;
  logic [15:0][15:0] cr_levels;
  logic [15:0][9:0]  cb_pred;
  logic [15:0][9:0]  cr_pred;
  logic [7:0][9:0]   luma_bottom;
  logic [7:0][9:0]   luma_right;
  logic [15:0][11:0] luma_sums;
  logic [3:0][9:0]   cb_bottom;
  logic [3:0][9:0]   cr_bottom;
  logic [3:0][9:0]   cb_right;
  logic [3:0][9:0]   cr_right;
  logic [2:0]        o_luma_mode;
  logic [31:0]       o_luma_dist;
  logic [15:0]       o_luma_rate;
  logic [31:0]       o_luma_cost;
  logic [63:0][15:0] o_luma_levels;
  logic [63:0][9:0]  o_luma_recon;
  logic [15:0][9:0]  o_cb_recon;
  logic [15:0][9:0]  o_cr_recon;

  thebe_rec dut (
    .clk             (clk),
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
    .resid_a_data    (read_data_a),
    .resid_b_data    (read_data_b),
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

  // ---------------------------------------------------------------------------
  // Stage inputs, each loaded on the edge before its first valid cycle
  // ---------------------------------------------------------------------------

  // Job n is in stage R in window n, C in n + 1 and O in n + 2. The headers
  // carry noise in every field but the steps in use, and inputs outside the
  // span in which the specification holds them carry noise every cycle.
  function automatic job_header_t header_with_steps(input logic [15:0] dc_step, input logic [15:0] ac_step,
                                                    input bit chroma);
    job_header_t header;
    header = job_header_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    if (chroma) begin
      header.chroma_dc_step = dc_step;
      header.chroma_ac_step = ac_step;
    end
    else begin
      header.luma_dc_step = dc_step;
      header.luma_ac_step = ac_step;
    end
    return header;
  endfunction

  function automatic logic [63:0][15:0] noise_levels();
    logic [63:0][15:0] levels;
    for (int i = 0; i < 64; i++) begin
      levels[i] = 16'($urandom);
    end
    return levels;
  endfunction

  localparam int BEST_FIRST = R_DECISION;
  localparam int BEST_LAST  = R_LUMA_CARRY;
  localparam int PRED_LAST  = C_SURVIVOR - 16 / ALPHA_PIXELS - 1;

  always @(posedge clk) begin
    int next_cycle;
    int next_window;
    next_cycle  = (cycle == 7'(WINDOW - 1)) ? 0 : int'(cycle) + 1;
    next_window = (cycle == 7'(WINDOW - 1)) ? window + 1 : window;

    if (next_cycle == 0) begin
      header_r <= header_with_steps(luma_job(next_window).dc_step, luma_job(next_window).ac_step, 1'b0);
      header_o <= header_with_steps(chroma_job(next_window - 2).dc_step, chroma_job(next_window - 2).ac_step,
                                    1'b1);
    end

    // Best set from R 20 to R 50
    if (next_cycle >= BEST_FIRST && next_cycle <= BEST_LAST) begin
      best_mode   <= luma_job(next_window).mode;
      best_levels <= luma_job(next_window).levels;
      best_dist   <= luma_job(next_window).distortion;
      best_rate   <= luma_job(next_window).rate;
      best_cost   <= luma_job(next_window).cost;
    end
    else begin
      best_mode   <= 3'($urandom);
      best_levels <= noise_levels();
      best_dist   <= $urandom;
      best_rate   <= 16'($urandom);
      best_cost   <= $urandom;
    end

    // Chroma decision from O 28 to the next O 27
    if (next_cycle == O_DECISION) begin
      cb_levels <= chroma_job(next_window - 2).cb_levels;
      cr_levels <= chroma_job(next_window - 2).cr_levels;
    end

    // Survivor predictions from C 78 to O 61; they shift in between
    if (next_cycle == C_SURVIVOR) begin
      cb_pred <= chroma_job(next_window - 1).cb_pred;
      cr_pred <= chroma_job(next_window - 1).cr_pred;
    end
    else if (next_cycle > PRED_LAST && next_cycle < C_SURVIVOR) begin
      for (int i = 0; i < 16; i++) begin
        cb_pred[i] <= 10'($urandom);
        cr_pred[i] <= 10'($urandom);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Residual macros, forward-path reads and predictor writes
  // ---------------------------------------------------------------------------

  logic [63:0] macro_a [128];
  logic [63:0] macro_b [128];

  // Patch p of a block: macro A holds row 2(p/2), macro B the row below
  function automatic logic [63:0] patch_word(input luma_job_t job, input int patch, input int odd_row);
    logic [63:0] word;
    int          row;
    row = 2 * (patch / 2) + odd_row;
    for (int k = 0; k < 4; k++) begin
      word[16*k +: 16] = job.residual[8*row + 4*(patch % 2) + k];
    end
    return word;
  endfunction

  function automatic logic [63:0] source_word(input luma_job_t job, input int patch, input int odd_row);
    logic [63:0] word;
    int          row;
    row = 2 * (patch / 2) + odd_row;
    for (int k = 0; k < 4; k++) begin
      word[16*k +: 16] = 16'(job.source[8*row + 4*(patch % 2) + k]);
    end
    return word;
  endfunction

  // Every mode but the winner gets noise, so a wrong address shows
  task automatic fill_slot(input int index, input logic fill_slot_parity);
    luma_job_t job;
    job = luma_job(index);
    for (int mode = 0; mode < 8; mode++) begin
      for (int patch = 0; patch < 8; patch++) begin
        if (mode == int'(job.mode)) begin
          macro_a[{fill_slot_parity, 3'(mode), 3'(patch)}] = patch_word(job, patch, 0);
          macro_b[{fill_slot_parity, 3'(mode), 3'(patch)}] = patch_word(job, patch, 1);
        end
        else if (mode == SOURCE_MODE) begin
          macro_a[{fill_slot_parity, 3'(mode), 3'(patch)}] = source_word(job, patch, 0);
          macro_b[{fill_slot_parity, 3'(mode), 3'(patch)}] = source_word(job, patch, 1);
        end
        else begin
          macro_a[{fill_slot_parity, 3'(mode), 3'(patch)}] = {$urandom, $urandom};
          macro_b[{fill_slot_parity, 3'(mode), 3'(patch)}] = {$urandom, $urandom};
        end
      end
    end
  endtask

  // Stage T reads at 0 to 79, stage P writes its residuals from P 27 and its
  // source words at P_SOURCE_WRITE + p into the slot that stage R reads
  localparam int FWD_READ_END = 80;
  localparam int WRITE_FIRST  = P_ISSUE_FIRST + 3;

  logic       fwd_a_read;
  logic       fwd_b_read;
  logic [6:0] fwd_a_address;
  logic [6:0] fwd_b_address;
  logic [6:0] write_offset;
  logic [6:0] source_offset;
  logic       predictor_write;
  logic       source_write;
  int         write_patch;
  int         write_mode;

  assign fwd_a_read      = cycle < 7'(FWD_READ_END) && !cycle[0];
  assign fwd_b_read      = cycle < 7'(FWD_READ_END) && cycle[0];
  assign fwd_a_address   = {~slot, cycle[6:4], cycle[3:1]};
  assign fwd_b_address   = {~slot, cycle[6:4], cycle[3:1]};
  assign write_offset    = cycle - 7'(WRITE_FIRST);
  assign source_offset   = cycle - 7'(P_SOURCE_WRITE);
  assign predictor_write = write_offset < 7'd40;
  assign source_write    = source_offset < 7'd8;
  assign write_patch     = int'(write_offset) / 5;
  assign write_mode      = int'(write_offset) % 5;

  always @(posedge clk) begin
    luma_job_t job;
    job = luma_job(window + 2);
    if (fwd_a_read || rec_a_read) begin
      read_data_a <= macro_a[fwd_a_read ? fwd_a_address : rec_a_address];
    end
    if (fwd_b_read || rec_b_read) begin
      read_data_b <= macro_b[fwd_b_read ? fwd_b_address : rec_b_address];
    end
    if (predictor_write) begin
      if (write_mode == int'(job.mode)) begin
        macro_a[{slot, 3'(write_mode), 3'(write_patch)}] <= patch_word(job, write_patch, 0);
        macro_b[{slot, 3'(write_mode), 3'(write_patch)}] <= patch_word(job, write_patch, 1);
      end
      else begin
        macro_a[{slot, 3'(write_mode), 3'(write_patch)}] <= {$urandom, $urandom};
        macro_b[{slot, 3'(write_mode), 3'(write_patch)}] <= {$urandom, $urandom};
      end
    end
    if (source_write) begin
      macro_a[{slot, 3'(SOURCE_MODE), source_offset[2:0]}] <= source_word(job, int'(source_offset), 0);
      macro_b[{slot, 3'(SOURCE_MODE), source_offset[2:0]}] <= source_word(job, int'(source_offset), 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks, sampled between edges
  // ---------------------------------------------------------------------------

  int errors = 0;
  int luma_edge_checks = 0;
  int luma_result_checks = 0;
  int luma_field_checks = 0;
  int chroma_checks = 0;
  int read_checks = 0;

  function automatic logic [6:0] read_address(input luma_job_t job, input int offset);
    logic [2:0] mode;
    mode = (offset >= R_WINNER_READ - R_SOURCE_READ) ? job.mode : 3'(SOURCE_MODE);
    return {slot, mode, 3'((offset % 16) / 2)};
  endfunction

  task automatic report(input string what);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR window %0d cycle %0d: %s", window, cycle, what);
    end
  endtask

  always @(negedge clk) begin
    luma_job_t      job;
    luma_result_t   luma_expected;
    chroma_result_t chroma_expected;
    logic           expected_a_read;
    logic           expected_b_read;
    int             index;

    // Source reads of patch p at R 5 + 2p (A) and 6 + 2p (B), then the
    // winner's 16 cycles later, and no other read
    if (window > 0 || cycle > 7'd0) begin
      int offset_a;
      int offset_b;
      offset_a = int'(cycle) - R_SOURCE_READ;
      offset_b = int'(cycle) - R_SOURCE_READ - 1;
      expected_a_read = offset_a >= 0 && offset_a < 32 && offset_a % 2 == 0;
      expected_b_read = offset_b >= 0 && offset_b < 32 && offset_b % 2 == 0;
      job = luma_job(window);
      if (rec_a_read !== expected_a_read || rec_b_read !== expected_b_read) begin
        report($sformatf("read strobes a %b b %b", rec_a_read, rec_b_read));
      end
      if (expected_a_read && rec_a_address !== read_address(job, offset_a)) begin
        report($sformatf("macro A address %0d, expected %0d", rec_a_address, read_address(job, offset_a)));
      end
      if (expected_b_read && rec_b_address !== read_address(job, offset_b)) begin
        report($sformatf("macro B address %0d, expected %0d", rec_b_address, read_address(job, offset_b)));
      end
      if ((fwd_a_read && rec_a_read) || (fwd_b_read && rec_b_read)) begin
        report("read collides with the forward path");
      end
      if (expected_a_read || expected_b_read) begin
        read_checks++;
      end
    end

    // Luma edges from R 56 to the next R 56
    index = cycle >= 7'(R_EDGE_READY) ? window : window - 1;
    if (index >= 0 && index < jobs) begin
      luma_expected = luma_result_t'(luma_out[index]);
      if (luma_bottom !== luma_expected.bottom) begin
        report($sformatf("job %0d luma bottom", index));
      end
      if (luma_right !== luma_expected.right) begin
        report($sformatf("job %0d luma right", index));
      end
      if (luma_sums !== luma_expected.sums) begin
        report($sformatf("job %0d luma sums", index));
      end
      if (cycle == 7'(R_EDGE_READY)) begin
        luma_edge_checks++;
      end
    end

    // Luma result fields from C 51 to O 50
    index = int'(cycle) > C_LUMA_CARRY ? window - 1 : window - 2;
    if (index >= 0 && index < jobs) begin
      job = luma_job(index);
      if (o_luma_mode !== job.mode || o_luma_dist !== job.distortion || o_luma_rate !== job.rate
          || o_luma_cost !== job.cost) begin
        report($sformatf("job %0d luma mode, D, R or J", index));
      end
      if (o_luma_levels !== job.levels) begin
        report($sformatf("job %0d luma levels", index));
      end
      if (cycle == 7'(C_LUMA_CARRY + 1)) begin
        luma_field_checks++;
      end
    end

    // Luma reconstruction for the whole O window
    index = window - 2;
    if (index >= 0 && index < jobs) begin
      luma_expected = luma_result_t'(luma_out[index]);
      if (o_luma_recon !== luma_expected.recon) begin
        report($sformatf("job %0d luma recon", index));
        if (errors <= PRINT_LIMIT) begin
          for (int i = 0; i < 64; i++) begin
            if (o_luma_recon[i] !== luma_expected.recon[i]) begin
              $display("  pixel %0d: %0d, expected %0d", i, o_luma_recon[i], luma_expected.recon[i]);
            end
          end
        end
      end
      if (cycle == 7'd0) begin
        luma_result_checks++;
      end
    end

    // Chroma reconstruction from O 42 to O 95
    index = window - 2;
    if (cycle >= 7'(O_EDGE_READY) && index >= 0 && index < jobs) begin
      chroma_expected = chroma_result_t'(chroma_out[index]);
      if (o_cb_recon !== chroma_expected.cb_recon || o_cr_recon !== chroma_expected.cr_recon) begin
        report($sformatf("job %0d chroma recon", index));
        if (errors <= PRINT_LIMIT) begin
          for (int i = 0; i < 16; i++) begin
            if (o_cb_recon[i] !== chroma_expected.cb_recon[i] || o_cr_recon[i] !== chroma_expected.cr_recon[i]) begin
              $display("  pixel %0d: Cb %0d Cr %0d, expected %0d %0d", i, o_cb_recon[i], o_cr_recon[i],
                       chroma_expected.cb_recon[i], chroma_expected.cr_recon[i]);
            end
          end
        end
      end
      if (cycle == 7'(O_EDGE_READY)) begin
        chroma_checks++;
      end
    end

    // Chroma edges from O 42 to the next O 41
    index = cycle >= 7'(O_EDGE_READY) ? window - 2 : window - 3;
    if (index >= 0 && index < jobs) begin
      chroma_expected = chroma_result_t'(chroma_out[index]);
      if (cb_bottom !== chroma_expected.cb_bottom || cr_bottom !== chroma_expected.cr_bottom
          || cb_right !== chroma_expected.cb_right || cr_right !== chroma_expected.cr_right) begin
        report($sformatf("job %0d chroma edges", index));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    count_word[0] = '0;
    $readmemh("thebe_rec_count.hex", count_word);
    if (count_word[0][63:32] !== MAGIC) begin
      $fatal(1, "FAIL vectors missing");
    end
    jobs = int'(count_word[0][31:0]);
    if (jobs < 1 || jobs > MAX_JOBS) begin
      $fatal(1, "FAIL job count %0d", jobs);
    end
    $readmemh("thebe_rec_luma_in.hex", luma_in, 0, jobs - 1);
    $readmemh("thebe_rec_chroma_in.hex", chroma_in, 0, jobs - 1);
    $readmemh("thebe_rec_luma_out.hex", luma_out, 0, jobs - 1);
    $readmemh("thebe_rec_chroma_out.hex", chroma_out, 0, jobs - 1);

    header_r = header_with_steps(luma_job(0).dc_step, luma_job(0).ac_step, 1'b0);
    header_o = header_with_steps(16'd0, 16'd0, 1'b1);
    fill_slot(0, 1'b0);
    fill_slot(1, 1'b1);

    wait (window == jobs + 2 && cycle == 7'(O_EDGE_READY + 1));
    @(posedge clk);

    if (errors > 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    if (luma_edge_checks != jobs || luma_field_checks != jobs || luma_result_checks != jobs
        || chroma_checks != jobs || read_checks != 32 * (jobs + 3)) begin
      $fatal(1, "FAIL checks %0d %0d %0d %0d %0d for %0d jobs", luma_edge_checks, luma_field_checks,
             luma_result_checks, chroma_checks, read_checks, jobs);
    end
    $display("PASS %0d jobs: recon, edges, sums, carried fields and %0d source and winner reads checked",
             jobs, read_checks);
    $finish;
  end

endmodule
