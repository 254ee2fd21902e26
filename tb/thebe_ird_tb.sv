// ----------------------------------------------------------------------------
// thebe_ird_tb.sv  Lane testbench against model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_ird_tb;

  // ==========================================================================
  // Sizes, addresses and limits
  // ==========================================================================

  localparam int JOB_BEATS      = 14;
  localparam int RESULT_BEATS   = 26;
  localparam int TABLE_WORDS    = 32;
  localparam int MAX_JOBS       = 1024;
  localparam int WINDOW         = 96;
  localparam int BEAT_CYCLE     = 48;
  localparam int SWEEP_STEP     = 13;
  localparam int SWEEP_GAP      = 4;
  localparam int APB_TIMEOUT    = 200;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int WAIT_LIMIT     = 20000;
  localparam real PCLK_PERIOD   = 5.0;
  localparam real APB_DRIVE     = 1.0;

  localparam logic [11:0] STATUS_ADDRESS = 12'h080;
  localparam logic [11:0] ID_ADDRESS     = 12'h084;

  typedef enum int {
    STALL_QUIET,
    STALL_RANDOM,
    STALL_SWEEP,
    STALL_HOLD,
    STALL_FROZEN
  } stall_mode_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b1;
  logic         blk_valid   = 1'b0;
  logic         blk_ready;
  logic [127:0] blk_data    = '0;
  logic         res_valid;
  logic         res_ready   = 1'b1;
  logic [127:0] res_data;
  logic         hold        = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  thebe_ird dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk_data     (blk_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .hold         (hold),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings and case data
  // ==========================================================================

  string       test_name      = "";
  string       case_name      = "";
  string       reset_style    = "edge";
  string       stall_profile  = "";
  int          seed           = 1;
  int          job_limit      = 0;
  real         period_ns      = 0.909;
  real         clock_high_ns  = 0.454;
  real         clock_low_ns   = 0.455;
  real         drive_delay    = 0.18;
  real         sample_delay   = 0.09;

  logic [127:0] job_beats    [0:MAX_JOBS*JOB_BEATS-1];
  logic [127:0] result_beats [0:MAX_JOBS*RESULT_BEATS-1];
  logic [31:0]  rate_words   [0:TABLE_WORDS-1];
  logic [31:0]  meta_words   [0:2];
  int           job_count     = 0;
  int           restart_index = 0;
  int           alpha_count   = 0;

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  int     error_count = 0;
  longint cycle_count = 0;

  int     shown_count = 0;

  function automatic void fail(string message);
    error_count++;
    shown_count++;
    if (shown_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (shown_count == 41)
      $display("ERROR further errors not shown");
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  bit finished = 1'b0;

  // The simulator ends the run only at the end of the time step, so the
  // verdict is printed once and the caller is parked.
  task automatic finish_run();
    if (finished)
      wait (1'b0);
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
    wait (1'b0);
  endtask

  task automatic abandon(string message);
    fail(message);
    finish_run();
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private generator keeps every run repeatable for a given seed.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [127:0] random_beat();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic start_clocks();
    int  period_ps;
    real pclk_offset;

    period_ps     = $rtoi(period_ns * 1000.0 + 0.5);
    clock_high_ns = (period_ps / 2) / 1000.0;
    clock_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    drive_delay   = 0.2 * period_ns;
    sample_delay  = 0.1 * period_ns;
    pclk_offset   = 0.37 + 0.61 * (seed % 7);
    fork
      forever begin
        #(clock_low_ns) clk = 1'b1;
        #(clock_high_ns) clk = 1'b0;
      end
      begin
        #(pclk_offset);
        forever begin
          #(PCLK_PERIOD / 2.0) pclk = 1'b1;
          #(PCLK_PERIOD / 2.0) pclk = 1'b0;
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic int count_lines(string path);
    int    file;
    int    count;
    string line;

    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//")
        count++;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic load_case();
    string folder;
    int    lines;

    folder = {"tests/cases/", case_name, "/"};
    lines = count_lines({folder, "meta.hex"});
    if (lines < 3)
      abandon($sformatf("case %s: meta.hex missing or short (%0d lines)", case_name, lines));
    $readmemh({folder, "meta.hex"}, meta_words);
    job_count     = int'(meta_words[0]);
    restart_index = int'(meta_words[1]);
    alpha_count   = int'(meta_words[2]);
    if (job_count < 1 || job_count > MAX_JOBS)
      abandon($sformatf("case %s: job count %0d out of range", case_name, job_count));
    if (restart_index < 1 || restart_index > job_count)
      abandon($sformatf("case %s: restart index %0d out of range", case_name, restart_index));

    lines = count_lines({folder, "jobs.hex"});
    if (lines != job_count * JOB_BEATS)
      abandon($sformatf("case %s: jobs.hex has %0d beats, expected %0d", case_name, lines,
                        job_count * JOB_BEATS));
    lines = count_lines({folder, "results.hex"});
    if (lines != job_count * RESULT_BEATS)
      abandon($sformatf("case %s: results.hex has %0d beats, expected %0d", case_name, lines,
                        job_count * RESULT_BEATS));
    lines = count_lines({folder, "rate.hex"});
    if (lines != TABLE_WORDS)
      abandon($sformatf("case %s: rate.hex has %0d words, expected %0d", case_name, lines,
                        TABLE_WORDS));

    $readmemh({folder, "jobs.hex"}, job_beats);
    $readmemh({folder, "results.hex"}, result_beats);
    $readmemh({folder, "rate.hex"}, rate_words);

    if (job_limit > 0 && job_limit < job_count) begin
      if (restart_index < job_count)
        abandon("+jobs cannot shorten a case with a restart");
      job_count     = job_limit;
      restart_index = job_limit;
    end
    note($sformatf("case %s: %0d jobs, restart at %0d, K = %0d", case_name, job_count,
                   restart_index, alpha_count));
  endtask

  // ==========================================================================
  // Stream state, shared by the monitor, the drivers and the sequences
  // ==========================================================================

  longint      cycle_limit      = 400000;
  bit          checks_armed     = 1'b0;
  bit   [4:0]  reset_history    = 5'b00000;
  bit          stall_now        = 1'b0;
  bit          stall_before     = 1'b0;
  int          window_now       = 0;
  int          window_before    = 0;
  bit          phase_locked     = 1'b0;
  longint      unstalled_count  = 0;
  longint      last_progress    = 0;
  bit          traffic_on       = 1'b0;

  // input side
  int          next_beat        = 0;
  int          offered_beat     = -1;
  int          input_end        = 0;
  int          input_pause      = -1;
  int          gap_per_mille    = 0;
  int          accepted_beats   = 0;

  // result side
  int          expected_beat    = 0;
  int          expected_end     = 0;
  int          received_beats   = 0;
  int          results_done     = 0;
  int          mismatches       = 0;

  // throughput window
  int          figure_first     = -1;
  int          figure_last      = -1;
  longint      figure_start     = -1;
  longint      figure_end       = -1;

  // core reset observations
  int          reset_edges      = 0;
  bit          reset_edge_offer = 1'b0;

  // stall stimulus
  stall_mode_t stall_mode       = STALL_QUIET;
  int          hold_per_mille   = 0;
  int          hold_longest     = 1;
  int          ready_per_mille  = 0;
  int          ready_longest    = 1;
  int          hold_left        = 0;
  int          ready_low_left   = 0;
  int          since_hold       = 0;
  int          sweep_index      = 0;
  bit          sweep_covered [0:WINDOW-1][0:2];

  // previous sample
  bit          previous_res_valid  = 1'b0;
  bit          previous_res_ready  = 1'b0;
  bit          previous_res_taken  = 1'b0;
  logic [127:0] previous_res_data  = '0;
  bit          previous_blk_valid  = 1'b0;
  bit          previous_blk_ready  = 1'b0;
  logic [127:0] previous_blk_data  = '0;
  bit          previous_rules_off  = 1'b1;

  // outputs a moment after the edge
  bit          settled_seen        = 1'b0;
  bit          settled_reset_n     = 1'b0;
  logic        settled_blk_ready   = 1'b0;
  logic        settled_res_valid   = 1'b0;
  logic [127:0] settled_res_data   = '0;

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Samples are taken at the rising edge, before the design updates, so the
  // values seen belong to the cycle that the edge ends. The core reset takes
  // hold on the third edge after rst_n falls and lets go on the fifth edge
  // after it rises, so the outputs must be low when rst_n was low at any of
  // the third to fifth edges before.
  always @(posedge clk) begin : monitor
    bit must_be_low;
    bit edge_in_reset;
    bit rules_on;
    bit blk_taken;
    bit res_taken;
    bit presented;
    int result_index;

    cycle_count++;
    if (cycle_count == 3)
      checks_armed = 1'b1;
    must_be_low   = checks_armed && (reset_history[4:2] != 3'b000);
    edge_in_reset = !rst_n || (reset_history[3:0] != 4'b0000);

    if (!rst_n && !reset_history[0]) begin
      reset_edges++;
      reset_edge_offer = blk_valid && blk_ready;
    end

    // Outputs low during core reset
    if (must_be_low && (blk_ready || res_valid))
      fail($sformatf("core reset: blk_ready %0b res_valid %0b, both must be low", blk_ready,
                     res_valid));

    // Registered outputs
    if (checks_armed && settled_seen && settled_reset_n && rst_n && !must_be_low) begin
      if (blk_ready !== settled_blk_ready)
        fail("blk_ready changed between clock edges");
      if (res_valid !== settled_res_valid || res_data !== settled_res_data)
        fail("res_valid or res_data changed between clock edges");
    end

    // Input held back while the stall is set
    if (checks_armed && !must_be_low && stall_now && blk_ready)
      fail("blk_ready high while the stall register is set");

    // Valid and ready rules on both streams
    rules_on = checks_armed && !must_be_low && !edge_in_reset && !previous_rules_off;
    if (rules_on && previous_res_valid && !previous_res_ready) begin
      assert (res_valid && res_data === previous_res_data)
      else fail("result stream: beat withdrawn or changed before it was taken");
    end
    if (rules_on && previous_blk_valid && !previous_blk_ready) begin
      assert (blk_valid && blk_data === previous_blk_data)
      else fail("block stream: beat withdrawn or changed before it was taken");
    end

    // Handshakes
    blk_taken = checks_armed && blk_valid && blk_ready && !edge_in_reset;
    res_taken = checks_armed && res_valid && res_ready && !must_be_low;
    presented = checks_armed && res_valid && !must_be_low &&
                !(previous_res_valid && !previous_res_taken && !previous_rules_off);

    // First beat of a result: window phase and throughput
    if (presented && expected_beat < expected_end && expected_beat % RESULT_BEATS == 0) begin
      result_index = expected_beat / RESULT_BEATS;
      if (!phase_locked) begin
        phase_locked = 1'b1;
        window_before = BEAT_CYCLE;
        window_now = stall_before ? BEAT_CYCLE : BEAT_CYCLE + 1;
        note($sformatf("window phase taken from result %0d", result_index));
      end else if (window_before != BEAT_CYCLE) begin
        fail($sformatf("result %0d: first beat after window cycle %0d, expected %0d",
                       result_index, window_before, BEAT_CYCLE));
      end
      if (result_index == figure_first)
        figure_start = unstalled_count;
      if (result_index == figure_last)
        figure_end = unstalled_count;
    end

    // Result beats against the model
    if (res_taken) begin
      if (expected_beat >= expected_end) begin
        fail($sformatf("result beat %0h beyond the expected results", res_data));
      end else begin
        if (res_data !== result_beats[expected_beat]) begin
          mismatches++;
          if (mismatches <= 12)
            fail($sformatf("result %0d beat %0d: got %032h expected %032h",
                           expected_beat / RESULT_BEATS, expected_beat % RESULT_BEATS, res_data,
                           result_beats[expected_beat]));
          else
            error_count++;
        end
        expected_beat++;
        if (expected_beat % RESULT_BEATS == 0)
          results_done++;
      end
      received_beats++;
      last_progress = cycle_count;
    end

    if (blk_taken) begin
      if (offered_beat < 0) begin
        fail("block beat taken that the testbench did not offer");
      end else begin
        next_beat = offered_beat + 1;
        offered_beat = -1;
      end
      accepted_beats++;
      last_progress = cycle_count;
    end

    // Stall register and window counter as seen from the ports
    if (!stall_now)
      unstalled_count++;
    window_before = window_now;
    stall_before  = stall_now;
    if (edge_in_reset) begin
      stall_now    = 1'b0;
      window_now   = 0;
      phase_locked = 1'b0;
    end else begin
      if (!stall_now)
        window_now = (window_now + 1) % WINDOW;
      stall_now = hold || (res_valid && !res_ready);
    end

    // Watchdogs
    if (traffic_on && cycle_count - last_progress > longint'(PROGRESS_LIMIT))
      abandon($sformatf("watchdog: no beat moved for %0d cycles (results %0d of %0d)",
                        PROGRESS_LIMIT, expected_beat / RESULT_BEATS, job_count));
    if (cycle_count > cycle_limit)
      abandon($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));

    reset_history      = {reset_history[3:0], !rst_n};
    previous_res_valid = res_valid;
    previous_res_ready = res_ready;
    previous_res_taken = res_taken;
    previous_res_data  = res_data;
    previous_blk_valid = blk_valid;
    previous_blk_ready = blk_ready;
    previous_blk_data  = blk_data;
    previous_rules_off = must_be_low || edge_in_reset || !checks_armed;
  end

  always @(posedge clk) begin : settle
    #(sample_delay);
    settled_seen      = 1'b1;
    settled_reset_n   = rst_n;
    settled_blk_ready = blk_ready;
    settled_res_valid = res_valid;
    settled_res_data  = res_data;
  end

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  always @(posedge clk) begin : drivers
    #(drive_delay);
    drive_input();
    drive_stall();
  end

  task automatic drive_input();
    if (!rst_n) begin
      blk_valid    = 1'b0;
      blk_data     = random_beat();
      offered_beat = -1;
      return;
    end
    if (blk_valid && offered_beat >= 0)
      return;
    if (next_beat < input_end && (input_pause < 0 || next_beat < input_pause) &&
        random_below(1000) >= gap_per_mille) begin
      blk_valid    = 1'b1;
      blk_data     = job_beats[next_beat];
      offered_beat = next_beat;
    end else begin
      blk_valid    = 1'b0;
      blk_data     = random_beat();
      offered_beat = -1;
    end
  endtask

  task automatic drive_stall();
    int offset;
    int length;

    case (stall_mode)
      STALL_QUIET: begin
        hold_left      = 0;
        ready_low_left = 0;
        hold           = 1'b0;
        res_ready      = 1'b1;
      end
      STALL_HOLD: begin
        hold      = 1'b1;
        res_ready = 1'b1;
      end
      STALL_FROZEN: begin
        hold      = 1'b1;
        res_ready = 1'b0;
      end
      default: begin
        if (hold_left == 0) begin
          if (stall_mode == STALL_RANDOM) begin
            if (random_below(1000) < hold_per_mille)
              hold_left = 1 + random_below(hold_longest);
          end else begin
            offset = (SWEEP_STEP * sweep_index) % WINDOW;
            length = 1 + (sweep_index / WINDOW) % 3;
            if (phase_locked && since_hold >= SWEEP_GAP && window_now == offset) begin
              hold_left = length;
              sweep_covered[offset][length-1] = 1'b1;
              sweep_index++;
            end
          end
        end
        hold = hold_left > 0;
        if (hold_left > 0)
          hold_left--;
        since_hold = hold ? 0 : since_hold + 1;

        if (ready_low_left == 0 && random_below(1000) < ready_per_mille)
          ready_low_left = 1 + random_below(ready_longest);
        res_ready = ready_low_left == 0;
        if (ready_low_left > 0)
          ready_low_left--;
      end
    endcase
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit          apb_busy      = 1'b0;
  bit          apb_in_access = 1'b0;
  int          pclk_edges    = 0;
  realtime     pclk_rise     = 0.0;
  int          setup_edge    = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    pclk_rise = $realtime;
  end

  // Inputs change 1 ns after the rising edge of pclk, and the slave's
  // outputs are read at the falling edge, half a period before the edge that
  // completes the transfer.
  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, output bit completed);
    int waits;

    while (apb_busy)
      @(posedge pclk);
    apb_busy  = 1'b1;
    completed = 1'b0;
    error     = 1'b0;
    read_data = '0;

    @(posedge pclk);
    #(APB_DRIVE);
    if (presetn) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = write ? write_data : next_random();
      setup_edge  = pclk_edges + 1;
      @(posedge pclk);
      #(APB_DRIVE);
    end
    if (presetn) begin
      apb_penable   = 1'b1;
      apb_in_access = 1'b1;
      waits = 0;
      forever begin
        @(negedge pclk);
        if (!presetn)
          break;
        if (apb_pready) begin
          read_data = apb_prdata;
          error     = apb_pslverr;
          @(posedge pclk);
          completed = presetn;
          #(APB_DRIVE);
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s at %03h: no PREADY after %0d cycles", direction(write),
                         address, APB_TIMEOUT));
          break;
        end
      end
    end
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_in_access = 1'b0;
    apb_busy      = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output bit error);
    bit completed;

    apb_transfer(1'b0, address, '0, data, error, completed);
    if (!completed)
      fail($sformatf("APB read at %03h did not complete", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           output bit error);
    logic [31:0] unused;
    bit          completed;

    apb_transfer(1'b1, address, data, unused, error, completed);
    if (!completed)
      fail($sformatf("APB write at %03h did not complete", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    bit          error;

    apb_read(address, data, error);
    if (error || data !== expected)
      fail($sformatf("%s: read %03h gave %08h PSLVERR %0b, expected %08h PSLVERR 0", what,
                     address, data, error, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    bit          error;
    bit          completed;

    apb_transfer(write, address, next_random(), data, error, completed);
    if (!completed || !error)
      fail($sformatf("%s: %s at %03h ended without PSLVERR", what, direction(write),
                     address));
    if (!write && data !== 32'h0)
      fail($sformatf("%s: read at %03h with PSLVERR returned %08h, expected zero", what,
                     address, data));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;

    apb_read(STATUS_ADDRESS, status, error);
    if (error)
      fail("STATUS read ended with PSLVERR");
  endtask

  // Poll STATUS until the bit has the value, for at most the given reads.
  task automatic wait_status(input int bit_index, input bit value, input int reads,
                             input string what);
    logic [31:0] status;

    for (int attempt = 0; attempt < reads; attempt++) begin
      read_status(status);
      if (status[bit_index] == value)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d stayed %0b", what, bit_index, !value));
  endtask

  task automatic write_table();
    bit error;

    for (int word = 0; word < TABLE_WORDS; word++) begin
      apb_write(12'(4 * word), rate_words[word], error);
      if (error)
        fail($sformatf("RATE word %0d write ended with PSLVERR", word));
    end
    for (int word = 0; word < TABLE_WORDS; word++)
      expect_read(12'(4 * word), rate_words[word], "rate table read-back");
  endtask

  // ==========================================================================
  // Waiting on stream state
  // ==========================================================================

  task automatic wait_results(input int count, input string what);
    int guard;

    guard = 0;
    while (results_done < count) begin
      @(posedge clk);
      guard++;
      if (guard > 50 * WINDOW * (count + 8))
        abandon($sformatf("%s: waited too long for %0d results", what, count));
    end
  endtask

  task automatic wait_window(input int cycle, input string what);
    int guard;

    guard = 0;
    do begin
      @(posedge clk);
      guard++;
      if (guard > WAIT_LIMIT)
        abandon($sformatf("%s: window cycle %0d never came", what, cycle));
    end while (!(phase_locked && window_now == cycle));
  endtask

  task automatic wait_access(input string what);
    int guard;

    guard = 0;
    while (!apb_in_access) begin
      @(posedge clk);
      guard++;
      if (guard > WAIT_LIMIT)
        abandon($sformatf("%s: APB access phase never came", what));
    end
  endtask

  // ==========================================================================
  // Power-up and configuration
  // ==========================================================================

  task automatic power_up();
    logic [31:0] id;

    // Falling edges at a known time set both reset synchronizers.
    #(0.1);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (4)
      @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2)
      @(posedge pclk);

    wait_status(1, 1'b0, 20, "after power-up");
    wait_status(0, 1'b0, 1, "idle after power-up");
    id = {16'h5448, 8'h01, 8'(alpha_count)};
    expect_read(ID_ADDRESS, id, "ID");
    expect_error(1'b0, 12'h088, "unmapped address");
    expect_error(1'b0, 12'hffc, "unmapped address");
    expect_error(1'b1, 12'h100, "unmapped address");
    expect_error(1'b1, STATUS_ADDRESS, "write to STATUS");
    expect_error(1'b1, ID_ADDRESS, "write to ID");
    expect_read(ID_ADDRESS, id, "ID after a refused write");
    write_table();
  endtask

  task automatic start_traffic();
    input_end    = restart_index * JOB_BEATS;
    expected_end = restart_index * RESULT_BEATS;
    if (job_count >= 24) begin
      figure_first = 8;
      figure_last  = job_count - 8;
    end
    last_progress = cycle_count;
    traffic_on    = 1'b1;
  endtask

  task automatic set_random_stalls(input int hold_rate, input int hold_length,
                                   input int ready_rate, input int ready_length);
    hold_per_mille  = hold_rate;
    hold_longest    = hold_length;
    ready_per_mille = ready_rate;
    ready_longest   = ready_length;
    stall_mode      = STALL_RANDOM;
  endtask

  // ==========================================================================
  // Core reset in mid-traffic
  // ==========================================================================

  bit          pending_done      = 1'b0;
  bit          pending_error     = 1'b0;
  bit          pending_completed = 1'b0;

  task automatic pending_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          completed;

    pending_done = 1'b0;
    apb_transfer(1'b1, address, data, unused, error, completed);
    pending_error     = error;
    pending_completed = completed;
    pending_done      = 1'b1;
  endtask

  task automatic wait_pending(input string what);
    int guard;

    guard = 0;
    while (!pending_done) begin
      @(posedge pclk);
      guard++;
      if (guard > APB_TIMEOUT + 10)
        abandon($sformatf("%s: table write never ended", what));
    end
  endtask

  // Accesses while the core reset is applied: STATUS shows it, and table
  // reads and writes end with PSLVERR. The write comes last, so that its
  // address and data are what the APB side holds when the reset ends, and
  // the word must still be old afterwards.
  task automatic accesses_in_reset(input int word);
    repeat (4)
      @(posedge pclk);
    wait_status(1, 1'b1, 4, "core reset applied");
    expect_error(1'b0, 12'(4 * word), "table read during core reset");
    expect_error(1'b1, 12'(4 * word), "table write during core reset");
  endtask

  // The job sequence before the restart index is cut off by a core reset,
  // and the sequence from the restart index is sent from its first beat,
  // offered from the cycle in which rst_n rises. Style "edge" asserts the
  // reset with a block beat offered on an edge where blk_ready is high and a
  // result partly sent. Style "stall" asserts it while hold and a refused
  // result beat keep the stall set, and releases it with hold still high.
  task automatic core_reset_in_traffic();
    int  pause_beat;
    int  delay;
    int  guard;
    int  word;
    int  beats_before;
    int  since_access;
    bit  partial;
    bit  pending;
    bit  edge_style;
    bit  ready_to_fire;

    edge_style = reset_style != "stall";
    word       = 4 + seed % 8;
    delay      = seed % 4;
    wait_results(3, "core reset");
    if (results_done >= restart_index - 1)
      abandon("core reset: the first sequence ended before the reset");
    stall_mode = STALL_QUIET;

    if (edge_style) begin
      pause_beat = (next_beat / JOB_BEATS + (next_beat % JOB_BEATS >= 5 ? 1 : 0)) * JOB_BEATS + 7;
      if (pause_beat >= input_end)
        abandon("core reset: the first sequence is too short to pause in a job");
      input_pause = pause_beat;
      guard = 0;
      while (!(next_beat == pause_beat && offered_beat < 0)) begin
        @(posedge clk);
        guard++;
        if (guard > WAIT_LIMIT)
          abandon("core reset: input never reached the pause");
      end
    end

    // The table write of the same value starts so that its access phase
    // opens as the result beats begin, and the reset must come while it is
    // still pending. A window without a result is tried again.
    ready_to_fire = 1'b0;
    for (int attempt = 0; attempt < 8 && !ready_to_fire; attempt++) begin
      if (edge_style) begin
        wait_window(BEAT_CYCLE - 6, "core reset");
      end else begin
        guard = 0;
        while (!(expected_beat % RESULT_BEATS >= 2 && expected_beat % RESULT_BEATS <= 20)) begin
          @(posedge clk);
          guard++;
          if (guard > WAIT_LIMIT)
            abandon("core reset: no result was sent");
        end
        stall_mode = STALL_FROZEN;
        repeat (12)
          @(posedge clk);
      end
      fork
        pending_write(12'(4 * word), rate_words[word]);
      join_none
      wait_access("core reset");
      since_access = 0;
      while (apb_in_access && !ready_to_fire && since_access < 16) begin
        ready_to_fire = since_access >= delay &&
                        (!edge_style || (expected_beat % RESULT_BEATS != 0 && blk_ready));
        if (!ready_to_fire) begin
          @(posedge clk);
          since_access++;
        end
      end
      if (!ready_to_fire || !apb_in_access) begin
        ready_to_fire = 1'b0;
        wait_pending("core reset");
      end
    end
    if (!ready_to_fire)
      abandon("core reset: no window gave a pending table write with a result partly sent");

    @(negedge clk);
    partial = expected_beat % RESULT_BEATS != 0;
    pending = apb_in_access;
    beats_before = expected_beat;
    if (edge_style) begin
      blk_valid    = 1'b1;
      blk_data     = job_beats[pause_beat];
      offered_beat = pause_beat;
    end
    rst_n = 1'b0;
    @(posedge clk);
    #(sample_delay);
    note($sformatf("core reset after %0d results and %0d beats, beat offered on the reset edge %0b, table write pending %0b",
                   beats_before / RESULT_BEATS, beats_before % RESULT_BEATS, reset_edge_offer,
                   pending));
    if (edge_style && !reset_edge_offer)
      fail("core reset: the beat offered on the reset edge did not meet blk_ready");
    if (!partial)
      fail("core reset: no result was partly sent when the reset was applied");
    if (!pending)
      fail("core reset: the table write was not pending when the reset was applied");

    wait_pending("core reset");
    if (pending_completed && !pending_error)
      note("table write before the reset completed");
    else
      note("table write across the reset ended with PSLVERR");
    accesses_in_reset(word);
    repeat (3 + seed % 5)
      @(posedge clk);

    // Restart at a tile start
    @(negedge clk);
    input_pause   = -1;
    next_beat     = restart_index * JOB_BEATS;
    input_end     = job_count * JOB_BEATS;
    expected_beat = restart_index * RESULT_BEATS;
    expected_end  = job_count * RESULT_BEATS;
    blk_valid     = 1'b1;
    blk_data      = job_beats[next_beat];
    offered_beat  = next_beat;
    rst_n         = 1'b1;
    last_progress = cycle_count;

    if (!edge_style) begin
      repeat (40)
        @(posedge clk);
      if (next_beat != restart_index * JOB_BEATS)
        fail("core reset: a block beat was taken while hold was high");
    end
    set_random_stalls(15, 4, 30, 6);

    wait_status(1, 1'b0, 20, "after core reset");
    expect_read(12'(4 * word), rate_words[word], "table word written across the core reset");
  endtask

  // Core reset with no traffic, across a write of a new value: the word is
  // old or new, new if the write completed without PSLVERR.
  task automatic core_reset_idle();
    int          word;
    int          other;
    logic [31:0] fresh;
    logic [31:0] data;
    bit          error;
    string       outcome;
    string       age;

    word  = 16 + seed % 8;
    other = 28 + seed % 4;
    fresh = ~rate_words[word];
    fork
      pending_write(12'(4 * word), fresh);
    join_none
    wait_access("idle core reset");
    repeat (seed % 5)
      @(posedge clk);
    @(negedge clk);
    if (!apb_in_access)
      fail("idle core reset: the table write ended before the reset");
    rst_n = 1'b0;
    wait_pending("idle core reset");
    accesses_in_reset(other);
    @(negedge clk);
    rst_n = 1'b1;
    wait_status(1, 1'b0, 20, "after idle core reset");

    apb_read(12'(4 * word), data, error);
    if (error)
      fail("read after idle core reset ended with PSLVERR");
    if (pending_completed && !pending_error && data !== fresh)
      fail($sformatf("table write completed before the core reset but the word is %08h", data));
    if (data !== fresh && data !== rate_words[word])
      fail($sformatf("table word mixed by the core reset: %08h, old %08h, new %08h", data,
                     rate_words[word], fresh));
    outcome = pending_completed && !pending_error ? "completed" : "refused";
    age     = data === fresh ? "new" : "old";
    note($sformatf("idle core reset: table write %s, word %s", outcome, age));
    expect_read(12'(4 * other), rate_words[other], "word written while the core reset applied");
    apb_write(12'(4 * word), rate_words[word], error);
    expect_read(12'(4 * word), rate_words[word], "restored word");
  endtask

  // ==========================================================================
  // Core reset at the APB slave
  // ==========================================================================

  int          reset_change_edge = 0;

  // rst_n changes at a falling edge of clk clear of every pclk edge, so that
  // the pclk edges after the change are counted without a race.
  task automatic drive_core_reset(input bit level);
    realtime since_rise;

    do begin
      @(negedge clk);
      since_rise = $realtime - pclk_rise;
    end while (since_rise < 0.2 || since_rise > PCLK_PERIOD - 0.2);
    rst_n             = level;
    reset_change_edge = pclk_edges;
  endtask

  task automatic check_setup_edge(input int edge_number, input string what);
    if (setup_edge - reset_change_edge != edge_number)
      abandon($sformatf("%s: setup phase ended on pclk edge %0d after rst_n changed, not %0d",
                        what, setup_edge - reset_change_edge, edge_number));
  endtask

  // Edge 1 after a change is reached only by an access started before it.
  task automatic access_on_edge(input int edge_number, input bit write,
                                input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output bit error,
                                input string what);
    bit completed;

    repeat (edge_number - 2)
      @(posedge pclk);
    apb_transfer(write, address, write_data, read_data, error, completed);
    check_setup_edge(edge_number, what);
    if (!completed)
      fail($sformatf("%s: %s at %03h did not complete", what, direction(write), address));
  endtask

  task automatic status_on_edge(input int edge_number, input bit applied, input string what);
    logic [31:0] status;
    bit          error;

    access_on_edge(edge_number, 1'b0, STATUS_ADDRESS, '0, status, error, what);
    if (error || status[1] !== applied)
      fail($sformatf("%s: STATUS on pclk edge %0d gave bit 1 %0b PSLVERR %0b, expected %0b PSLVERR 0",
                     what, edge_number, status[1], error, applied));
  endtask

  task automatic refused_on_edge(input int edge_number, input int word, input string what);
    logic [31:0] data;
    bit          error;

    access_on_edge(edge_number, 1'b0, 12'(4 * word), '0, data, error, what);
    if (!error || data !== 32'h0)
      fail($sformatf("%s: table read on pclk edge %0d gave %08h PSLVERR %0b, expected PSLVERR",
                     what, edge_number, data, error));
  endtask

  // Through its own synchronizer and two plain flops of pclk, the core reset
  // holds at the APB slave from the third pclk edge after rst_n falls to the
  // fourth after it rises, and an access is judged on the edge that ends its
  // setup phase. A table write taken on the first or second edge after rst_n
  // falls cannot reach the core before the reset holds there, so it must end
  // with PSLVERR and leave the word old.
  task automatic core_reset_at_apb();
    int          word;
    int          write_edge;
    logic [31:0] fresh;
    logic [31:0] data;
    bit          error;

    // STATUS bit 1 on both sides of each change
    for (int late = 0; late < 2; late++) begin
      drive_core_reset(1'b0);
      status_on_edge(2 + late, late == 1, "core reset taking hold at the APB slave");
      repeat (4)
        @(posedge pclk);
      drive_core_reset(1'b1);
      status_on_edge(4 + late, late == 0, "core reset ending at the APB slave");
      repeat (4)
        @(posedge pclk);
    end

    // Table reads on the last edges of the reset
    word = 8 + seed % 8;
    drive_core_reset(1'b0);
    refused_on_edge(3, word, "table read as the core reset takes hold");
    repeat (4)
      @(posedge pclk);
    drive_core_reset(1'b1);
    refused_on_edge(4, word, "table read as the core reset ends");
    repeat (4)
      @(posedge pclk);

    // Table write taken after rst_n falls
    fresh      = ~rate_words[word];
    write_edge = 1 + seed % 2;
    @(posedge pclk);
    fork
      pending_write(12'(4 * word), fresh);
    join_none
    if (write_edge == 1)
      @(posedge pclk);
    drive_core_reset(1'b0);
    wait_pending("table write after rst_n fell");
    check_setup_edge(write_edge, "table write after rst_n fell");
    if (!pending_completed || !pending_error)
      fail($sformatf("table write on pclk edge %0d after rst_n fell ended without PSLVERR",
                     write_edge));
    repeat (4)
      @(posedge pclk);

    // First table read after the reset
    drive_core_reset(1'b1);
    access_on_edge(5, 1'b0, 12'(4 * word), '0, data, error, "first table read after the core reset");
    if (error || data !== rate_words[word])
      fail($sformatf("first table read after the core reset gave %08h PSLVERR %0b, expected the old word %08h PSLVERR 0",
                     data, error, rate_words[word]));
    note($sformatf("table write on pclk edge %0d after rst_n fell: refused %0b, word %s", write_edge,
                   pending_error, data === fresh ? "new" : "old"));
  endtask

  // ==========================================================================
  // APB reset and hold
  // ==========================================================================

  task automatic apb_reset_across_write(input int word, input logic [31:0] value,
                                        input int low_cycles);
    fork
      pending_write(12'(4 * word), value);
    join_none
    wait_access("APB reset");
    #(0.3 + 0.7 * (seed % 6));
    if (!apb_in_access)
      fail("APB reset: the table write ended before the reset");
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    wait_pending("APB reset");
    repeat (low_cycles)
      @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
  endtask

  // The table is loaded with hold high at power-up, and later written and
  // read while hold stops the pipeline in mid-traffic. The APB reset comes
  // in mid-traffic across a table write, and the first access after it
  // starts in the first pclk cycle after presetn rises.
  task automatic apb_sequence();
    logic [31:0] status;
    bit          error;
    int          beats_before;
    int          word;

    wait_results(3, "hold episode");
    stall_mode = STALL_HOLD;
    repeat (8)
      @(posedge clk);
    word = 3;
    apb_write(12'(4 * word), rate_words[word], error);
    if (error)
      fail("table write under hold ended with PSLVERR");
    expect_read(12'(4 * word), rate_words[word], "table read under hold");
    read_status(status);
    if (!status[0])
      fail("STATUS bit 0 low with jobs in flight under hold");
    if (!hold)
      fail("hold dropped during the hold episode");
    set_random_stalls(15, 4, 30, 6);

    wait_results(6, "APB reset");
    if (job_count - results_done < 8)
      abandon("APB reset: too few jobs left to see the core run on");
    beats_before = received_beats;
    apb_reset_across_write(7, rate_words[7], 40);
    if (received_beats == beats_before)
      fail("no result beat moved while the APB reset was applied");
    note($sformatf("%0d result beats moved during the APB reset", received_beats - beats_before));
    expect_read(ID_ADDRESS, {16'h5448, 8'h01, 8'(alpha_count)}, "first access after APB reset");
    expect_read(12'(4 * 7), rate_words[7], "table word across APB reset");
  endtask

  task automatic apb_reset_idle();
    int          word;
    logic [31:0] fresh;
    logic [31:0] data;
    bit          error;
    string       age;

    word  = 11;
    fresh = rate_words[word] ^ 32'ha5a5_a5a5;
    apb_reset_across_write(word, fresh, 6);
    apb_read(12'(4 * word), data, error);
    if (error)
      fail("first access after idle APB reset ended with PSLVERR");
    if (data !== fresh && data !== rate_words[word])
      fail($sformatf("table word mixed by the APB reset: %08h, old %08h, new %08h", data,
                     rate_words[word], fresh));
    age = data === fresh ? "new" : "old";
    note($sformatf("idle APB reset: word %s", age));
    apb_write(12'(4 * word), rate_words[word], error);
    expect_read(12'(4 * word), rate_words[word], "restored word");
  endtask

  // ==========================================================================
  // Checks in flight and at the end
  // ==========================================================================

  task automatic status_in_flight();
    logic [31:0] status;

    if (job_count < 8)
      return;
    wait_results(2, "STATUS in flight");
    if (expected_beat >= expected_end - 2 * RESULT_BEATS)
      return;
    read_status(status);
    if (!status[0])
      fail("STATUS bit 0 low with jobs in flight");
    if (status[1])
      fail("STATUS bit 1 high without a core reset");
  endtask

  task automatic drain();
    int guard;

    guard = 0;
    while (expected_beat < expected_end || next_beat < input_end) begin
      @(posedge clk);
      guard++;
      if (guard > 400 * WINDOW * (job_count + 8))
        abandon("drain: results never completed");
    end
    traffic_on = 1'b0;
    stall_mode = STALL_QUIET;
    repeat (3 * WINDOW)
      @(posedge clk);
    if (res_valid)
      fail("res_valid high after the last result");
    wait_status(0, 1'b0, 40, "idle after the last result");
    note($sformatf("%0d results, %0d result beats and %0d block beats taken, %0d mismatching beats",
                   results_done, received_beats, accepted_beats, mismatches));
  endtask

  task automatic report_sweep();
    int missing;

    missing = 0;
    for (int offset = 0; offset < WINDOW; offset++)
      for (int length = 0; length < 3; length++)
        if (!sweep_covered[offset][length])
          missing++;
    note($sformatf("hold pulses: %0d, %0d of %0d offset and length pairs covered", sweep_index,
                   3 * WINDOW - missing, 3 * WINDOW));
    if (missing != 0)
      fail($sformatf("hold sweep left %0d offset and length pairs out", missing));
  endtask

  task automatic report_figure();
    real interval;

    if (figure_start < 0 || figure_end < 0) begin
      fail("throughput: first beats of results 8 and N-8 not both seen");
      return;
    end
    interval = real'(figure_end - figure_start) / real'(figure_last - figure_first);
    if (interval == $floor(interval))
      $display("FIGURE block_interval_cycles %0d", $rtoi(interval));
    else
      $display("FIGURE block_interval_cycles %0.2f", interval);
    note($sformatf("%0d unstalled cycles from result %0d to result %0d",
                   figure_end - figure_start, figure_first, figure_last));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    for (int offset = 0; offset < WINDOW; offset++)
      for (int length = 0; length < 3; length++)
        sweep_covered[offset][length] = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("jobs=%d", job_limit));
    void'($value$plusargs("reset=%s", reset_style));
    void'($value$plusargs("stall=%s", stall_profile));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name == "stalls" ? "workload" : test_name;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    note($sformatf("test %s, case %s, seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name,
                   case_name, seed, period_ns, PCLK_PERIOD));

    if (!(test_name inside {"workload", "stalls", "availability", "raster", "overlap", "reset",
                            "alpha", "extreme", "apb", "flow"}))
      abandon($sformatf("unknown test %s", test_name));
    load_case();
    if (test_name == "reset" && restart_index >= job_count)
      abandon("test reset needs a case with a restart");
    cycle_limit = 20000 + longint'(job_count) * WINDOW * 4;

    start_clocks();
    if (test_name == "apb")
      stall_mode = STALL_HOLD;
    power_up();
    if (test_name == "apb" && !hold)
      fail("hold was not high while the table was loaded");

    case (test_name)
      "workload": set_random_stalls(25, 8, 30, 10);
      "stalls": begin
        stall_mode      = STALL_SWEEP;
        ready_per_mille = 40;
        ready_longest   = 12;
      end
      default: begin
        set_random_stalls(15, 4, 30, 6);
        gap_per_mille = 50;
      end
    endcase

    // Short, frequent refusals make res_ready change from cycle to cycle.
    if (stall_profile == "heavy") begin
      set_random_stalls(60, 3, 300, 2);
      gap_per_mille = 200;
    end
    start_traffic();

    fork
      status_in_flight();
    join_none
    if (restart_index < job_count)
      core_reset_in_traffic();
    if (test_name == "apb")
      apb_sequence();
    drain();

    if (test_name == "reset") begin
      core_reset_idle();
      core_reset_at_apb();
    end
    if (test_name == "apb")
      apb_reset_idle();
    if (test_name == "stalls")
      report_sweep();
    if (test_name == "workload")
      report_figure();
    finish_run();
  end

endmodule
