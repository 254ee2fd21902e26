// ----------------------------------------------------------------------------
// thebe_ram_tb.sv  Macro wrappers and models, writes, held reads, stall
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_ram_tb;

  logic         clk = 1'b0;
  logic         stall;
  logic         line_request;
  logic         line_write;
  logic [7:0]   line_address;
  logic [63:0]  line_write_data;
  logic [63:0]  line_read_data;
  logic         sub_request;
  logic         sub_write;
  logic [5:0]   sub_address;
  logic [255:0] sub_write_data;
  logic [255:0] sub_read_data;
  logic         resid_write;
  logic [6:0]   resid_write_address;
  logic [63:0]  resid_write_data;
  logic         resid_read;
  logic [6:0]   resid_read_address;
  logic [63:0]  resid_read_data;

  thebe_line_ram u_line (
    .clk        (clk),
    .test_mode  (1'b0),
    .stall      (stall),
    .request    (line_request),
    .write      (line_write),
    .address    (line_address),
    .write_data (line_write_data),
    .read_data  (line_read_data)
  );

  thebe_sub_ram u_sub (
    .clk        (clk),
    .test_mode  (1'b0),
    .stall      (stall),
    .request    (sub_request),
    .write      (sub_write),
    .address    (sub_address),
    .write_data (sub_write_data),
    .read_data  (sub_read_data)
  );

  thebe_resid_ram u_resid (
    .clk           (clk),
    .test_mode     (1'b0),
    .stall         (stall),
    .write_request (resid_write),
    .write_address (resid_write_address),
    .write_data    (resid_write_data),
    .read_request  (resid_read),
    .read_address  (resid_read_address),
    .read_data     (resid_read_data)
  );

  always #0.5 clk = ~clk;

  // Reference contents and the last word read from each macro
  logic [63:0]  line_model  [256];
  logic [255:0] sub_model   [64];
  logic [63:0]  resid_model [128];
  logic [63:0]  line_expect;
  logic [255:0] sub_expect;
  logic [63:0]  resid_expect;
  logic         line_known  = 1'b0;
  logic         sub_known   = 1'b0;
  logic         resid_known = 1'b0;
  int           errors = 0;
  int           reads = 0;
  int           stalled = 0;

  // Random requests, changed just after each rising edge
  always @(posedge clk) begin
    #0.1;
    stall               = ($urandom_range(3) == 0);
    line_request        = ($urandom_range(1) == 0);
    line_write          = ($urandom_range(1) == 0);
    line_address        = 8'($urandom_range(15));
    line_write_data     = {$urandom(), $urandom()};
    sub_request         = ($urandom_range(1) == 0);
    sub_write           = ($urandom_range(1) == 0);
    sub_address         = 6'($urandom_range(7));
    sub_write_data      = {8{$urandom()}} ^ {$urandom(), 224'd0};
    resid_write         = ($urandom_range(1) == 0);
    resid_write_address = 7'($urandom_range(7));
    resid_write_data    = {$urandom(), $urandom()};
    resid_read          = ($urandom_range(1) == 0);
    resid_read_address  = 7'($urandom_range(7));
  end

  // Model update at the falling edge, ahead of the rising edge it predicts.
  // Each macro clock must pulse on exactly the edges where its port acts.
  logic [3:0] clock_open = 4'b0;

  always @(negedge clk) begin
    clock_open = {resid_read, resid_write, sub_request, line_request} & {4{!stall}};
    if (stall) begin
      stalled++;
    end else begin
      if (line_request && line_write) begin
        line_model[line_address] = line_write_data;
      end else if (line_request) begin
        line_expect = line_model[line_address];
        line_known  = 1'b1;
      end
      if (sub_request && sub_write) begin
        sub_model[sub_address] = sub_write_data;
      end else if (sub_request) begin
        sub_expect = sub_model[sub_address];
        sub_known  = 1'b1;
      end
      // A read and a write of one word in one cycle reads the old word
      if (resid_read) begin
        resid_expect = resid_model[resid_read_address];
        resid_known  = 1'b1;
      end
      if (resid_write) begin
        resid_model[resid_write_address] = resid_write_data;
      end
    end
  end

  always @(posedge clk) begin
    #0.05;
    reads++;
    if ({u_resid.u_macro.rclk, u_resid.u_macro.wclk, u_sub.u_macro.clk, u_line.u_macro.clk} !== clock_open) begin
      errors++;
      $display("ERROR %t macro clocks %b, expected %b (residual read and write, subsampled, line)", $time,
               {u_resid.u_macro.rclk, u_resid.u_macro.wclk, u_sub.u_macro.clk, u_line.u_macro.clk},
               clock_open);
    end
    if (line_known && line_read_data !== line_expect) begin
      errors++;
      $display("ERROR %t line read %h, expected %h", $time, line_read_data, line_expect);
    end
    if (sub_known && sub_read_data !== sub_expect) begin
      errors++;
      $display("ERROR %t subsampled read %h, expected %h", $time, sub_read_data, sub_expect);
    end
    if (resid_known && resid_read_data !== resid_expect) begin
      errors++;
      $display("ERROR %t residual read %h, expected %h", $time, resid_read_data, resid_expect);
    end
  end

  // Every rising edge of a macro clock pin must come with a rising edge of
  // clk. A gate fed the inverted clock moves its macro to the falling edge,
  // where a zero-delay simulation reads and writes the same data.
  realtime clk_rise = -1.0;
  int      macro_edges [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  task automatic check_macro_edge(input int pin);
    string   names [4] = '{"line clk", "subsampled clk", "residual wclk", "residual rclk"};
    realtime edge_time;
    edge_time = $realtime;
    #0.01;
    macro_edges[pin]++;
    if (clk_rise != edge_time || clk !== 1'b1) begin
      errors++;
      $display("ERROR %t %s rose without a rising edge of clk", edge_time, names[pin]);
    end
  endtask

  always @(posedge u_line.u_macro.clk) check_macro_edge(0);
  always @(posedge u_sub.u_macro.clk) check_macro_edge(1);
  always @(posedge u_resid.u_macro.wclk) check_macro_edge(2);
  always @(posedge u_resid.u_macro.rclk) check_macro_edge(3);

  initial begin
    // Fill the used words first, so that every read has a known answer
    stall = 1'b1;
    for (int word = 0; word < 16; word++) begin
      line_model[word] = '0;
      u_line.u_macro.memory[word] = '0;
    end
    for (int word = 0; word < 8; word++) begin
      sub_model[word] = '0;
      u_sub.u_macro.memory[word] = '0;
      resid_model[word] = '0;
      u_resid.u_macro.memory[word] = '0;
    end
    repeat (20000) @(posedge clk);
    $display("cycles %0d, stalled %0d, macro clock edges %0d %0d %0d %0d", reads, stalled,
             macro_edges[0], macro_edges[1], macro_edges[2], macro_edges[3]);
    if (errors == 0 && stalled > 3000 && macro_edges[0] > 3000 && macro_edges[1] > 3000
        && macro_edges[2] > 3000 && macro_edges[3] > 3000) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "macro wrapper check failed");
    end
    $finish;
  end

endmodule
