// ----------------------------------------------------------------------------
// thebe_ird_xcheck_tb.sv  Control outputs known after reset, from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_ird_xcheck_tb;

  // ==========================================================================
  // Timing and limits
  // ==========================================================================

  localparam real CLK_HIGH      = 0.454;
  localparam real CLK_LOW       = 0.455;
  localparam real PCLK_HALF     = 2.5;
  localparam real PCLK_OFFSET   = 0.37;
  localparam int  ACTED_EDGES   = 4;
  localparam int  JOB_BEATS     = 14;
  localparam int  RESULT_BEATS  = 26;
  localparam int  RESULT_CYCLES = 800;
  localparam int  APB_TIMEOUT   = 100;
  localparam real RUN_LIMIT     = 20000.0;

  localparam logic [11:0] RATE_ADDRESS   = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h080;
  localparam logic [11:0] ID_ADDRESS     = 12'h084;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         blk_valid   = 1'b0;
  logic         blk_ready;
  logic [127:0] blk_data    = '0;
  logic         res_valid;
  logic         res_ready   = 1'b0;
  logic [127:0] res_data;
  logic         hold        = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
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
  // Clocks
  // ==========================================================================

  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  initial begin
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_HALF) pclk = 1'b1;
      #(PCLK_HALF) pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Known-value checks
  // ==========================================================================

  // Each domain is checked from the point where its first reset has acted,
  // and stays checked through every later reset of either domain.
  logic core_checked = 1'b0;
  logic apb_checked  = 1'b0;
  int   unknown_core = 0;
  int   unknown_apb  = 0;
  int   core_samples = 0;
  int   apb_samples  = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({blk_ready, res_valid})) begin
        unknown_core++;
        if (unknown_core <= 5)
          $error("%0t: blk_ready %b res_valid %b", $realtime, blk_ready, res_valid);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown_apb++;
        if (unknown_apb <= 5)
          $error("%0t: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  int apb_done    = 0;
  int apb_missed  = 0;
  int beats_sent  = 0;
  int beats_taken = 0;

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data);
    int cycles;

    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT);
    if (apb_pready === 1'b1)
      apb_done++;
    else
      apb_missed++;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // An all-zero job: position (0, 0), no neighbours, zero steps and pixels
  task automatic send_job();
    int beat;

    beat = 0;
    while (beat < JOB_BEATS) begin
      @(negedge clk);
      blk_valid = 1'b1;
      blk_data  = '0;
      @(posedge clk);
      if (blk_ready === 1'b1) begin
        beat++;
        beats_sent++;
      end
    end
    @(negedge clk);
    blk_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1)
      beats_taken++;
  end

  task automatic core_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_edges(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets are low from time zero with the clocks running
  initial begin
    $timeformat(-9, 3, " ns", 10);
    fork
      begin
        core_edges(ACTED_EDGES);
        core_checked = 1'b1;
      end
      begin
        apb_edges(ACTED_EDGES);
        apb_checked = 1'b1;
      end
    join
    apb_edges(4);
    presetn = 1'b1;
    core_edges(10);
    rst_n = 1'b1;
    core_edges(20);

    // Accesses of every kind after both resets
    apb_access(1'b0, ID_ADDRESS, '0);
    apb_access(1'b0, STATUS_ADDRESS, '0);
    apb_access(1'b1, RATE_ADDRESS, 32'h0403_0201);
    apb_access(1'b0, RATE_ADDRESS, '0);
    apb_access(1'b1, ID_ADDRESS, '0);

    // One job through the pipeline, its result taken
    res_ready = 1'b1;
    send_job();
    core_edges(RESULT_CYCLES);

    // Core reset alone while a second job is in flight
    send_job();
    core_edges(100);
    @(negedge clk);
    rst_n = 1'b0;
    core_edges(4);
    @(negedge clk);
    rst_n = 1'b1;
    apb_access(1'b0, STATUS_ADDRESS, '0);
    core_edges(20);

    // APB reset alone, then an access at once
    @(negedge pclk);
    presetn = 1'b0;
    apb_edges(3);
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, ID_ADDRESS, '0);
    apb_edges(4);

    if (unknown_core == 0 && unknown_apb == 0 && apb_missed == 0 && apb_done == 7
        && beats_sent == 2 * JOB_BEATS && beats_taken == RESULT_BEATS
        && core_samples > 0 && apb_samples > 0)
      $display("XCHECK PASS: %0d core and %0d APB samples known, %0d APB accesses, %0d result beats",
               core_samples, apb_samples, apb_done, beats_taken);
    else
      $error("XCHECK FAIL: unknown core %0d of %0d, unknown APB %0d of %0d, APB %0d done %0d missed, beats %0d sent %0d taken",
             unknown_core, core_samples, unknown_apb, apb_samples, apb_done, apb_missed,
             beats_sent, beats_taken);
    $finish;
  end

  // Watchdog
  initial begin
    #(RUN_LIMIT);
    $error("XCHECK FAIL: no end after %0.0f ns", RUN_LIMIT);
    $finish;
  end

endmodule
