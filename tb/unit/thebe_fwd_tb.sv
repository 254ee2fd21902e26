// ----------------------------------------------------------------------------
// thebe_fwd_tb.sv  Forward-path unit test against model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_fwd_tb;

  import thebe_pkg::*;

  localparam int          MAX_WINDOWS  = 2048;
  localparam int          RECORD       = 226;
  localparam int          TABLE_BASE   = 2;
  localparam int          RECORD_BASE  = 130;
  localparam logic [63:0] MAGIC        = 64'h4657_4432;
  localparam int          REPORT_LIMIT = 12;

  // Lane cases, as written by thebe_fwd_vectors.py: coefficient, recip, step,
  // level and square
  localparam logic [63:0] LANE_MAGIC     = 64'h4657_4C31;
  localparam int          MAX_LANE_CASES = 4096;
  localparam int          LANE_RECORD    = 5;
  localparam int          LANE_SQUARE    = 8;
  localparam int          LANE_LEVEL     = 9;

  // Record layout, as written by thebe_fwd_vectors.py
  localparam int WORDS_A           = 0;
  localparam int WORDS_B           = 40;
  localparam int LUMA_PARAMETERS   = 80;
  localparam int CHROMA_PARAMETERS = 85;
  localparam int CB_RESIDUAL       = 90;
  localparam int CR_RESIDUAL       = 106;
  localparam int LUMA_RESULT       = 122;
  localparam int LUMA_LEVELS       = 126;
  localparam int CHROMA_RESULT     = 190;
  localparam int CB_LEVELS         = 194;
  localparam int CR_LEVELS         = 210;

  // Schedule seen at the ports. The best set is the luma decision from
  // R 20 up to the edge that ends R 50, where the next job's mode 0 closes.
  localparam int READ_END        = 80;
  localparam int CHROMA_FEED     = 78;
  localparam int LUMA_VALID      = R_DECISION;
  localparam int LUMA_LAST       = R_LUMA_CARRY;
  localparam int CHROMA_VALID    = O_DECISION;

  logic              clk = 1'b0;
  logic [6:0]        cycle;
  logic              slot;
  job_header_t       header_t;
  job_header_t       header_c;
  logic              resid_a_read;
  logic [6:0]        resid_a_address;
  logic              resid_b_read;
  logic [6:0]        resid_b_address;
  logic [63:0]       resid_a_data;
  logic [63:0]       resid_b_data;
  logic [15:0][10:0] cb_residual;
  logic [15:0][10:0] cr_residual;
  logic [3:0][6:0]   rate_index;
  logic [3:0][7:0]   rate_entry;
  logic [2:0]        best_mode;
  logic [63:0][15:0] best_levels;
  logic [31:0]       best_dist;
  logic [15:0]       best_rate;
  logic [31:0]       best_cost;
  logic [15:0][15:0] cb_levels;
  logic [15:0][15:0] cr_levels;
  logic [15:0]       cb_rate;
  logic [15:0]       cr_rate;
  logic [31:0]       cb_cost;
  logic [31:0]       cr_cost;

  logic [63:0] vectors [RECORD_BASE + MAX_WINDOWS * RECORD];
  logic [7:0]  rate_table [128];
  logic [63:0] memory_a [128];
  logic [63:0] memory_b [128];

  int windows;
  int window;
  int passed;
  int failed;
  int reads_checked;
  bit running;

  logic [63:0] lane_vectors [2 + MAX_LANE_CASES * LANE_RECORD];
  logic [17:0] lane_coefficient;
  logic [15:0] lane_recip;
  logic [15:0] lane_step;
  logic [6:0]  lane_rate_index;
  logic [8:0]  lane_rate;
  logic [31:0] lane_square;
  logic [15:0] lane_level;
  int          lane_cases;
  int          lane_tick;
  int          lane_checked;
  int          lane_failed;

  always #0.5 clk = ~clk;

  thebe_fwd dut (
    .clk             (clk),
    .cycle           (cycle),
    .slot            (slot),
    .header_t        (header_t),
    .header_c        (header_c),
    .resid_a_read    (resid_a_read),
    .resid_a_address (resid_a_address),
    .resid_b_read    (resid_b_read),
    .resid_b_address (resid_b_address),
    .resid_a_data    (resid_a_data),
    .resid_b_data    (resid_b_data),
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

  // The column pass never gives a magnitude above 65,522, so the clip values
  // of the dequantizer show in the square only when a lone lane is driven
  // with larger ones.
  thebe_fwd_lane u_lone_lane (
    .clk          (clk),
    .coefficient  (lane_coefficient),
    .recip        (lane_recip),
    .rate_context (3'd0),
    .step         (lane_step),
    .rate_index   (lane_rate_index),
    .rate_entry   (8'd0),
    .rate         (lane_rate),
    .square       (lane_square),
    .level        (lane_level)
  );

  function automatic logic [63:0] value(int record, int offset);
    return vectors[RECORD_BASE + record * RECORD + offset];
  endfunction

  function automatic logic in_run(int record);
    return record >= 0 && record < windows;
  endfunction

  // ==========================================================================
  // Window counter, slot and stage inputs
  // ==========================================================================

  function automatic job_header_t header_for(int record, int base);
    job_header_t header;
    header = job_header_t'($bits(job_header_t)'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom}));
    if (in_run(record)) begin
      header.lambda          = value(record, base)[15:0];
      header.luma_dc_step    = value(record, base + 1)[15:0];
      header.luma_dc_recip   = value(record, base + 2)[15:0];
      header.luma_ac_step    = value(record, base + 3)[15:0];
      header.luma_ac_recip   = value(record, base + 4)[15:0];
      header.chroma_dc_step  = value(record, base + 1)[15:0];
      header.chroma_dc_recip = value(record, base + 2)[15:0];
      header.chroma_ac_step  = value(record, base + 3)[15:0];
      header.chroma_ac_recip = value(record, base + 4)[15:0];
    end
    return header;
  endfunction

  // The luma fields of header_t and the chroma fields of header_c are the
  // ones in use. The others carry the same record's values of the other kind
  // and must be ignored.
  function automatic job_header_t luma_header(int record);
    job_header_t header;
    job_header_t other;
    header = header_for(record, LUMA_PARAMETERS);
    other  = header_for(record, CHROMA_PARAMETERS);
    header.chroma_dc_step  = other.chroma_dc_step;
    header.chroma_dc_recip = other.chroma_dc_recip;
    header.chroma_ac_step  = other.chroma_ac_step;
    header.chroma_ac_recip = other.chroma_ac_recip;
    return header;
  endfunction

  function automatic job_header_t chroma_header(int record);
    job_header_t header;
    job_header_t other;
    header = header_for(record, CHROMA_PARAMETERS);
    other  = header_for(record, LUMA_PARAMETERS);
    header.luma_dc_step  = other.luma_dc_step;
    header.luma_dc_recip = other.luma_dc_recip;
    header.luma_ac_step  = other.luma_ac_step;
    header.luma_ac_recip = other.luma_ac_recip;
    return header;
  endfunction

  always_ff @(posedge clk) begin
    if (running) begin
      if (cycle == 7'(WINDOW - 1)) begin
        cycle    <= '0;
        slot     <= ~slot;
        window   <= window + 1;
        header_t <= luma_header(window + 1);
        header_c <= chroma_header(window + 1);
      end else begin
        cycle <= cycle + 7'd1;
      end
      if (cycle == 7'(CHROMA_FEED - 1)) begin
        for (int i = 0; i < 16; i++) begin
          cb_residual[i] <= in_run(window) ? value(window, CB_RESIDUAL + i)[10:0] : 11'($urandom);
          cr_residual[i] <= in_run(window) ? value(window, CR_RESIDUAL + i)[10:0] : 11'($urandom);
        end
      end
    end
  end

  // ==========================================================================
  // Residual macros and rate table
  // ==========================================================================

  // At the start of each window the slot of stage T is loaded with the job's
  // words and the other slot with noise. Other readers take each macro on
  // about half of the cycles the forward path leaves free, so its read data
  // may last only one cycle.
  always @(negedge clk) begin
    if (running && cycle == 7'd0) begin
      for (int address = 0; address < 64; address++) begin
        memory_a[{~slot, 6'(address)}] = (address < 40 && in_run(window)) ? value(window, WORDS_A + address)
                                                                          : {$urandom, $urandom};
        memory_b[{~slot, 6'(address)}] = (address < 40 && in_run(window)) ? value(window, WORDS_B + address)
                                                                          : {$urandom, $urandom};
        memory_a[{slot, 6'(address)}]  = {$urandom, $urandom};
        memory_b[{slot, 6'(address)}]  = {$urandom, $urandom};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resid_a_read) begin
      resid_a_data <= memory_a[resid_a_address];
    end else if ($urandom_range(1) == 1) begin
      resid_a_data <= memory_a[7'($urandom)];
    end
    if (resid_b_read) begin
      resid_b_data <= memory_b[resid_b_address];
    end else if ($urandom_range(1) == 1) begin
      resid_b_data <= memory_b[7'($urandom)];
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_rate
    assign rate_entry[port] = rate_table[rate_index[port]];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic report(string what, int record, int index, longint got, longint want);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("MISMATCH window %0d cycle %0d record %0d %s[%0d]: got %0d expected %0d",
               window, cycle, record, what, index, got, want);
    end
  endtask

  task automatic compare(string what, int record, int index, longint got, longint want);
    if (got != want) begin
      report(what, record, index, got, want);
    end
  endtask

  function automatic longint signed_value(logic [63:0] raw, int bits);
    longint result;
    result = longint'(raw << (64 - bits)) >>> (64 - bits);
    return result;
  endfunction

  task automatic check_reads();
    logic [6:0] address;
    address = {~slot, cycle[6:1]};
    reads_checked++;
    if (cycle < READ_END) begin
      if (resid_a_read != !cycle[0] || resid_b_read != cycle[0]) begin
        report("read request", -1, int'(cycle), {resid_a_read, resid_b_read}, {!cycle[0], cycle[0]});
      end
      if (resid_a_read && resid_a_address != address) begin
        report("A address", -1, int'(cycle), resid_a_address, address);
      end
      if (resid_b_read && resid_b_address != address) begin
        report("B address", -1, int'(cycle), resid_b_address, address);
      end
    end else if (resid_a_read || resid_b_read) begin
      report("read request", -1, int'(cycle), {resid_a_read, resid_b_read}, 0);
    end
  endtask

  task automatic check_luma(int record);
    int failures_before;
    failures_before = failed;
    compare("best_mode", record, 0, best_mode, value(record, LUMA_RESULT));
    compare("best_dist", record, 0, best_dist, value(record, LUMA_RESULT + 1));
    compare("best_rate", record, 0, best_rate, value(record, LUMA_RESULT + 2));
    compare("best_cost", record, 0, best_cost, value(record, LUMA_RESULT + 3));
    for (int i = 0; i < 64; i++) begin
      compare("best_levels", record, i, signed_value(64'(best_levels[i]), 16),
              signed_value(value(record, LUMA_LEVELS + i), 64));
    end
    if (failed == failures_before) begin
      passed++;
    end
  endtask

  task automatic check_chroma(int record);
    int failures_before;
    failures_before = failed;
    compare("cb_rate", record, 0, cb_rate, value(record, CHROMA_RESULT));
    compare("cb_cost", record, 0, cb_cost, value(record, CHROMA_RESULT + 1));
    compare("cr_rate", record, 0, cr_rate, value(record, CHROMA_RESULT + 2));
    compare("cr_cost", record, 0, cr_cost, value(record, CHROMA_RESULT + 3));
    for (int i = 0; i < 16; i++) begin
      compare("cb_levels", record, i, signed_value(64'(cb_levels[i]), 16),
              signed_value(value(record, CB_LEVELS + i), 64));
      compare("cr_levels", record, i, signed_value(64'(cr_levels[i]), 16),
              signed_value(value(record, CR_LEVELS + i), 64));
    end
    if (failed == failures_before) begin
      passed++;
    end
  endtask

  // Every output is checked in every cycle of its hold, which also shows
  // that it is stable from the cycle it becomes valid.
  always @(negedge clk) begin
    int chroma_record;
    if (running) begin
      check_reads();
      chroma_record = (int'(cycle) >= CHROMA_VALID) ? window - 1 : window - 2;
      if (in_run(window - 1) && int'(cycle) >= LUMA_VALID && int'(cycle) <= LUMA_LAST) begin
        check_luma(window - 1);
      end
      if (in_run(chroma_record)) begin
        check_chroma(chroma_record);
      end
    end
  end

  // ==========================================================================
  // Lone lane
  // ==========================================================================

  function automatic logic [63:0] lane_value(int index, int field);
    if (index < 0 || index >= lane_cases) begin
      return {$urandom, $urandom};
    end
    return lane_vectors[2 + index * LANE_RECORD + field];
  endfunction

  // Case n is on the coefficient input in tick n, its recip in tick n + 1 and
  // its step in tick n + 3
  always_ff @(posedge clk) begin
    if (running) begin
      lane_tick        <= lane_tick + 1;
      lane_coefficient <= lane_value(lane_tick + 1, 0)[17:0];
      lane_recip       <= lane_value(lane_tick, 1)[15:0];
      lane_step        <= lane_value(lane_tick - 2, 2)[15:0];
    end
  end

  task automatic check_lane(string what, int index, longint got, longint want);
    lane_checked++;
    if (got != want) begin
      lane_failed++;
      failed++;
      if (lane_failed <= REPORT_LIMIT) begin
        $display("MISMATCH lane case %0d %s: got %0d expected %0d (coefficient %0d, recip %0d, step %0d)",
                 index, what, got, want, signed_value(lane_value(index, 0), 64), lane_value(index, 1),
                 lane_value(index, 2));
      end
    end
  endtask

  always @(negedge clk) begin
    int index;
    if (running) begin
      index = lane_tick - LANE_SQUARE;
      if (index >= 0 && index < lane_cases) begin
        check_lane("square", index, lane_square, lane_value(index, 4));
      end
      index = lane_tick - LANE_LEVEL;
      if (index >= 0 && index < lane_cases) begin
        check_lane("level", index, signed_value(64'(lane_level), 16), signed_value(lane_value(index, 3), 64));
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string path;
    string lane_path;
    running = 1'b0;
    passed  = 0;
    failed  = 0;
    reads_checked = 0;
    lane_tick     = -1;
    lane_checked  = 0;
    lane_failed   = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "thebe_fwd_vectors.hex";
    end
    vectors[0] = '0;
    $readmemh(path, vectors);
    if (vectors[0] !== MAGIC) begin
      $display("thebe_fwd_tb: vector file %s missing or malformed", path);
      $fatal(1);
    end
    windows = int'(vectors[1]);
    if (windows < 1 || windows > MAX_WINDOWS) begin
      $display("thebe_fwd_tb: bad window count %0d", windows);
      $fatal(1);
    end
    for (int entry = 0; entry < 128; entry++) begin
      rate_table[entry] = vectors[TABLE_BASE + entry][7:0];
    end

    if (!$value$plusargs("lane_vectors=%s", lane_path)) begin
      lane_path = "thebe_fwd_lane_vectors.hex";
    end
    lane_vectors[0] = '0;
    $readmemh(lane_path, lane_vectors);
    if (lane_vectors[0] !== LANE_MAGIC) begin
      $display("thebe_fwd_tb: lane vector file %s missing or malformed", lane_path);
      $fatal(1);
    end
    lane_cases = int'(lane_vectors[1]);
    if (lane_cases < 1 || lane_cases > MAX_LANE_CASES) begin
      $display("thebe_fwd_tb: bad lane case count %0d", lane_cases);
      $fatal(1);
    end

    // Start in the last cycle of a window without a job, so that the reads
    // of the first window are requested on time
    cycle       = 7'(WINDOW - 1);
    slot        = 1'b1;
    window      = -1;
    header_t    = luma_header(-1);
    header_c    = chroma_header(-1);
    cb_residual = '0;
    cr_residual = '0;
    lane_coefficient = lane_value(0, 0)[17:0];
    running     = 1'b1;

    wait (window == windows + 2 && lane_tick > lane_cases + LANE_LEVEL);
    @(negedge clk);
    running = 1'b0;

    $display("thebe_fwd_tb: %0d windows, %0d read cycles checked", windows, reads_checked);
    $display("thebe_fwd_tb: lane %0d cases, %0d checks, %0d failed", lane_cases, lane_checked, lane_failed);
    $display("thebe_fwd_tb: %0d passed, %0d failed", passed, failed);
    if (lane_checked != 2 * lane_cases) begin
      $display("thebe_fwd_tb: %0d lane checks, expected %0d", lane_checked, 2 * lane_cases);
      $fatal(1);
    end
    if (failed != 0 || passed == 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
