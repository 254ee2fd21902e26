// ----------------------------------------------------------------------------
// thebe_clock_gate_tb.sv  Clock gate edge alignment against the free clock
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_clock_gate_tb;

  logic       clk = 1'b0;
  logic       enable;
  logic       test_mode;
  logic       gated_clk;
  logic [7:0] count;
  logic [7:0] free_copy;
  logic [7:0] gated_copy;
  logic [7:0] gated_count;
  logic [7:0] free_view;
  int         errors = 0;
  int         gated_edges = 0;

  thebe_clock_gate dut (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always #0.5 clk = ~clk;

  // Registers on both clocks, each sampling the other side
  always_ff @(posedge clk) begin
    count     <= count + 8'd1;
    free_copy <= count;
    free_view <= gated_count;
  end

  always_ff @(posedge gated_clk) begin
    gated_copy  <= count;
    gated_count <= gated_count + 8'd1;
  end

  // Enable and test mode change just after the rising edge, as from registers
  always @(posedge clk) begin
    enable    <= ($urandom_range(3) != 0);
    test_mode <= ($urandom_range(15) == 0);
  end

  // Expected values, taken while the clock is low
  logic       expect_open;
  logic [7:0] count_before;
  logic [7:0] gated_count_before;
  logic [7:0] gated_copy_before;

  initial begin
    count       = 8'd0;
    gated_count = 8'd0;
    gated_copy  = 8'd0;
    enable      = 1'b0;
    test_mode   = 1'b0;
    repeat (2) @(posedge clk);

    repeat (2000) begin
      @(negedge clk);
      #0.25;
      expect_open        = enable | test_mode;
      count_before       = count;
      gated_count_before = gated_count;
      gated_copy_before  = gated_copy;
      @(posedge clk);
      #0.25;
      if (gated_clk !== expect_open) begin
        errors++;
        $display("ERROR gated clock %b, expected %b", gated_clk, expect_open);
      end
      if (free_copy !== count_before || free_view !== gated_count_before) begin
        errors++;
        $display("ERROR free registers saw %0d and %0d, expected %0d and %0d",
                 free_copy, free_view, count_before, gated_count_before);
      end
      if (expect_open) begin
        gated_edges++;
        if (gated_copy !== count_before || gated_count !== gated_count_before + 8'd1) begin
          errors++;
          $display("ERROR gated registers saw %0d and %0d, expected %0d and %0d",
                   gated_copy, gated_count, count_before, gated_count_before + 8'd1);
        end
      end else if (gated_copy !== gated_copy_before || gated_count !== gated_count_before) begin
        errors++;
        $display("ERROR gated registers moved while the gate was closed");
      end
      // Enable changes in the high phase must not reach the gated clock
      enable = ~enable;
      #0.1;
      if (gated_clk !== expect_open) begin
        errors++;
        $display("ERROR gated clock followed the enable in the high phase");
      end
    end

    $display("gated edges %0d of 2000", gated_edges);
    if (errors == 0 && gated_edges > 300 && gated_edges < 1700) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "clock gate check failed");
    end
    $finish;
  end

endmodule
