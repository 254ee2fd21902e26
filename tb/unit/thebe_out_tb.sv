// ----------------------------------------------------------------------------
// thebe_out_tb.sv  Result output under random hold and ready
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_out_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hold;
  logic         res_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic         rst;
  logic         port_rst;
  logic [0:0]   stall;
  logic [0:0]   gate_enable;
  logic         gated_clk;
  logic         stall_next;
  logic         beat_fresh;
  logic [6:0]   cycle;
  logic         slot;
  logic         beat_valid;
  logic [127:0] beat_data;

  // Control and gate as in the lane, with one region for the beat source
  thebe_ctrl #(
    .REGIONS (1)
  ) u_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (hold),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .rst         (rst),
    .port_rst    (port_rst),
    .stall       (stall),
    .gate_enable (gate_enable),
    .stall_next  (stall_next),
    .beat_fresh  (beat_fresh),
    .cycle       (cycle),
    .slot        (slot)
  );

  thebe_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable[0]),
    .test_mode (1'b0),
    .gated_clk (gated_clk)
  );

  thebe_out dut (
    .clk        (clk),
    .rst        (rst),
    .port_rst   (port_rst),
    .beat_valid (beat_valid & beat_fresh),
    .beat_data  (beat_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Beat source on the gated clock
  // ==========================================================================

  // Mode 0 sends beats at window cycles 48 to 73, mode 1 at random
  int          source_mode = 0;
  int          source_percent = 90;
  logic        source_on = 1'b0;
  int unsigned produced = 0;

  function automatic logic [127:0] beat_of(input int unsigned number);
    return {number, ~number, number * 32'h9e3779b9, 32'h5448_0000 ^ number};
  endfunction

  always @(posedge gated_clk) begin
    logic send;
    if (source_mode == 0) begin
      send = (cycle >= 7'd47) && (cycle <= 7'd72);
    end else begin
      send = ($urandom_range(99) < source_percent);
    end
    if (rst || !source_on || !send) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= 1'b1;
      beat_data  <= beat_of(produced);
      produced++;
    end
  end

  // ==========================================================================
  // Receiver and checks
  // ==========================================================================

  int unsigned expected = 0;
  int unsigned received = 0;
  int          errors = 0;
  int          stalled = 0;
  int          skid_full = 0;
  logic        waiting = 1'b0;
  logic [127:0] waiting_data;
  logic        rst_before = 1'b0;

  always @(posedge clk) begin
    // A beat on offer stays until taken
    if (waiting && (res_valid !== 1'b1 || res_data !== waiting_data) && !rst) begin
      errors++;
      $display("ERROR %t beat withdrawn or changed before it was taken", $time);
    end
    // A beat taken on the edge where the reset takes hold is dropped
    if (res_valid === 1'b1 && res_ready === 1'b1 && rst !== 1'b1) begin
      if (res_data !== beat_of(expected)) begin
        errors++;
        $display("ERROR %t received %h, expected beat %0d", $time, res_data[127:96], expected);
      end
      expected = res_data[127:96] + 1;
      received++;
    end
    waiting      = (res_valid === 1'b1) && (res_ready !== 1'b1);
    waiting_data = res_data;
    if (stall[0]) begin
      stalled++;
    end
    if (dut.skid_valid[1]) begin
      skid_full++;
    end
  end

  // Output empty from the edge after port_rst rises, one before the core reset
  logic port_rst_before = 1'b0;

  always @(negedge clk) begin
    if (port_rst === 1'b1 && port_rst_before && res_valid !== 1'b0) begin
      errors++;
      $display("ERROR %t result valid during reset", $time);
    end
    port_rst_before = (port_rst === 1'b1);
    if (rst === 1'b1) begin
      expected = produced;
    end
    rst_before = (rst === 1'b1);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic run(input int cycles, input int hold_percent, input int ready_percent);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      hold      = ($urandom_range(99) < hold_percent);
      res_ready = ($urandom_range(99) < ready_percent);
    end
  endtask

  int unsigned produced_before;

  initial begin
    rst_n     = 1'b0;
    hold      = 1'b0;
    res_ready = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    source_on = 1'b1;

    // Window pattern, then dense beats, each under several hold and ready mixes
    run(1000, 0, 100);
    run(3000, 10, 60);
    run(3000, 0, 20);
    source_mode = 1;
    run(3000, 0, 50);
    run(3000, 20, 80);
    run(3000, 5, 95);
    source_percent = 100;
    run(3000, 0, 50);
    run(2000, 30, 30);

    // Core reset in mid-traffic, then traffic from the first cycle after it
    #0.3;
    rst_n = 1'b0;
    run(5, 0, 50);
    rst_n = 1'b1;
    run(4000, 10, 50);

    // Drain
    source_on = 1'b0;
    run(200, 0, 100);
    produced_before = produced;

    $display("produced %0d, received %0d, stalled cycles %0d, skid full %0d", produced, received,
             stalled, skid_full);
    if (expected != produced) begin
      errors++;
      $display("ERROR %0d beats lost", produced - expected);
    end
    if (errors == 0 && received > 10000 && skid_full > 100) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "output check failed");
    end
    $finish;
  end

endmodule
