// ----------------------------------------------------------------------------
// thebe_cfl_alpha.sv  CfL alpha unit, prediction and SSE of one candidate
// ----------------------------------------------------------------------------

module thebe_cfl_alpha #(
  parameter int PIXELS   = 4,
  parameter bit SURVIVOR = 1'b0
) (
  input  logic                     clk,
  input  logic [5:0]               alpha_next,
  input  logic [PIXELS-1:0][14:0]  ac_magnitude,
  input  logic [PIXELS-1:0]        ac_negative,
  input  logic [PIXELS-1:0][9:0]   src,
  input  logic [PIXELS-1:0][10:0]  difference,
  input  logic [9:0]               dc,
  input  logic                     clear,
  input  logic                     shift,
  input  logic [23:0]              sse_in,
  output logic [23:0]              sse,
  output logic [PIXELS-1:0][9:0]   pred,
  output logic [PIXELS-1:0][10:0]  residual
);

  localparam int SUM_BITS = 20 + $clog2(PIXELS);

  logic                          alpha_negative;
  logic [4:0]                    alpha_magnitude;
  logic [PIXELS-1:0][16:0]       low;
  logic [PIXELS-1:0][16:0]       low_next;
  logic [PIXELS-1:0][16:0]       high;
  logic [PIXELS-1:0][16:0]       high_next;
  logic [PIXELS-1:0]             negative;
  logic [PIXELS-1:0]             negative_next;
  logic [PIXELS-1:0][12:0]       scaled;
  logic [PIXELS-1:0][12:0]       scaled_next;
  logic [PIXELS-1:0]             subtract;
  logic [PIXELS-1:0][9:0]        pred_next;
  logic [PIXELS-1:0][10:0]       residual_next;
  logic [PIXELS-1:0][19:0]       square;
  logic [PIXELS-1:0][19:0]       square_next;
  logic [SUM_BITS-1:0]           group_sum;
  logic [23:0]                   sse_base;

  // Candidate in sign and magnitude
  always_ff @(posedge clk) begin
    alpha_negative <= alpha_next[5];
    alpha_magnitude <= 5'(alpha_next[5] ? -alpha_next : alpha_next);
  end

  for (genvar k = 0; k < PIXELS; k++) begin : g_pixel
    logic [2:0]         high_factor;
    logic [18:0]        product;
    logic signed [14:0] level;
    logic signed [14:0] unclipped;
    logic               underflow;
    logic               overflow;

    // Round2Signed(alpha AC, 6) is the rounded magnitude |alpha| |AC| with
    // the sign of alpha AC. The multiply takes two stages, the products of
    // the low and the high bit pair of |alpha| first. Magnitudes above 16
    // are never scored, so bit 4 alone stands for 16.
    assign high_factor = alpha_magnitude[4] ? 3'd4 : {1'b0, alpha_magnitude[3:2]};
    assign low_next[k] = 17'(alpha_magnitude[1:0]) * 17'(ac_magnitude[k]);
    assign high_next[k] = 17'(high_factor) * 17'(ac_magnitude[k]);
    assign negative_next[k] = alpha_negative ^ ac_negative[k];

    // Sum and round
    assign product = 19'(low[k]) + {high[k], 2'b00} + 19'd32;
    assign scaled_next[k] = 13'(product >> 6);

    // Add to DC and clip. The residual src - pred is formed beside the level
    // from src - dc, and the clip only selects it.
    assign level = subtract[k] ? $signed({5'd0, dc}) - $signed({2'd0, scaled[k]}) : $signed({5'd0, dc}) + $signed({2'd0, scaled[k]});
    assign unclipped = subtract[k] ? $signed(15'(signed'(difference[k]))) + $signed({2'd0, scaled[k]}) : $signed(15'(signed'(difference[k]))) - $signed({2'd0, scaled[k]});
    assign underflow = level[14];
    assign overflow = !level[14] && level[13:10] != 4'd0;
    assign pred_next[k] = underflow ? 10'd0 : overflow ? 10'd1023 : level[9:0];
    assign residual_next[k] = underflow ? {1'b0, src[k]} : overflow ? {1'b0, src[k]} - 11'd1023 : unclipped[10:0];

    thebe_cfl_square u_square (
      .clk     (clk),
      .value   (residual[k]),
      .square  (square_next[k])
    );
  end

  always_ff @(posedge clk) begin
    low <= low_next;
    high <= high_next;
    negative <= negative_next;
    scaled <= scaled_next;
    subtract <= negative;
    residual <= residual_next;
    square <= square_next;
  end

  // Accumulate, or pass along the scan chain
  always_comb begin
    group_sum = '0;
    for (int k = 0; k < PIXELS; k++) begin
      group_sum = group_sum + SUM_BITS'(square[k]);
    end
  end

  assign sse_base = clear ? 24'd0 : sse;

  always_ff @(posedge clk) begin
    if (shift)
      sse <= sse_in;
    else
      sse <= sse_base + 24'(group_sum);
  end

  // Prediction kept for the survivor only
  if (SURVIVOR) begin : g_survivor
    always_ff @(posedge clk) begin
      pred <= pred_next;
    end
  end else begin : g_scorer
    assign pred = '0;
  end

endmodule
