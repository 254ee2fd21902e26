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

  // ==========================================================================
  // Jobs and stimulus
  // ==========================================================================

  // Job w is in stage O in window w. Each group of inputs changes to the
  // next job's values at the edge where its source loads it, so a field read
  // outside its span gives the wrong job's value.
  localparam int WINDOWS = 40;

  typedef struct packed {
    logic              valid;
    job_header_t       header;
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
  } job_t;

  job_t job [WINDOWS + 2];
  int   windows = 0;

  function automatic job_t random_job(input int w);
    job_t result;
    result.valid     = (w % 4 != 3) && (w != 0);
    result.header    = job_header_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                                      $urandom(), $urandom()});
    result.luma_mode = 3'($urandom_range(4));
    result.luma_dist = $urandom();
    result.luma_rate = 16'($urandom());
    result.luma_cost = $urandom();
    result.cb_rate   = 16'($urandom());
    result.cr_rate   = 16'($urandom());
    result.cb_cost   = $urandom();
    result.cr_cost   = $urandom();
    result.cb_alpha  = (w % 5 == 0) ? 6'd0 : 6'($urandom_range(33) - 16);
    result.cr_alpha  = (w % 5 == 0 || w % 5 == 1) ? 6'd0 : 6'($urandom_range(33) - 16);
    for (int i = 0; i < 64; i++) begin
      result.luma_levels[i] = 16'($urandom());
      result.luma_recon[i]  = 10'($urandom());
    end
    for (int i = 0; i < 16; i++) begin
      result.cb_levels[i] = 16'($urandom());
      result.cr_levels[i] = 16'($urandom());
      result.cb_recon[i]  = 10'($urandom());
      result.cr_recon[i]  = 10'($urandom());
    end
    return result;
  endfunction

  // Stage header and luma reconstruction, whole window
  task automatic drive_window(input job_t next);
    o_valid    <= next.valid;
    header_o   <= next.header;
    luma_recon <= next.luma_recon;
  endtask

  // Luma result data, C 51 to O 50
  task automatic drive_luma(input job_t next);
    luma_mode   <= next.luma_mode;
    luma_dist   <= next.luma_dist;
    luma_rate   <= next.luma_rate;
    luma_cost   <= next.luma_cost;
    luma_levels <= next.luma_levels;
  endtask

  // Survivor alphas, C 78 to O 77
  task automatic drive_alpha(input job_t next);
    cb_alpha <= next.cb_alpha;
    cr_alpha <= next.cr_alpha;
  endtask

  // Chroma decision, O 28 to the next O 27
  task automatic drive_chroma(input job_t next);
    cb_levels <= next.cb_levels;
    cr_levels <= next.cr_levels;
    cb_rate   <= next.cb_rate;
    cr_rate   <= next.cr_rate;
    cb_cost   <= next.cb_cost;
    cr_cost   <= next.cr_cost;
  endtask

  // Chroma reconstruction, O 42 to O 95
  task automatic drive_chroma_recon(input job_t next);
    cb_recon <= next.cb_recon;
    cr_recon <= next.cr_recon;
  endtask

  always @(posedge clk) begin
    cycle <= (cycle == 7'(WINDOW - 1)) ? 7'd0 : cycle + 7'd1;
    case (int'(cycle))
      WINDOW - 1: begin
        drive_window(job[windows + 1]);
        windows++;
      end
      C_LUMA_CARRY:     drive_luma(job[windows + 1]);
      C_SURVIVOR - 1:   drive_alpha(job[windows + 1]);
      O_DECISION - 1:   drive_chroma(job[windows]);
      O_EDGE_READY - 1: drive_chroma_recon(job[windows]);
      default: ;
    endcase
  end

  // Expected beat from the record layout
  function automatic logic [127:0] expected_beat(input job_t expected, input int beat);
    logic [7:0][15:0] fields;
    fields = '0;
    case (beat)
      0: begin
        fields[0] = {7'b0, expected.header.block_x};
        fields[1] = {6'b0, expected.header.block_y};
        fields[2] = {11'b0, (expected.cb_alpha != 0 || expected.cr_alpha != 0), 1'b0, expected.luma_mode};
        fields[3] = {8'($signed(expected.cr_alpha)), 8'($signed(expected.cb_alpha))};
        fields[4] = expected.luma_cost[15:0];
        fields[5] = expected.luma_cost[31:16];
        fields[6] = expected.luma_dist[15:0];
        fields[7] = expected.luma_dist[31:16];
      end
      1: begin
        fields[0] = expected.luma_rate;
        fields[1] = expected.cb_rate;
        fields[2] = expected.cr_rate;
        fields[4] = expected.cb_cost[15:0];
        fields[5] = expected.cb_cost[31:16];
        fields[6] = expected.cr_cost[15:0];
        fields[7] = expected.cr_cost[31:16];
      end
      default: begin
        for (int f = 0; f < 8; f++) begin
          if (beat < 10) begin
            fields[f] = expected.luma_levels[8 * (beat - 2) + f];
          end else if (beat < 12) begin
            fields[f] = expected.cb_levels[4 * (2 * (beat - 10) + f / 4) + f % 4];
          end else if (beat < 14) begin
            fields[f] = expected.cr_levels[4 * (2 * (beat - 12) + f / 4) + f % 4];
          end else if (beat < 22) begin
            fields[f] = {6'b0, expected.luma_recon[8 * (beat - 14) + f]};
          end else if (beat < 24) begin
            fields[f] = {6'b0, expected.cb_recon[4 * (2 * (beat - 22) + f / 4) + f % 4]};
          end else begin
            fields[f] = {6'b0, expected.cr_recon[4 * (2 * (beat - 24) + f / 4) + f % 4]};
          end
        end
      end
    endcase
    return fields;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Beat k is offered in cycle O_BEAT_FIRST + k
  localparam int BEAT_LAST = O_BEAT_FIRST + RESULT_BEATS - 1;

  int errors = 0;
  int beats_seen = 0;
  int cfl_off = 0;

  always @(negedge clk) begin
    if (windows >= 1) begin
      logic in_window;
      int   beat;
      beat = int'(cycle) - O_BEAT_FIRST;
      in_window = job[windows].valid && int'(cycle) >= O_BEAT_FIRST && int'(cycle) <= BEAT_LAST;
      if (beat_valid !== in_window) begin
        errors++;
        $display("ERROR %t beat valid %b at cycle %0d", $time, beat_valid, cycle);
      end else if (in_window) begin
        beats_seen++;
        if (beat_data !== expected_beat(job[windows], beat)) begin
          errors++;
          $display("ERROR %t beat %0d is %h, expected %h", $time, beat, beat_data,
                   expected_beat(job[windows], beat));
        end
        if (beat == 0 && beat_data[36] === 1'b0) begin
          cfl_off++;
        end
      end
    end
  end

  initial begin
    for (int w = 0; w < WINDOWS + 2; w++) begin
      job[w] = random_job(w);
    end
    cycle = 7'd0;
    drive_window(job[0]);
    repeat (WINDOW * WINDOWS) @(posedge clk);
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
