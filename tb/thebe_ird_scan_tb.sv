// ----------------------------------------------------------------------------
// thebe_ird_scan_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_ird_scan_tb;

  // ==========================================================================
  // Chains and pattern
  // ==========================================================================

  localparam int  CHAINS         = 8;
  localparam int  PATTERN_BITS   = 80;
  localparam int  REPORT_LIMIT   = 4;
  localparam real HALF_PERIOD    = 5.0;

  // Bits 0 to 15 are 0011 repeated, then a walking one in zeros and a
  // walking zero in ones, placed differently in each chain so that two
  // crossed chains cannot pass.
  function automatic logic pattern_bit(input int chain, input int index);
    if (index < 0 || index >= PATTERN_BITS)
      return 1'b0;
    if (index < 16)
      return index[1];
    if (index < 48)
      return index == 18 + 3 * chain;
    return index != 50 + 3 * chain;
  endfunction

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b1;
  logic         blk_valid   = 1'b0;
  logic         blk_ready;
  logic [127:0] blk_data    = '0;
  logic         res_valid;
  logic         res_ready   = 1'b0;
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
  logic         scan_en     = 1'b1;
  logic         test_mode   = 1'b1;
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
  // Shift clocks, clk and pclk in phase
  // ==========================================================================

  always begin
    #(HALF_PERIOD);
    clk  = ~clk;
    pclk = ~pclk;
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  int   length   [CHAINS];
  int   invert   [CHAINS];
  int   checked  [CHAINS];
  int   wrong    [CHAINS];
  int   longest;
  int   failures;
  int   value;
  logic expected;

  initial begin
    failures = 0;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]  = 0;
      invert[chain]  = -1;
      checked[chain] = 0;
      wrong[chain]   = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value;
      if (length[chain] < 1 || (invert[chain] != 0 && invert[chain] != 1)) begin
        $display("SCAN FAIL: chain %0d has no length or inversion given", chain);
        failures++;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (failures != 0)
      $fatal(1, "SCAN FAIL: chain table incomplete");

    // Bit e of each stream is applied before edge e + 1, so after edge e the
    // last flop of a chain of length L holds bit e - L.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);
    for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          expected = pattern_bit(chain, edge_count - length[chain]) ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORT_LIMIT)
              $display("chain %0d: edge %0d, scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, inversion %0d, %0d bits checked, %0d wrong", chain,
               length[chain], invert[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < PATTERN_BITS)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    else
      $fatal(1, "SCAN FAIL: %0d chains wrong", failures);
    $finish;
  end

endmodule
