// ----------------------------------------------------------------------------
// thebe_ctrl_tb.sv  Control unit: reset, stall copies, window counter
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_ctrl_tb;

  localparam int REGIONS = 7;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               hold;
  logic               res_valid;
  logic               res_ready;
  logic               rst;
  logic               port_rst;
  logic [REGIONS-1:0] stall;
  logic [REGIONS-1:0] gate_enable;
  logic               stall_next;
  logic               beat_fresh;
  logic [6:0]         cycle;
  logic               slot;

  thebe_ctrl #(
    .REGIONS (REGIONS)
  ) dut (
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

  always #0.5 clk = ~clk;

  // Reference model
  logic [2:0] reset_pipe;
  logic       model_assert;
  logic       model_rst;
  logic       checks_armed = 1'b0;
  logic       model_stall;
  logic       model_fresh;
  int         model_cycle;
  logic       model_slot;
  int         errors = 0;
  int         checks = 0;
  int         stalled_cycles = 0;
  int         wraps = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pipe <= 3'b000;
    end else begin
      reset_pipe <= {reset_pipe[1:0], 1'b1};
    end
  end

  // Two plain flops after the synchronizer, so the reset takes hold on the
  // third edge after rst_n falls and lets go on the fifth after it rises
  always @(posedge clk) begin
    model_assert <= ~reset_pipe[1];
    model_rst    <= model_assert;
    if (model_rst) begin
      model_stall <= 1'b0;
      model_fresh <= 1'b0;
      model_cycle <= 0;
      model_slot  <= 1'b0;
    end else begin
      model_stall <= hold | (res_valid & ~res_ready);
      model_fresh <= ~model_stall;
      if (!model_stall) begin
        model_cycle <= (model_cycle + 1) % 96;
        if (model_cycle == 95) begin
          model_slot <= ~model_slot;
          wraps++;
        end
      end else begin
        stalled_cycles++;
      end
    end
  end

  // Compare in the middle of each low phase, from the first release on and
  // through every later reset
  always @(negedge clk) begin
    if (reset_pipe[2]) begin
      checks_armed = 1'b1;
    end
    if (checks_armed) begin
      checks++;
      if (rst !== model_rst) begin
        errors++;
        $display("ERROR %t rst %b, expected %b", $time, rst, model_rst);
      end
      if (port_rst !== (model_assert | model_rst)) begin
        errors++;
        $display("ERROR %t port_rst %b, expected %b", $time, port_rst, model_assert | model_rst);
      end
      if (stall !== {REGIONS{model_stall}}) begin
        errors++;
        $display("ERROR %t stall copies %b, expected all %b", $time, stall, model_stall);
      end
      if (gate_enable !== ({REGIONS{~model_stall}} | {REGIONS{model_rst}})) begin
        errors++;
        $display("ERROR %t gate enables %b", $time, gate_enable);
      end
      if (stall_next !== (hold | (res_valid & ~res_ready))) begin
        errors++;
        $display("ERROR %t stall_next %b", $time, stall_next);
      end
      if (beat_fresh !== model_fresh) begin
        errors++;
        $display("ERROR %t beat_fresh %b, expected %b", $time, beat_fresh, model_fresh);
      end
      if (cycle !== 7'(model_cycle) || slot !== model_slot) begin
        errors++;
        $display("ERROR %t cycle %0d slot %b, expected %0d %b", $time, cycle, slot, model_cycle,
                 model_slot);
      end
    end
  end

  // Gate enables open at once in reset, registers cleared from its second cycle
  logic rst_before = 1'b0;

  always @(negedge clk) begin
    if (rst === 1'b1 && gate_enable !== '1) begin
      errors++;
      $display("ERROR %t clock gates not enabled in reset", $time);
    end
    if (rst === 1'b1 && rst_before && (stall !== '0 || cycle !== '0 || beat_fresh !== 1'b0)) begin
      errors++;
      $display("ERROR %t reset does not override the stall", $time);
    end
    rst_before = (rst === 1'b1);
  end

  // Stimulus changes just after the rising edge
  task automatic drive(input int hold_percent, input int busy_percent, input int ready_percent);
    @(posedge clk);
    #0.1;
    hold      = ($urandom_range(99) < hold_percent);
    res_valid = ($urandom_range(99) < busy_percent);
    res_ready = ($urandom_range(99) < ready_percent);
  endtask

  int held_cycle;

  initial begin
    rst_n     = 1'b0;
    hold      = 1'b0;
    res_valid = 1'b0;
    res_ready = 1'b0;
    repeat (5) @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    // Registers let go on the fifth edge
    repeat (3) @(posedge clk);
    #0.1;
    if (rst !== 1'b1) begin
      errors++;
      $display("ERROR core reset released before the fourth edge");
    end
    @(posedge clk);
    #0.1;
    if (rst !== 1'b0) begin
      errors++;
      $display("ERROR core reset not released on the fourth edge");
    end

    // Free running, then random stall
    repeat (300) drive(0, 0, 0);
    repeat (3000) drive(20, 50, 50);

    // Long hold, counter must not move
    drive(100, 0, 0);
    @(posedge clk);
    #0.1;
    held_cycle = int'(cycle);
    repeat (200) begin
      drive(100, 0, 0);
      if (cycle !== 7'(held_cycle)) begin
        errors++;
        $display("ERROR counter moved under hold");
      end
    end

    // Output back-pressure alone
    repeat (500) drive(0, 80, 30);

    // Core reset in mid-traffic, off the clock edge. Registers still move on
    // the first two edges and reset on the third.
    #0.2;
    rst_n = 1'b0;
    drive(30, 50, 50);
    if (rst !== 1'b0) begin
      errors++;
      $display("ERROR core reset applied after the first edge");
    end
    if (port_rst !== 1'b1) begin
      errors++;
      $display("ERROR port reset not applied after the first edge");
    end
    drive(30, 50, 50);
    if (rst !== 1'b1) begin
      errors++;
      $display("ERROR core reset not applied after the second edge");
    end
    repeat (2) drive(30, 50, 50);
    #0.2;
    rst_n = 1'b1;
    repeat (2000) drive(10, 50, 70);

    $display("checks %0d, stalled cycles %0d, window wraps %0d", checks, stalled_cycles, wraps);
    if (errors == 0 && stalled_cycles > 500 && wraps > 20) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "control check failed");
    end
    $finish;
  end

endmodule
