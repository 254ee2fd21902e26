// ----------------------------------------------------------------------------
// thebe_cfl_tb.sv  CfL array unit testbench against model vectors
// ----------------------------------------------------------------------------

module thebe_cfl_tb
  import thebe_pkg::*;
#(
  parameter int ALPHA_COUNT = ALPHAS,
  parameter int PIXELS      = ALPHA_PIXELS
);

  localparam int CASE_WORDS = 118;
  localparam int MAX_CASES  = 4096;
  localparam int MEMORY     = 1 + MAX_CASES * CASE_WORDS;

  // Survivor pixels shift into the held registers one group a cycle up to
  // C 77, so prediction and residual stay valid only up to the cycle before
  // the next job's first shift (O 61 at one pixel a cycle). The alpha holds
  // for a whole window.
  localparam int HELD_LAST  = C_SURVIVOR - 16 / PIXELS - 1;

  // Stage C window, one case per window
  logic              clk = 1'b0;
  logic [6:0]        cycle;
  int                window;
  job_header_t       header_c;
  logic [15:0][14:0] ac;
  logic [9:0]        dc_cb;
  logic [9:0]        dc_cr;
  logic [15:0][9:0]  cb_src;
  logic [15:0][9:0]  cr_src;
  logic [5:0]        cb_alpha;
  logic [5:0]        cr_alpha;
  logic [15:0][9:0]  cb_pred;
  logic [15:0][9:0]  cr_pred;
  logic [15:0][10:0] cb_residual;
  logic [15:0][10:0] cr_residual;

  logic [31:0]       vectors [MEMORY];
  int                cases;
  int                checks;
  int                held_checks;
  int                square_checks;
  int                errors;
  logic [10:0]       square_value;
  logic [19:0]       square;

  thebe_cfl #(
    .ALPHA_COUNT  (ALPHA_COUNT),
    .PIXELS       (PIXELS)
  ) dut (
    .clk          (clk),
    .cycle        (cycle),
    .header_c     (header_c),
    .ac           (ac),
    .dc_cb        (dc_cb),
    .dc_cr        (dc_cr),
    .cb_src       (cb_src),
    .cr_src       (cr_src),
    .cb_alpha     (cb_alpha),
    .cr_alpha     (cr_alpha),
    .cb_pred      (cb_pred),
    .cr_pred      (cr_pred),
    .cb_residual  (cb_residual),
    .cr_residual  (cr_residual)
  );

  // The squarer on its own, over every 11-bit value
  thebe_cfl_square square_dut (
    .clk          (clk),
    .value        (square_value),
    .square       (square)
  );

  always #5 clk = ~clk;

  function automatic logic [31:0] word(int index, int offset);
    return vectors[1 + index * CASE_WORDS + offset];
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Header and sources hold for the whole window. AC and DC carry noise
  // until C 12, which catches any use before they are valid.
  task automatic drive(int next_window, logic [6:0] next_cycle);
    int index;

    index = next_window < cases ? next_window : 0;
    for (int b = 0; b < $bits(job_header_t); b++) begin
      header_c[b] <= 1'($urandom);
    end
    header_c.alpha_start_cb <= 8'(word(index, 0));
    header_c.alpha_start_cr <= 8'(word(index, 1));
    for (int e = 0; e < 16; e++) begin
      cb_src[e] <= 10'(word(index, 20 + e));
      cr_src[e] <= 10'(word(index, 36 + e));
    end
    if (next_cycle < 7'(C_AC_READY)) begin
      dc_cb <= 10'($urandom);
      dc_cr <= 10'($urandom);
      for (int e = 0; e < 16; e++) begin
        ac[e] <= 15'($urandom);
      end
    end else begin
      dc_cb <= 10'(word(index, 2));
      dc_cr <= 10'(word(index, 3));
      for (int e = 0; e < 16; e++) begin
        ac[e] <= 15'(word(index, 4 + e));
      end
    end
  endtask

  always @(posedge clk) begin
    square_value <= square_value + 11'd1;
  end

  always @(posedge clk) begin
    if (cycle == 7'(WINDOW - 1)) begin
      cycle <= 7'd0;
      window <= window + 1;
      drive(window + 1, 7'd0);
    end else begin
      cycle <= cycle + 7'd1;
      drive(window, cycle + 7'd1);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Survivors of the job in window n are checked from C 78 of window n, the
  // alpha up to cycle 77 of window n + 1 and the rest up to HELD_LAST.
  task automatic compare(string name, int index, int element, int got, int expected);
    if (got != expected) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH case %0d window %0d cycle %0d %s[%0d]: got %0h expected %0h",
                 index, window, cycle, name, element, got, expected);
      end
    end
  endtask

  // The square of the value taken on the last edge, modulo 2^20
  always @(negedge clk) begin
    int value;

    value = int'($signed(square_value - 11'd1));
    if (square_checks < 2048) begin
      square_checks++;
      compare("square", 0, value, int'(square), (value * value) % (1 << 20));
    end
  end

  always @(negedge clk) begin
    int index;

    index = cycle >= 7'(C_SURVIVOR) ? window : window - 1;
    if (index >= 0 && index < cases) begin
      checks++;
      compare("cb_alpha", index, 0, int'(cb_alpha), int'(word(index, 52)));
      compare("cr_alpha", index, 0, int'(cr_alpha), int'(word(index, 53)));
      if (cycle >= 7'(C_SURVIVOR) || cycle <= 7'(HELD_LAST)) begin
        held_checks++;
        for (int e = 0; e < 16; e++) begin
          compare("cb_pred", index, e, int'(cb_pred[e]), int'(word(index, 54 + e)));
          compare("cr_pred", index, e, int'(cr_pred[e]), int'(word(index, 70 + e)));
          compare("cb_residual", index, e, int'(cb_residual[e]), int'(word(index, 86 + e)));
          compare("cr_residual", index, e, int'(cr_residual[e]), int'(word(index, 102 + e)));
        end
      end
    end
    if (window == cases && cycle == 7'(C_SURVIVOR)) begin
      if (cases == 0 || checks != cases * WINDOW
          || held_checks != cases * (WINDOW - C_SURVIVOR + HELD_LAST + 1)
          || square_checks != 2048 || errors != 0) begin
        $fatal(1, "FAIL K=%0d pixels=%0d: cases %0d, cycles checked %0d and %0d, squares %0d, mismatches %0d",
               ALPHA_COUNT, PIXELS, cases, checks, held_checks, square_checks, errors);
      end
      $display("PASS K=%0d pixels=%0d: cases %0d, cycles checked %0d and %0d, squares %0d, mismatches 0",
               ALPHA_COUNT, PIXELS, cases, checks, held_checks, square_checks);
      $finish;
    end
  end

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    string path;
    int    handle;

    checks = 0;
    held_checks = 0;
    square_checks = 0;
    errors = 0;
    square_value = 11'd0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: no +vectors=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL: cannot open %s", path);
    end
    $fclose(handle);
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "FAIL: %s holds %0d cases", path, cases);
    end
    cycle = 7'd0;
    window = 0;
    drive(0, 7'd0);
  end

endmodule
