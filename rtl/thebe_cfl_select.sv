// ----------------------------------------------------------------------------
// thebe_cfl_select.sv  CfL survivor search over one plane's candidates
// ----------------------------------------------------------------------------

module thebe_cfl_select #(
  parameter int ALPHA_COUNT = 8,
  parameter int SCAN_FIRST  = 23
) (
  input  logic        clk,
  input  logic [6:0]  cycle,
  input  logic [7:0]  start,
  input  logic [23:0] sse,
  output logic [5:0]  alpha
);

  localparam logic [6:0] SCAN_LOAD = 7'(SCAN_FIRST - 1);
  localparam logic [6:0] SCAN_END  = 7'(SCAN_FIRST - 1 + ALPHA_COUNT);

  logic              first;
  logic              active;
  logic signed [8:0] candidate;
  logic              in_range;
  logic              better;
  logic              take;
  logic [23:0]       best_sse;
  logic              best_scored;

  // Scan window
  always_ff @(posedge clk) begin
    first <= cycle == SCAN_LOAD;
    active <= cycle >= SCAN_LOAD && cycle < SCAN_END;
  end

  // Candidate alpha, start + i for unit i
  always_ff @(posedge clk) begin
    if (cycle == SCAN_LOAD)
      candidate <= 9'($signed(start));
    else
      candidate <= candidate + 9'sd1;
  end

  // Compare, the lower index keeping a tie
  assign in_range = candidate >= -9'sd16 && candidate <= 9'sd16;
  assign better = first || !best_scored || sse < best_sse;
  assign take = active && in_range && better;

  // Survivor, alpha 0 when no candidate is scored
  always_ff @(posedge clk) begin
    if (take) begin
      best_sse <= sse;
      best_scored <= 1'b1;
      alpha <= candidate[5:0];
    end else if (first) begin
      best_scored <= 1'b0;
      alpha <= 6'd0;
    end
  end

endmodule
