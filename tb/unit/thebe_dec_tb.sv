// ----------------------------------------------------------------------------
// thebe_dec_tb.sv  Result record fields and beat order
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module thebe_dec_tb;

  import thebe_pkg::*;

  logic              clk = 1'b0;
  logic [6:0]        cycle;
  logic              o_valid;
  job_header_t       header_o;
  logic [2:0]        luma_mode;
  logic [31:0]       luma_dist;
  logic [15:0]       luma_rate;
  logic [31:0]       luma_cost;
  logic [63:0][15:0] luma_levels;
  logic [63:0][9:0]  luma_recon;
  logic [15:0][15:0] cb_levels;
  logic [15:0][15:0] cr_levels;
  logic [15:0]       cb_rate;
  logic [15:0]       cr_rate;
  logic [31:0]       cb_cost;
  logic [31:0]       cr_cost;
  logic [5:0]        cb_alpha;
  logic [5:0]        cr_alpha;
  logic [15:0][9:0]  cb_recon;
  logic [15:0][9:0]  cr_recon;
  logic              beat_valid;
  logic [127:0]      beat_data;

  thebe_dec dut (.*);

  always #0.5 clk = ~clk;

  // Window counter and job stimulus, new fields at every window start
  int windows = 0;

  always @(posedge clk) begin
    cycle <= (cycle == 7'd95) ? 7'd0 : cycle + 7'd1;
    if (cycle == 7'd95) begin
      windows++;
      o_valid  <= (windows % 4 != 3);
      header_o <= job_header_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                                 $urandom(), $urandom()});
      luma_mode <= 3'($urandom_range(4));
      luma_dist <= $urandom();
      luma_rate <= 16'($urandom());
      luma_cost <= $urandom();
      cb_rate   <= 16'($urandom());
      cr_rate   <= 16'($urandom());
      cb_cost   <= $urandom();
      cr_cost   <= $urandom();
      cb_alpha  <= (windows % 5 == 0) ? 6'd0 : 6'($urandom_range(33) - 16);
      cr_alpha  <= (windows % 5 == 0 || windows % 5 == 1) ? 6'd0 : 6'($urandom_range(33) - 16);
      for (int i = 0; i < 64; i++) begin
        luma_levels[i] <= 16'($urandom());
        luma_recon[i]  <= 10'($urandom());
      end
      for (int i = 0; i < 16; i++) begin
        cb_levels[i] <= 16'($urandom());
        cr_levels[i] <= 16'($urandom());
        cb_recon[i]  <= 10'($urandom());
        cr_recon[i]  <= 10'($urandom());
      end
    end
  end

  // Expected beat from the record layout
  function automatic logic [127:0] expected_beat(input int beat);
    logic [7:0][15:0] fields;
    fields = '0;
    case (beat)
      0: begin
        fields[0] = {7'b0, header_o.block_x};
        fields[1] = {6'b0, header_o.block_y};
        fields[2] = {11'b0, (cb_alpha != 0 || cr_alpha != 0), 1'b0, luma_mode};
        fields[3] = {8'($signed(cr_alpha)), 8'($signed(cb_alpha))};
        fields[4] = luma_cost[15:0];
        fields[5] = luma_cost[31:16];
        fields[6] = luma_dist[15:0];
        fields[7] = luma_dist[31:16];
      end
      1: begin
        fields[0] = luma_rate;
        fields[1] = cb_rate;
        fields[2] = cr_rate;
        fields[4] = cb_cost[15:0];
        fields[5] = cb_cost[31:16];
        fields[6] = cr_cost[15:0];
        fields[7] = cr_cost[31:16];
      end
      default: begin
        for (int f = 0; f < 8; f++) begin
          if (beat < 10) begin
            fields[f] = luma_levels[8 * (beat - 2) + f];
          end else if (beat < 12) begin
            fields[f] = cb_levels[4 * (2 * (beat - 10) + f / 4) + f % 4];
          end else if (beat < 14) begin
            fields[f] = cr_levels[4 * (2 * (beat - 12) + f / 4) + f % 4];
          end else if (beat < 22) begin
            fields[f] = {6'b0, luma_recon[8 * (beat - 14) + f]};
          end else if (beat < 24) begin
            fields[f] = {6'b0, cb_recon[4 * (2 * (beat - 22) + f / 4) + f % 4]};
          end else begin
            fields[f] = {6'b0, cr_recon[4 * (2 * (beat - 24) + f / 4) + f % 4]};
          end
        end
      end
    endcase
    return fields;
  endfunction

  int errors = 0;
  int beats_seen = 0;
  int cfl_off = 0;

  always @(negedge clk) begin
    if (windows >= 1) begin
      logic in_window;
      in_window = o_valid && cycle >= 7'd48 && cycle <= 7'd73;
      if (beat_valid !== in_window) begin
        errors++;
        $display("ERROR %t beat valid %b at cycle %0d", $time, beat_valid, cycle);
      end else if (in_window) begin
        beats_seen++;
        if (beat_data !== expected_beat(int'(cycle) - 48)) begin
          errors++;
          $display("ERROR %t beat %0d is %h, expected %h", $time, int'(cycle) - 48, beat_data,
                   expected_beat(int'(cycle) - 48));
        end
        if (cycle == 7'd48 && beat_data[36] === 1'b0) begin
          cfl_off++;
        end
      end
    end
  end

  initial begin
    cycle   = 7'd90;
    o_valid = 1'b0;
    repeat (96 * 40) @(posedge clk);
    $display("beats %0d, DC_PRED records %0d", beats_seen, cfl_off);
    if (errors == 0 && beats_seen >= 26 * 20 && beats_seen % 26 == 0 && cfl_off > 3) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "decision record check failed");
    end
    $finish;
  end

endmodule
