// ----------------------------------------------------------------------------
// thebe_edge_tb.sv  Unit testbench, job buffer and edge unit
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_edge_tb;
  import thebe_pkg::*;

  localparam int P = 0;
  localparam int T = 1;
  localparam int R = 2;
  localparam int C = 3;
  localparam int O = 4;

  localparam int MAX_JOBS    = 1024;
  localparam int MAX_COLUMNS = 24;
  localparam int MAX_ROWS    = 24;
  localparam int ERROR_LIMIT = 20;

  // ==========================================================================
  // Clock, reset, stall and window counter
  // ==========================================================================

  logic       clk = 1'b0;
  logic       rst;
  logic       hold;
  logic       stall;
  logic       gated_clk;
  logic [6:0] cycle;
  int         hold_percent;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    stall <= rst ? 1'b0 : hold;
  end

  thebe_clock_gate u_gate (
    .clk       (clk),
    .enable    (~stall | rst),
    .test_mode (1'b0),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cycle <= '0;
    end else begin
      cycle <= (cycle == 7'd95) ? 7'd0 : cycle + 7'd1;
    end
  end

  always @(negedge clk) begin
    hold <= ($urandom_range(99) < hold_percent);
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic              blk_valid;
  logic              blk_ready;
  logic [127:0]      blk_data;
  logic              admit;
  logic [4:0]        stage_valid;
  logic              job_waiting;
  logic              busy;
  job_header_t       waiting_header;
  job_header_t       header_p;
  job_header_t       header_t;
  job_header_t       header_r;
  job_header_t       header_c;
  job_header_t       header_o;
  logic [63:0][9:0]  luma_p;
  logic [15:0][9:0]  cb_c;
  logic [15:0][9:0]  cr_c;
  logic [8:0][9:0]   above;
  logic [7:0][9:0]   left;
  logic [7:0][9:0]   luma_bottom;
  logic [7:0][9:0]   luma_right;
  logic [15:0][11:0] luma_sums;
  logic [3:0][9:0]   cb_bottom;
  logic [3:0][9:0]   cr_bottom;
  logic [3:0][9:0]   cb_right;
  logic [3:0][9:0]   cr_right;
  logic [15:0][14:0] cfl_ac;
  logic [9:0]        dc_cb;
  logic [9:0]        dc_cr;

  thebe_in u_in (
    .clk            (gated_clk),
    .clk_free       (clk),
    .rst            (rst),
    .port_rst       (rst),
    .cycle          (cycle),
    .stall_next     (hold),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_data       (blk_data),
    .admit          (admit),
    .stage_valid    (stage_valid),
    .job_waiting    (job_waiting),
    .busy           (busy),
    .waiting_header (waiting_header),
    .header_p       (header_p),
    .header_t       (header_t),
    .header_r       (header_r),
    .header_c       (header_c),
    .header_o       (header_o),
    .luma_p         (luma_p),
    .cb_c           (cb_c),
    .cr_c           (cr_c)
  );

  thebe_edge u_edge (
    .clk            (gated_clk),
    .clk_free       (clk),
    .test_mode      (1'b0),
    .rst            (rst),
    .stall          (stall),
    .cycle          (cycle),
    .job_waiting    (job_waiting),
    .waiting_header (waiting_header),
    .header_p       (header_p),
    .header_r       (header_r),
    .header_c       (header_c),
    .header_o       (header_o),
    .admit          (admit),
    .stage_valid    (stage_valid),
    .above          (above),
    .left           (left),
    .luma_bottom    (luma_bottom),
    .luma_right     (luma_right),
    .luma_sums      (luma_sums),
    .cb_bottom      (cb_bottom),
    .cr_bottom      (cr_bottom),
    .cb_right       (cb_right),
    .cr_right       (cr_right),
    .cfl_ac         (cfl_ac),
    .dc_cb          (dc_cb),
    .dc_cr          (dc_cr)
  );

  // ==========================================================================
  // Jobs and frame
  // ==========================================================================

  // The frame starts at block column frame_x0. Reconstruction equals the
  // source, so every neighbour is a frame pixel.
  int          job_count;
  int          job_x      [MAX_JOBS];
  int          job_y      [MAX_JOBS];
  job_header_t job_header [MAX_JOBS];
  int          frame_x0;
  int          tile_row_start;
  bit          isolated;
  int          luma_frame [MAX_ROWS * 8][MAX_COLUMNS * 8];
  int          cb_frame   [MAX_ROWS * 4][MAX_COLUMNS * 4];
  int          cr_frame   [MAX_ROWS * 4][MAX_COLUMNS * 4];

  int errors;
  int checks;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
    end
  endtask

  task automatic fill_frame();
    for (int row = 0; row < MAX_ROWS * 8; row++) begin
      for (int column = 0; column < MAX_COLUMNS * 8; column++) begin
        luma_frame[row][column] = int'($urandom_range(1023));
      end
    end
    for (int row = 0; row < MAX_ROWS * 4; row++) begin
      for (int column = 0; column < MAX_COLUMNS * 4; column++) begin
        cb_frame[row][column] = int'($urandom_range(1023));
        cr_frame[row][column] = int'($urandom_range(1023));
      end
    end
  endtask

  task automatic add_job(input int x, input int y);
    job_header_t header;
    header                 = '0;
    header.block_x         = 9'(x);
    header.block_y         = 10'(y);
    header.above_available = !isolated && (y > 0) && (y != tile_row_start);
    header.left_available  = !isolated && (x > frame_x0);
    header.alpha_start_cb  = 8'($urandom);
    header.alpha_start_cr  = 8'($urandom);
    header.lambda          = 16'($urandom);
    header.luma_dc_step    = 16'($urandom);
    header.luma_dc_recip   = 16'($urandom);
    header.luma_ac_step    = 16'($urandom);
    header.luma_ac_recip   = 16'($urandom);
    header.chroma_dc_step  = 16'($urandom);
    header.chroma_dc_recip = 16'($urandom);
    header.chroma_ac_step  = 16'($urandom);
    header.chroma_ac_recip = 16'($urandom);
    job_x[job_count]       = x;
    job_y[job_count]       = y;
    job_header[job_count]  = header;
    job_count++;
  endtask

  // Superblock order: anti-diagonals, row ascending, with the last six blocks
  // of each superblock interleaved with the first three of the next
  task automatic order_conforming(input int superblock_columns, input int superblock_rows);
    int superblock_count;
    int diagonal_r [64];
    int diagonal_c [64];
    int index;
    int sequence_r [64];
    int sequence_c [64];
    int previous_x;
    int previous_y;
    int current_x;
    int current_y;
    index = 0;
    for (int d = 0; d < 15; d++) begin
      for (int r = 0; r < 8; r++) begin
        if (d - r >= 0 && d - r < 8) begin
          diagonal_r[index] = r;
          diagonal_c[index] = d - r;
          index++;
        end
      end
    end
    sequence_r = diagonal_r;
    sequence_c = diagonal_c;
    superblock_count = superblock_columns * superblock_rows;
    job_count = 0;
    for (int s = 0; s < superblock_count; s++) begin
      current_x = frame_x0 + 8 * (s % superblock_columns);
      current_y = 8 * (s / superblock_columns);
      if (s == 0) begin
        for (int i = 0; i < 57; i++) add_job(current_x + sequence_c[i], current_y + sequence_r[i]);
      end else begin
        for (int i = 57; i <= 60; i++) add_job(previous_x + sequence_c[i], previous_y + sequence_r[i]);
        add_job(current_x + sequence_c[0], current_y + sequence_r[0]);
        add_job(previous_x + sequence_c[61], previous_y + sequence_r[61]);
        add_job(previous_x + sequence_c[62], previous_y + sequence_r[62]);
        add_job(current_x + sequence_c[1], current_y + sequence_r[1]);
        add_job(current_x + sequence_c[2], current_y + sequence_r[2]);
        add_job(previous_x + sequence_c[63], previous_y + sequence_r[63]);
        for (int i = 3; i < 57; i++) add_job(current_x + sequence_c[i], current_y + sequence_r[i]);
      end
      previous_x = current_x;
      previous_y = current_y;
    end
    for (int i = 57; i < 64; i++) add_job(previous_x + sequence_c[i], previous_y + sequence_r[i]);
  endtask

  task automatic order_raster(input int columns, input int rows);
    job_count = 0;
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < columns; x++) begin
        add_job(frame_x0 + x, y);
      end
    end
  endtask

  // Two block columns: column 0 down to row 7, then (1, k) and (0, k + 8)
  // alternate, so each (0, k + 8) follows a job of the same entry
  task automatic order_overlap();
    job_count = 0;
    for (int y = 0; y < 8; y++) add_job(frame_x0, y);
    for (int k = 0; k < 8; k++) begin
      add_job(frame_x0 + 1, k);
      add_job(frame_x0, k + 8);
    end
    for (int y = 8; y < 16; y++) add_job(frame_x0 + 1, y);
  endtask

  // Pairs of jobs that meet one clause of the admission rule each, outside
  // any order. Neighbours are unused, so both availability bits are low.
  task automatic order_clauses();
    int pairs [8][4] = '{
      '{ 5,  0,  6,  1},
      '{10,  3, 10,  4},
      '{15,  5, 16,  5},
      '{ 2,  2,  3, 10},
      '{20, 12, 22, 13},
      '{ 8, 17,  8,  9},
      '{12, 16, 12, 17},
      '{ 0, 23,  1,  7}
    };
    job_count = 0;
    for (int i = 0; i < 8; i++) begin
      add_job(frame_x0 + pairs[i][0], pairs[i][1]);
      add_job(frame_x0 + pairs[i][2], pairs[i][3]);
    end
  endtask

  function automatic logic [127:0] beat_data(input int job, input int beat);
    logic [7:0][15:0] field;
    job_header_t      header;
    int               row0;
    int               column0;
    header  = job_header[job];
    field   = '0;
    row0    = job_y[job];
    column0 = job_x[job] - frame_x0;
    case (beat)
      0: begin
        field[0] = 16'(header.block_x);
        field[1] = 16'(header.block_y);
        field[2] = {14'd0, header.left_available, header.above_available};
        field[3] = {header.alpha_start_cr, header.alpha_start_cb};
        field[4] = header.lambda;
      end
      1: begin
        field[0] = header.luma_dc_step;
        field[1] = header.luma_dc_recip;
        field[2] = header.luma_ac_step;
        field[3] = header.luma_ac_recip;
        field[4] = header.chroma_dc_step;
        field[5] = header.chroma_dc_recip;
        field[6] = header.chroma_ac_step;
        field[7] = header.chroma_ac_recip;
      end
      10, 11, 12, 13: begin
        for (int f = 0; f < 8; f++) begin
          int row;
          int column;
          row    = 4 * row0 + 2 * (beat % 2) + f / 4;
          column = 4 * column0 + f % 4;
          field[f] = 16'((beat < 12) ? cb_frame[row][column] : cr_frame[row][column]);
        end
      end
      default: begin
        for (int f = 0; f < 8; f++) begin
          field[f] = 16'(luma_frame[8 * row0 + beat - 2][8 * column0 + f]);
        end
      end
    endcase
    return field;
  endfunction

  // ==========================================================================
  // Controller
  // ==========================================================================

  logic driving;
  int   send_job;
  int   send_beat;
  int   valid_percent;
  int   beats_taken;

  always @(negedge clk) begin
    if (driving && send_job < job_count) begin
      blk_valid <= (send_job == 0 && send_beat == 0) || ($urandom_range(99) < valid_percent);
      blk_data  <= beat_data(send_job, send_beat);
    end else begin
      blk_valid <= 1'b0;
      blk_data  <= 'x;
    end
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  function automatic int luma_pixel(input int job, input int row, input int column);
    return luma_frame[8 * job_y[job] + row][8 * (job_x[job] - frame_x0) + column];
  endfunction

  function automatic int chroma_pixel(input int plane, input int job, input int row, input int column);
    int r;
    int c;
    r = 4 * job_y[job] + row;
    c = 4 * (job_x[job] - frame_x0) + column;
    return (plane == 0) ? cb_frame[r][c] : cr_frame[r][c];
  endfunction

  function automatic logic [8:0][9:0] reference_above(input int job);
    logic [8:0][9:0] result;
    bit have_above;
    bit have_left;
    have_above = job_header[job].above_available;
    have_left  = job_header[job].left_available;
    for (int i = 0; i < 8; i++) begin
      if (have_above)     result[i + 1] = 10'(luma_pixel(job, -1, i));
      else if (have_left) result[i + 1] = 10'(luma_pixel(job, 0, -1));
      else                result[i + 1] = 10'd511;
    end
    if (have_above && have_left) result[0] = 10'(luma_pixel(job, -1, -1));
    else if (have_above)         result[0] = 10'(luma_pixel(job, -1, 0));
    else if (have_left)          result[0] = 10'(luma_pixel(job, 0, -1));
    else                         result[0] = 10'd512;
    return result;
  endfunction

  function automatic logic [7:0][9:0] reference_left(input int job);
    logic [7:0][9:0] result;
    bit have_above;
    bit have_left;
    have_above = job_header[job].above_available;
    have_left  = job_header[job].left_available;
    for (int i = 0; i < 8; i++) begin
      if (have_left)       result[i] = 10'(luma_pixel(job, i, -1));
      else if (have_above) result[i] = 10'(luma_pixel(job, -1, 0));
      else                 result[i] = 10'd513;
    end
    return result;
  endfunction

  function automatic int reference_sum(input int job, input int u, input int v);
    return luma_pixel(job, 2 * u, 2 * v) + luma_pixel(job, 2 * u, 2 * v + 1)
         + luma_pixel(job, 2 * u + 1, 2 * v) + luma_pixel(job, 2 * u + 1, 2 * v + 1);
  endfunction

  function automatic logic [15:0][14:0] reference_ac(input int job);
    logic [15:0][14:0] result;
    int total;
    int average;
    total = 0;
    for (int i = 0; i < 16; i++) total += 2 * reference_sum(job, i / 4, i % 4);
    average = (total + 8) >>> 4;
    for (int i = 0; i < 16; i++) result[i] = 15'(2 * reference_sum(job, i / 4, i % 4) - average);
    return result;
  endfunction

  function automatic logic [9:0] reference_dc(input int job, input int plane);
    int above_sum;
    int left_sum;
    bit have_above;
    bit have_left;
    have_above = job_header[job].above_available;
    have_left  = job_header[job].left_available;
    above_sum  = 0;
    left_sum   = 0;
    for (int i = 0; i < 4; i++) begin
      if (have_above) above_sum += chroma_pixel(plane, job, -1, i);
      if (have_left)  left_sum  += chroma_pixel(plane, job, i, -1);
    end
    if (have_above && have_left) return 10'((above_sum + left_sum + 4) >> 3);
    if (have_above)              return 10'((above_sum + 2) >> 2);
    if (have_left)               return 10'((left_sum + 2) >> 2);
    return 10'd512;
  endfunction

  // Admission rule of the scoreboard, written from the specification
  int pipe [5];

  function automatic bit reference_blocked(input int job);
    bit blocked;
    int x;
    int y;
    blocked = 0;
    x = job_x[job];
    y = job_y[job];
    for (int s = P; s <= T; s++) begin
      if (pipe[s] >= 0) begin
        int sx;
        int sy;
        sx = job_x[pipe[s]];
        sy = job_y[pipe[s]];
        if ((sx == x - 1 && sy == y) || (sx == x && sy == y - 1) || (sx == x - 1 && sy == y - 1)) blocked = 1;
      end
    end
    for (int s = P; s <= C; s++) begin
      if (pipe[s] >= 0) begin
        int sy;
        sy = job_y[pipe[s]];
        if (sy % 8 == y % 8 && sy / 8 != y / 8) blocked = 1;
      end
    end
    return blocked;
  endfunction

  // ==========================================================================
  // Stand-in for the reconstruction edges
  // ==========================================================================

  int inject_job;

  always @(posedge clk) begin
    if (!rst && !stall) begin
      if (cycle == 7'(R_EDGE_READY - 1)) begin
        for (int i = 0; i < 8; i++) begin
          if (pipe[R] >= 0) begin
            luma_bottom[i] <= 10'(luma_pixel(pipe[R], 7, i));
            luma_right[i]  <= 10'(luma_pixel(pipe[R], i, 7));
          end else begin
            luma_bottom[i] <= 10'($urandom);
            luma_right[i]  <= 10'($urandom);
          end
        end
        for (int i = 0; i < 16; i++) begin
          luma_sums[i] <= (pipe[R] >= 0) ? 12'(reference_sum(pipe[R], i / 4, i % 4)) : 12'($urandom);
        end
        if (pipe[R] >= 0 && pipe[R] == inject_job) begin
          luma_bottom[3] <= 10'(luma_pixel(pipe[R], 7, 3) ^ 1);
        end
      end
      if (cycle == 7'(O_EDGE_READY - 1)) begin
        for (int i = 0; i < 4; i++) begin
          if (pipe[O] >= 0) begin
            cb_bottom[i] <= 10'(chroma_pixel(0, pipe[O], 3, i));
            cr_bottom[i] <= 10'(chroma_pixel(1, pipe[O], 3, i));
            cb_right[i]  <= 10'(chroma_pixel(0, pipe[O], i, 3));
            cr_right[i]  <= 10'(chroma_pixel(1, pipe[O], i, 3));
          end else begin
            cb_bottom[i] <= 10'($urandom);
            cr_bottom[i] <= 10'($urandom);
            cb_right[i]  <= 10'($urandom);
            cr_right[i]  <= 10'($urandom);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  int  next_job;
  int  last_beat_age;
  bit  waiting_at_decision;
  int  windows;
  int  bubbles;
  int  middle_bubbles;
  int  first_admit_window;
  int  last_admit_window;
  bit  verbose;
  bit  busy_expected;
  bit  beat_moved;

  task automatic check_p_outputs(input int job);
    logic [8:0][9:0] expected_above;
    logic [7:0][9:0] expected_left;
    expected_above = reference_above(job);
    expected_left  = reference_left(job);
    checks++;
    if (above !== expected_above) begin
      fail($sformatf("job %0d (%0d,%0d) above %h expected %h", job, job_x[job], job_y[job], above, expected_above));
    end
    if (left !== expected_left) begin
      fail($sformatf("job %0d (%0d,%0d) left %h expected %h", job, job_x[job], job_y[job], left, expected_left));
    end
  endtask

  task automatic check_c_outputs(input int job);
    logic [15:0][14:0] expected_ac;
    expected_ac = reference_ac(job);
    checks++;
    if (cfl_ac !== expected_ac) begin
      fail($sformatf("job %0d (%0d,%0d) AC %h expected %h", job, job_x[job], job_y[job], cfl_ac, expected_ac));
    end
    if (dc_cb !== reference_dc(job, 0) || dc_cr !== reference_dc(job, 1)) begin
      fail($sformatf("job %0d (%0d,%0d) DC %0d %0d expected %0d %0d", job, job_x[job], job_y[job],
                     dc_cb, dc_cr, reference_dc(job, 0), reference_dc(job, 1)));
    end
  endtask

  task automatic check_buffer();
    job_header_t stage_header [5];
    stage_header = '{header_p, header_t, header_r, header_c, header_o};
    for (int s = P; s <= O; s++) begin
      if (stage_valid[s] !== (pipe[s] >= 0)) begin
        fail($sformatf("stage %0d valid %b expected %b", s, stage_valid[s], pipe[s] >= 0));
      end
      if (pipe[s] >= 0 && stage_header[s] !== job_header[pipe[s]]) begin
        fail($sformatf("stage %0d header of job %0d wrong", s, pipe[s]));
      end
    end
    if (pipe[P] >= 0) begin
      for (int i = 0; i < 64; i++) begin
        if (luma_p[i] !== 10'(luma_pixel(pipe[P], i / 8, i % 8))) fail($sformatf("luma_p[%0d] of job %0d", i, pipe[P]));
      end
    end
    if (pipe[C] >= 0) begin
      for (int i = 0; i < 16; i++) begin
        if (cb_c[i] !== 10'(chroma_pixel(0, pipe[C], i / 4, i % 4))) fail($sformatf("cb_c[%0d] of job %0d", i, pipe[C]));
        if (cr_c[i] !== 10'(chroma_pixel(1, pipe[C], i / 4, i % 4))) fail($sformatf("cr_c[%0d] of job %0d", i, pipe[C]));
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      for (int s = P; s <= O; s++) pipe[s] = -1;
      next_job      = 0;
      last_beat_age = 0;
      send_job      = 0;
      send_beat     = 0;
      busy_expected = 1'b0;
      beat_moved    = 1'b0;
    end else begin
      if (!stall && send_job > next_job) last_beat_age++;

      // Busy is registered from the stage bits, the buffer and the beat
      // register
      if (!stall) begin
        if (busy !== busy_expected) fail($sformatf("busy %b expected %b", busy, busy_expected));
        busy_expected = (|stage_valid) || job_waiting || beat_moved || send_beat != 0;
        beat_moved    = blk_valid && blk_ready;
      end

      // Handshake
      if (blk_ready && stall) fail("blk_ready high while the stall is set");
      if (blk_valid && blk_ready) begin
        if (!driving) fail("beat taken while not driving");
        if (send_job != next_job) fail($sformatf("beat of job %0d taken while job %0d waits", send_job, next_job));
        beats_taken++;
        send_beat++;
        if (send_beat == INPUT_BEATS) begin
          send_beat     = 0;
          send_job++;
          last_beat_age = 0;
        end
      end

      if (!stall) begin
        // Buffer state against the beats sent
        if (job_waiting !== (send_job > next_job && last_beat_age >= 2)) begin
          fail($sformatf("job_waiting %b, job %0d sent %0d, age %0d", job_waiting, next_job, send_job > next_job, last_beat_age));
        end
        if (job_waiting && waiting_header !== job_header[next_job]) fail("waiting header wrong");

        case (cycle)
          7'(P_NB_READY): begin
            if (pipe[P] >= 0) check_p_outputs(pipe[P]);
          end
          7'(C_AC_READY): begin
            if (pipe[C] >= 0) check_c_outputs(pipe[C]);
          end
          7'd20: begin
            check_buffer();
          end
          7'd94: begin
            waiting_at_decision = job_waiting;
            if (admit) fail("admit outside cycle 95");
          end
          7'd95: begin
            bit expected;
            if (pipe[P] >= 0) check_p_outputs(pipe[P]);
            if (pipe[C] >= 0) check_c_outputs(pipe[C]);
            expected = waiting_at_decision && next_job < job_count && !reference_blocked(next_job);
            if (admit !== expected) fail($sformatf("admit %b expected %b for job %0d", admit, expected, next_job));
            windows++;
            if (admit) begin
              if (next_job == 0) first_admit_window = windows;
              last_admit_window = windows;
            end else if (next_job > 0 && next_job < job_count) begin
              bubbles++;
              if (next_job >= 64 && next_job < job_count - 7) middle_bubbles++;
              if (verbose) $display("bubble before job %0d (%0d,%0d), waiting %b", next_job, job_x[next_job], job_y[next_job], waiting_at_decision);
            end
            for (int s = O; s > P; s--) pipe[s] = pipe[s - 1];
            pipe[P] = admit ? next_job : -1;
            if (admit) next_job++;
          end
          default: begin
            if (admit) fail("admit outside cycle 95");
          end
        endcase
      end
    end
  end

  // Line-buffer and subsampled-luma writes only at their cycles, for a job
  always @(posedge clk) begin
    if (!rst && !stall) begin
      if ((u_edge.y0_request || u_edge.y1_request) && u_edge.luma_write) begin
        if (!(cycle inside {7'(R_LINE_WRITE), 7'(R_LINE_WRITE + 1)}) || pipe[R] < 0) fail("luma line write out of place");
        if (u_edge.y0_request && u_edge.y0_write_data[63:50] != 0) fail("luma word bits 63:50 not zero");
        if (u_edge.y1_request && u_edge.y1_write_data[63:50] != 0) fail("luma word bits 63:50 not zero");
      end
      if (u_edge.chroma_request && u_edge.chroma_write) begin
        if (!(cycle inside {7'(O_LINE_WRITE), 7'(O_LINE_WRITE + 1)}) || pipe[O] < 0) fail("chroma line write out of place");
        if (u_edge.cb_write_data[63:50] != 0 || u_edge.cr_write_data[63:50] != 0) fail("chroma word bits 63:50 not zero");
      end
      if (u_edge.sub_request && u_edge.sub_write) begin
        if (cycle != 7'(R_SUB_WRITE) || pipe[R] < 0) fail("subsampled-luma write out of place");
      end
    end
  end

  // Macro contents in the layout of the specification, once a job's writes
  // are done
  task automatic check_luma_memory(input int job);
    for (int i = 0; i < 8; i++) begin
      int          pixel;
      int          word;
      logic [63:0] data;
      pixel = 8 * job_x[job] + i;
      word  = pixel / 5;
      data  = (word % 2 == 0) ? u_edge.u_line_y0.u_macro.memory[word / 2] : u_edge.u_line_y1.u_macro.memory[word / 2];
      if (data[10 * (pixel % 5) +: 10] !== 10'(luma_pixel(job, 7, i)) || data[63:50] !== 14'd0) begin
        fail($sformatf("job %0d luma line-buffer pixel %0d wrong", job, pixel));
      end
    end
    for (int i = 0; i < 16; i++) begin
      logic [255:0] word;
      word = u_edge.u_sub.u_macro.memory[8 * (job_y[job] % 8) + job_x[job] % 8];
      if (word[16 * i +: 16] !== 16'(reference_sum(job, i / 4, i % 4))) begin
        fail($sformatf("job %0d subsampled-luma sum %0d wrong", job, i));
      end
    end
  endtask

  task automatic check_chroma_memory(input int job);
    for (int i = 0; i < 4; i++) begin
      int          pixel;
      logic [63:0] cb_word;
      logic [63:0] cr_word;
      pixel   = 4 * job_x[job] + i;
      cb_word = u_edge.u_line_cb.u_macro.memory[pixel / 5];
      cr_word = u_edge.u_line_cr.u_macro.memory[pixel / 5];
      if (cb_word[10 * (pixel % 5) +: 10] !== 10'(chroma_pixel(0, job, 3, i))
          || cr_word[10 * (pixel % 5) +: 10] !== 10'(chroma_pixel(1, job, 3, i))
          || cb_word[63:50] !== 14'd0 || cr_word[63:50] !== 14'd0) begin
        fail($sformatf("job %0d chroma line-buffer pixel %0d wrong", job, pixel));
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst && !stall) begin
      if (cycle == 7'(R_SUB_WRITE + 1) && pipe[R] >= 0) check_luma_memory(pipe[R]);
      if (cycle == 7'(O_LINE_WRITE + 2) && pipe[O] >= 0) check_chroma_memory(pipe[O]);
    end
  end

  // Every macro clock edge falls on a rising edge of clk. The macros would
  // read and write the same data on the falling edge, so only this shows a
  // gate fed the inverted clock.
  realtime clk_rise = -1.0;
  int      macro_edges [5] = '{0, 0, 0, 0, 0};

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  task automatic check_macro_edge(input int macro);
    string   names [5] = '{"u_line_y0", "u_line_y1", "u_line_cb", "u_line_cr", "u_sub"};
    realtime edge_time;
    edge_time = $realtime;
    #0.01;
    macro_edges[macro]++;
    if (clk_rise != edge_time || clk !== 1'b1) fail($sformatf("%s clock rose without a rising edge of clk", names[macro]));
  endtask

  always @(posedge u_edge.u_line_y0.u_macro.clk) check_macro_edge(0);
  always @(posedge u_edge.u_line_y1.u_macro.clk) check_macro_edge(1);
  always @(posedge u_edge.u_line_cb.u_macro.clk) check_macro_edge(2);
  always @(posedge u_edge.u_line_cr.u_macro.clk) check_macro_edge(3);
  always @(posedge u_edge.u_sub.u_macro.clk) check_macro_edge(4);

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Traffic is offered through the reset, so the first cycle after it ends
  // carries a beat.
  task automatic run_from_reset(input int reset_cycles);
    rst     = 1'b1;
    driving = 1'b1;
    windows        = 0;
    bubbles        = 0;
    middle_bubbles = 0;
    fill_frame();
    repeat (reset_cycles) @(negedge clk);
    rst = 1'b0;
    #1;
    if (blk_ready !== 1'b0) fail("blk_ready high in the first cycle after reset");
    if (!blk_valid) fail("no beat offered in the first cycle after reset");
    if (stage_valid !== 5'd0 || job_waiting !== 1'b0 || admit !== 1'b0 || busy !== 1'b0) fail("state left after reset");
  endtask

  task automatic wait_drained(input int limit_windows);
    int start;
    start = windows;
    while (!(next_job == job_count && pipe[P] < 0 && pipe[T] < 0 && pipe[R] < 0 && pipe[C] < 0 && pipe[O] < 0)) begin
      @(negedge clk);
      if (windows - start > limit_windows) begin
        fail("scenario did not finish");
        break;
      end
    end
    driving = 1'b0;
  endtask

  initial begin
    #20ms;
    fail("time limit reached");
    $display("FAIL thebe_edge_tb: %0d errors", errors);
    $finish;
  end

  int seed;
  int stalled_cycles;

  always @(posedge clk) begin
    if (stall) stalled_cycles++;
  end

  initial begin
    isolated       = 1'b0;
    stalled_cycles = 0;
    rst            = 1'b1;
    driving        = 1'b0;
    errors         = 0;
    checks         = 0;
    beats_taken    = 0;
    inject_job     = -1;
    hold_percent   = 5;
    void'($value$plusargs("inject=%d", inject_job));
    void'($value$plusargs("hold=%d", hold_percent));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    repeat (4) @(negedge clk);

    // Conforming order, 3 x 3 superblocks at the right edge of the tile
    // column, tile-row boundary at block row 16
    frame_x0       = 296;
    tile_row_start = 16;
    valid_percent  = 90;
    order_conforming(3, 3);
    run_from_reset(3);
    wait_drained(2000);
    // Three bubbles while the first superblock starts and three in the tail
    // of the last one, none between
    $display("conforming: %0d jobs, windows %0d to %0d, %0d bubbles, %0d between the first and last superblock",
             job_count, first_admit_window, last_admit_window, bubbles, middle_bubbles);
    if (last_admit_window - first_admit_window + 1 != job_count + 6 || bubbles != 6 || middle_bubbles != 0) begin
      fail($sformatf("conforming order took %0d bubbles, expected 6 at the ends only", bubbles));
    end

    // Raster order, a core reset in mid-traffic on the edge of a taken beat,
    // then a restart from the first block on a new frame
    frame_x0       = 0;
    tile_row_start = -1;
    valid_percent  = 100;
    order_raster(16, 16);
    run_from_reset(2);
    while (next_job < 40) @(negedge clk);
    do begin
      @(negedge clk);
      #1;
    end while (!(blk_valid && blk_ready));
    run_from_reset(2);
    wait_drained(2000);
    $display("raster: %0d jobs in %0d windows, %0d bubbles", job_count, last_admit_window - first_admit_window + 1, bubbles);

    // Superblock rows overlapped on one left-column entry
    frame_x0       = 100;
    tile_row_start = -1;
    valid_percent  = 90;
    order_overlap();
    run_from_reset(2);
    wait_drained(500);
    $display("overlap: %0d jobs in %0d windows, %0d bubbles", job_count, last_admit_window - first_admit_window + 1, bubbles);

    // One clause of the admission rule at a time
    frame_x0       = 0;
    tile_row_start = -1;
    isolated       = 1'b1;
    order_clauses();
    run_from_reset(2);
    wait_drained(200);
    isolated       = 1'b0;
    $display("clauses: %0d jobs in %0d windows, %0d bubbles", job_count, last_admit_window - first_admit_window + 1, bubbles);

    $display("%0d beats taken, %0d output checks, %0d stalled cycles", beats_taken, checks, stalled_cycles);
    $display("macro clock edges %0d %0d %0d %0d %0d", macro_edges[0], macro_edges[1], macro_edges[2],
             macro_edges[3], macro_edges[4]);
    if (checks == 0) fail("no output was checked");
    foreach (macro_edges[macro]) begin
      if (macro_edges[macro] == 0) fail("a macro clock never rose");
    end
    if (errors == 0) begin
      $display("PASS thebe_edge_tb");
    end else begin
      $display("FAIL thebe_edge_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
