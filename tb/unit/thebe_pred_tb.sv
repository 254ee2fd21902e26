// ----------------------------------------------------------------------------
// thebe_pred_tb.sv  Predictor unit test against model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_pred_tb;
  import thebe_pkg::*;

  // Residual words of patch p, mode m at P 27 + 5p + m, then the source words
  // of patch p at P_SOURCE_WRITE + p
  localparam int MAX_WINDOWS     = 4096;
  localparam int WINDOW_VALUES   = 83;
  localparam int RESIDUAL_WRITES = 40;
  localparam int SOURCE_WRITES   = 8;
  localparam int WRITES          = RESIDUAL_WRITES + SOURCE_WRITES;
  localparam int FIRST_WRITE     = P_ISSUE_FIRST + 3;
  localparam logic [31:0] MAGIC  = 32'h50524544;

  logic                clk = 1'b0;
  logic [6:0]          cycle;
  logic                p_valid;
  logic                slot;
  logic [8:0][9:0]     above;
  logic [7:0][9:0]     left;
  logic [63:0][9:0]    luma_src;
  logic                resid_write;
  logic [6:0]          resid_address;
  logic [63:0]         resid_a_data;
  logic [63:0]         resid_b_data;

  logic [31:0]  stimulus [2 + MAX_WINDOWS * WINDOW_VALUES];
  logic [135:0] expected [1 + MAX_WINDOWS * WRITES];

  int windows;
  int window;
  int errors;
  int writes_seen;
  int words_checked;
  int window_writes;
  bit running;

  always #0.5 clk = ~clk;

  thebe_pred dut (
    .clk           (clk),
    .cycle         (cycle),
    .p_valid       (p_valid),
    .slot          (slot),
    .above         (above),
    .left          (left),
    .luma_src      (luma_src),
    .resid_write   (resid_write),
    .resid_address (resid_address),
    .resid_a_data  (resid_a_data),
    .resid_b_data  (resid_b_data)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [9:0] value(int index, int offset);
    return stimulus[2 + index * WINDOW_VALUES + offset][9:0];
  endfunction

  function automatic bit present(int index);
    return index >= 0 && index < windows;
  endfunction

  // Neighbours carry noise until they are valid, to catch an early read
  function automatic logic [9:0] neighbour(int index, int at_cycle, int offset);
    if (at_cycle < P_NB_READY || !present(index)) begin
      return 10'($urandom);
    end
    return value(index, offset);
  endfunction

  // Window counter and inputs change on the edge, like the registers they
  // stand for. Window -1 and the window after the last are bubbles.
  always @(posedge clk) begin
    int next_window;
    int next_cycle;
    if (running) begin
      next_window = (cycle == 7'(WINDOW - 1)) ? window + 1 : window;
      next_cycle  = (cycle == 7'(WINDOW - 1)) ? 0 : int'(cycle) + 1;
      cycle  <= 7'(next_cycle);
      window <= next_window;
      for (int n = 0; n < 9; n++) begin
        above[n] <= neighbour(next_window, next_cycle, 2 + n);
      end
      for (int n = 0; n < 8; n++) begin
        left[n] <= neighbour(next_window, next_cycle, 11 + n);
      end
      if (next_cycle == 0) begin
        p_valid <= present(next_window) ? value(next_window, 0)[0] : 1'b0;
        slot    <= present(next_window) ? value(next_window, 1)[0] : ~slot;
        for (int n = 0; n < 64; n++) begin
          luma_src[n] <= present(next_window) ? value(next_window, 19 + n) : 10'($urandom);
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic int write_offset(int at_cycle);
    if (at_cycle >= FIRST_WRITE && at_cycle < FIRST_WRITE + RESIDUAL_WRITES) begin
      return at_cycle - FIRST_WRITE;
    end
    if (at_cycle >= P_SOURCE_WRITE && at_cycle < P_SOURCE_WRITE + SOURCE_WRITES) begin
      return RESIDUAL_WRITES + at_cycle - P_SOURCE_WRITE;
    end
    return -1;
  endfunction

  task automatic check_write(int index, int at_cycle);
    int           offset;
    logic [135:0] word;
    offset = write_offset(at_cycle);
    if (offset < 0) begin
      $display("ERROR window %0d cycle %0d: write outside the schedule", index, at_cycle);
      errors++;
      return;
    end
    word = expected[1 + index * WRITES + offset];
    writes_seen++;
    window_writes++;
    words_checked += 2;
    if (resid_address !== word[134:128] || resid_a_data !== word[127:64] || resid_b_data !== word[63:0]) begin
      $display("ERROR window %0d cycle %0d: address %h A %h B %h, expected %h %h %h", index, at_cycle,
               resid_address, resid_a_data, resid_b_data, word[134:128], word[127:64], word[63:0]);
      errors++;
    end
  endtask

  // Outputs are sampled at the edge that ends the cycle
  always @(posedge clk) begin
    if (running && window >= 0 && window <= windows) begin
      if ($isunknown(resid_write)) begin
        $display("ERROR window %0d cycle %0d: write enable unknown", window, cycle);
        errors++;
      end else if (resid_write && !p_valid) begin
        $display("ERROR window %0d cycle %0d: write in a bubble window", window, cycle);
        errors++;
      end else if (resid_write) begin
        check_write(window, int'(cycle));
      end else if (p_valid && write_offset(int'(cycle)) >= 0) begin
        $display("ERROR window %0d cycle %0d: write missing", window, cycle);
        errors++;
      end
      if (cycle == 7'(WINDOW - 1)) begin
        if (window_writes != (p_valid ? WRITES : 0)) begin
          $display("ERROR window %0d: %0d writes", window, window_writes);
          errors++;
        end
        window_writes = 0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors        = 0;
    writes_seen   = 0;
    words_checked = 0;
    window_writes = 0;
    running       = 1'b0;
    $readmemh("thebe_pred_stimulus.hex", stimulus);
    $readmemh("thebe_pred_expected.hex", expected);
    if (stimulus[0] !== MAGIC || expected[0][63:32] !== MAGIC || stimulus[1] !== expected[0][31:0]) begin
      $fatal(1, "FAIL vectors missing or mismatched");
    end
    windows = int'(stimulus[1]);
    if (windows < 1 || windows > MAX_WINDOWS) begin
      $fatal(1, "FAIL window count %0d", windows);
    end

    window   = -1;
    cycle    = 7'd0;
    p_valid  = 1'b0;
    slot     = 1'b0;
    above    = '0;
    left     = '0;
    luma_src = '0;
    running  = 1'b1;

    wait (window == windows + 1);
    @(negedge clk);
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors, %0d writes checked", errors, writes_seen);
    end
    if (writes_seen == 0) begin
      $fatal(1, "FAIL no writes checked");
    end
    $display("PASS %0d windows, %0d writes, %0d words checked", windows, writes_seen, words_checked);
    $finish;
  end

endmodule
