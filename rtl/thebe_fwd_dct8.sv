// ----------------------------------------------------------------------------
// thebe_fwd_dct8.sv  Forward 8-point DCT pass in three stages
// ----------------------------------------------------------------------------

module thebe_fwd_dct8 #(
  parameter int INPUT_BITS  = 11,
  parameter int OUTPUT_BITS = 15,
  parameter int SHIFT       = 11
) (
  input  logic                              clk,
  input  logic [7:0][INPUT_BITS-1:0]        samples,
  input  logic [3:0][INPUT_BITS:0]          short_samples,
  input  logic                              short_select,
  output logic [7:0][OUTPUT_BITS-1:0]       coefficients
);

  // Output order is even frequencies 0, 2, 4, 6 then odd 1, 3, 5, 7. With
  // short_select the even half is the 4-point transform of short_samples.

  localparam int SUM_BITS  = INPUT_BITS + 1;
  localparam int WIDE_BITS = INPUT_BITS + 16;

  localparam logic signed [WIDE_BITS-1:0] ROUNDING = WIDE_BITS'(1) <<< (SHIFT - 1);

  typedef logic signed [WIDE_BITS-1:0] wide_t;

  // ==========================================================================
  // Constant multiples as shift-add sums
  // ==========================================================================

  function automatic wide_t times_4017(input wide_t x);
    return (x <<< 12) - (x <<< 6) - (x <<< 4) + x;
  endfunction

  function automatic wide_t times_3406(input wide_t x);
    return (x <<< 12) - (x <<< 10) + (x <<< 8) + (x <<< 6) + (x <<< 4) - (x <<< 1);
  endfunction

  function automatic wide_t times_2896(input wide_t x);
    return (x <<< 12) - (x <<< 10) - (x <<< 8) + (x <<< 6) + (x <<< 4);
  endfunction

  function automatic wide_t times_2276(input wide_t x);
    return (x <<< 11) + (x <<< 8) - (x <<< 5) + (x <<< 2);
  endfunction

  function automatic wide_t times_3784(input wide_t x);
    return (x <<< 12) - (x <<< 8) - (x <<< 6) + (x <<< 3);
  endfunction

  function automatic wide_t times_1567(input wide_t x);
    return (x <<< 10) + (x <<< 9) + (x <<< 5) - x;
  endfunction

  function automatic wide_t times_799(input wide_t x);
    return (x <<< 9) + (x <<< 8) + (x <<< 5) - x;
  endfunction

  // ==========================================================================
  // Stage 1, outer butterfly
  // ==========================================================================

  logic signed [SUM_BITS-1:0] even_sum       [4];
  logic signed [SUM_BITS-1:0] odd_difference [4];

  logic signed [SUM_BITS-1:0] sample [8];

  for (genvar n = 0; n < 8; n++) begin : g_sample
    assign sample[n] = SUM_BITS'($signed(samples[n]));
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (short_select) begin
        even_sum[j] <= $signed(short_samples[j]);
      end else begin
        even_sum[j] <= sample[j] + sample[7-j];
      end
      odd_difference[j] <= sample[j] - sample[7-j];
    end
  end

  // ==========================================================================
  // Stage 2, even butterfly and odd pair sums
  // ==========================================================================

  logic signed [SUM_BITS+1:0] dc_sum;
  logic signed [SUM_BITS+1:0] dc_difference;
  logic signed [SUM_BITS:0]   outer_difference;
  logic signed [SUM_BITS:0]   inner_difference;
  wide_t                      odd_partial [4][2];

  logic signed [SUM_BITS+1:0] even_wide [4];
  wide_t                      odd_wide  [4];

  for (genvar j = 0; j < 4; j++) begin : g_wide
    assign even_wide[j] = (SUM_BITS + 2)'(even_sum[j]);
    assign odd_wide[j]  = wide_t'(odd_difference[j]);
  end

  always_ff @(posedge clk) begin
    dc_sum           <= even_wide[0] + even_wide[1] + even_wide[2] + even_wide[3];
    dc_difference    <= even_wide[0] - even_wide[1] - even_wide[2] + even_wide[3];
    outer_difference <= (SUM_BITS + 1)'(even_wide[0] - even_wide[3]);
    inner_difference <= (SUM_BITS + 1)'(even_wide[1] - even_wide[2]);
  end

  // Rounding is added to the first pair so that stage 3 adds two terms
  always_ff @(posedge clk) begin
    odd_partial[0][0] <= times_4017(odd_wide[0]) + times_3406(odd_wide[1]) + ROUNDING;
    odd_partial[0][1] <= times_2276(odd_wide[2]) + times_799(odd_wide[3]);
    odd_partial[1][0] <= times_3406(odd_wide[0]) - times_799(odd_wide[1]) + ROUNDING;
    odd_partial[1][1] <= -(times_4017(odd_wide[2]) + times_2276(odd_wide[3]));
    odd_partial[2][0] <= times_2276(odd_wide[0]) - times_4017(odd_wide[1]) + ROUNDING;
    odd_partial[2][1] <= times_799(odd_wide[2]) + times_3406(odd_wide[3]);
    odd_partial[3][0] <= times_799(odd_wide[0]) - times_2276(odd_wide[1]) + ROUNDING;
    odd_partial[3][1] <= times_3406(odd_wide[2]) - times_4017(odd_wide[3]);
  end

  // ==========================================================================
  // Stage 3, products, rounding and output order
  // ==========================================================================

  wide_t frequency_0;
  wide_t frequency_2;
  wide_t frequency_4;
  wide_t frequency_6;
  wide_t frequency_odd [4];

  assign frequency_0 = times_2896(wide_t'(dc_sum)) + ROUNDING;
  assign frequency_4 = times_2896(wide_t'(dc_difference)) + ROUNDING;
  assign frequency_2 = times_3784(wide_t'(outer_difference)) + times_1567(wide_t'(inner_difference)) + ROUNDING;
  assign frequency_6 = times_1567(wide_t'(outer_difference)) - times_3784(wide_t'(inner_difference)) + ROUNDING;

  for (genvar k = 0; k < 4; k++) begin : g_odd
    assign frequency_odd[k] = odd_partial[k][0] + odd_partial[k][1];
  end

  always_ff @(posedge clk) begin
    coefficients[0] <= OUTPUT_BITS'(frequency_0 >>> SHIFT);
    coefficients[1] <= OUTPUT_BITS'(frequency_2 >>> SHIFT);
    coefficients[2] <= OUTPUT_BITS'(frequency_4 >>> SHIFT);
    coefficients[3] <= OUTPUT_BITS'(frequency_6 >>> SHIFT);
    for (int k = 0; k < 4; k++) begin
      coefficients[4+k] <= OUTPUT_BITS'(frequency_odd[k] >>> SHIFT);
    end
  end

endmodule
