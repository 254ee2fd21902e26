// ----------------------------------------------------------------------------
// thebe_fwd_cost.sv  Block distortion, rate and cost accumulation
// ----------------------------------------------------------------------------

module thebe_fwd_cost (
  input  logic             clk,

  input  logic [3:0][8:0]  rate,
  input  logic             rate_count,
  input  logic             rate_first,
  input  logic             rate_phase,

  input  logic             total_both,
  input  logic             total_phase,

  input  logic [15:0]      lambda,

  input  logic [3:0][31:0] square,
  input  logic             square_count,
  input  logic             square_first,
  input  logic             square_phase,

  input  logic             cost_both,
  input  logic             cost_phase,

  output logic [15:0]      block_rate,
  output logic [31:0]      block_distortion,
  output logic [31:0]      block_cost
);

  // Coefficients of even and odd cycles go to separate accumulators. A luma
  // block adds both, a chroma plane (Cb even, Cr odd) takes its own. Stage
  // numbers follow the lanes: rate 4, total 5, lambda 7, square 8, cost 9,
  // outputs valid at 10.

  localparam logic [32:0] COST_LIMIT = 33'h0_FFFF_FFFF;

  // ==========================================================================
  // Rate accumulators, stage 4
  // ==========================================================================

  logic [15:0] rate_sum [2];
  logic [15:0] rate_lanes;

  assign rate_lanes = 16'(rate[0]) + 16'(rate[1]) + 16'(rate[2]) + 16'(rate[3]);

  for (genvar phase = 0; phase < 2; phase++) begin : g_rate
    always_ff @(posedge clk) begin
      if (rate_count && rate_phase == phase) begin
        rate_sum[phase] <= rate_first ? rate_lanes : rate_sum[phase] + rate_lanes;
      end
    end
  end

  // ==========================================================================
  // Block rate and its lambda product, stages 5 to 8
  // ==========================================================================

  logic [15:0] rate_6;
  logic [15:0] rate_7;
  logic [15:0] rate_8;
  logic [15:0] rate_9;
  logic        take_even_5;
  logic        take_odd_5;

  assign take_even_5 = total_both | ~total_phase;
  assign take_odd_5  = total_both | total_phase;

  always_ff @(posedge clk) begin
    rate_6 <= (take_even_5 ? rate_sum[0] : 16'd0) + (take_odd_5 ? rate_sum[1] : 16'd0);
    rate_7 <= rate_6;
    rate_8 <= rate_7;
    rate_9 <= rate_8;
  end

  logic [23:0] lambda_low_8;
  logic [23:0] lambda_high_8;

  always_ff @(posedge clk) begin
    lambda_low_8  <= lambda * rate_7[7:0];
    lambda_high_8 <= lambda * rate_7[15:8];
  end

  logic [31:0] lambda_rate_8;
  logic [28:0] scaled_rate_9;

  assign lambda_rate_8 = {lambda_high_8, 8'b0} + 32'(lambda_low_8);

  always_ff @(posedge clk) begin
    scaled_rate_9 <= lambda_rate_8[31:3];
  end

  // ==========================================================================
  // Squared-error accumulators, stage 8
  // ==========================================================================

  logic [37:0] square_sum [2];
  logic [37:0] square_lanes;

  assign square_lanes = 38'(square[0]) + 38'(square[1]) + 38'(square[2]) + 38'(square[3]);

  for (genvar phase = 0; phase < 2; phase++) begin : g_square
    always_ff @(posedge clk) begin
      if (square_count && square_phase == phase) begin
        square_sum[phase] <= square_first ? square_lanes : square_sum[phase] + square_lanes;
      end
    end
  end

  // ==========================================================================
  // Distortion and cost, stage 9
  // ==========================================================================

  // D + ((lambda R) >> 3) is formed as (S + 64 ((lambda R) >> 3)) >> 6, which
  // is exact and needs one carry chain.
  logic [38:0] square_total_9;
  logic [38:0] cost_total_9;
  logic        take_even_9;
  logic        take_odd_9;

  assign take_even_9    = cost_both | ~cost_phase;
  assign take_odd_9     = cost_both | cost_phase;
  assign square_total_9 = (take_even_9 ? 39'(square_sum[0]) : 39'd0) + (take_odd_9 ? 39'(square_sum[1]) : 39'd0);
  assign cost_total_9   = (take_even_9 ? 39'(square_sum[0]) : 39'd0) + (take_odd_9 ? 39'(square_sum[1]) : 39'd0) + {4'b0, scaled_rate_9, 6'b0};

  always_ff @(posedge clk) begin
    block_distortion <= square_total_9[37:6];
    block_cost       <= (cost_total_9[38:6] > COST_LIMIT) ? COST_LIMIT[31:0] : cost_total_9[37:6];
    block_rate       <= rate_9;
  end

endmodule
