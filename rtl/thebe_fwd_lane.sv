// ----------------------------------------------------------------------------
// thebe_fwd_lane.sv  Quantizer, dequantizer, rate and squared error lane
// ----------------------------------------------------------------------------

module thebe_fwd_lane (
  input  logic        clk,
  input  logic [17:0] coefficient,
  input  logic [15:0] recip,
  input  logic [2:0]  rate_context,
  input  logic [15:0] step,
  output logic [6:0]  rate_index,
  input  logic [7:0]  rate_entry,
  output logic [8:0]  rate,
  output logic [31:0] square,
  output logic [15:0] level
);

  // Stage n of a coefficient is n cycles after it is on the coefficient
  // input. Inputs are expected at these stages: recip 1, rate_context 2,
  // rate_entry and step 3. Outputs: rate_index 3, rate 4, square 8 and
  // level 9.

  localparam logic [32:0] QUANT_ROUNDING = 33'd32768;
  localparam logic [14:0] LEVEL_LIMIT    = 15'h7FFF;
  localparam logic [17:0] POSITIVE_LIMIT = 18'd131071;
  localparam logic [17:0] NEGATIVE_LIMIT = 18'd131072;
  localparam logic [15:0] ERROR_LIMIT    = 16'hFFFF;

  // Escape rate 8 (2 floor(log2(m - 14)) + 1) for magnitudes of 15 or more
  function automatic logic [7:0] escape_rate(input logic [14:0] magnitude);
    logic [14:0] excess;
    logic [3:0]  exponent;
    excess   = magnitude - 15'd14;
    exponent = '0;
    for (int b = 0; b < 15; b++) begin
      if (excess[b]) begin
        exponent = 4'(b);
      end
    end
    return (magnitude >= 15'd15) ? {exponent, 4'b1000} : 8'd0;
  endfunction

  // ==========================================================================
  // Stage 0, magnitude
  // ==========================================================================

  logic [16:0] magnitude_1;
  logic        negative_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= coefficient[17] ? 17'(-coefficient) : coefficient[16:0];
    negative_1  <= coefficient[17];
  end

  // ==========================================================================
  // Stages 1 and 2, reciprocal multiply, round and clamp
  // ==========================================================================

  logic [24:0] product_low_2;
  logic [24:0] product_high_2;
  logic [16:0] magnitude_2;
  logic        negative_2;

  always_ff @(posedge clk) begin
    product_low_2  <= magnitude_1 * recip[7:0];
    product_high_2 <= magnitude_1 * recip[15:8];
    magnitude_2    <= magnitude_1;
    negative_2     <= negative_1;
  end

  logic [32:0] rounded_2;
  logic [16:0] scaled_2;

  assign rounded_2 = {product_high_2, 8'b0} + 33'(product_low_2) + QUANT_ROUNDING;
  assign scaled_2  = rounded_2[32:16];

  logic [14:0] level_magnitude_3;
  logic [16:0] magnitude_3;
  logic        negative_3;

  always_ff @(posedge clk) begin
    level_magnitude_3 <= (scaled_2[16:15] != 2'b00) ? LEVEL_LIMIT : scaled_2[14:0];
    rate_index        <= {rate_context, (scaled_2[16:4] != '0) ? 4'hF : scaled_2[3:0]};
    magnitude_3       <= magnitude_2;
    negative_3        <= negative_2;
  end

  // ==========================================================================
  // Stage 3, rate entry, escape, signed level, dequantizer products
  // ==========================================================================

  logic [7:0]  entry_4;
  logic [7:0]  escape_4;
  logic [15:0] level_4;
  logic [22:0] dequant_low_4;
  logic [15:0] dequant_high_4;
  logic [16:0] magnitude_4;
  logic        negative_4;

  // Only the low 24 bits of the step product are kept, so the high partial
  // product is needed modulo 2^16.
  always_ff @(posedge clk) begin
    entry_4        <= rate_entry;
    escape_4       <= escape_rate(level_magnitude_3);
    level_4        <= negative_3 ? -{1'b0, level_magnitude_3} : {1'b0, level_magnitude_3};
    dequant_low_4  <= level_magnitude_3 * step[7:0];
    dequant_high_4 <= level_magnitude_3 * step[15:8];
    magnitude_4    <= magnitude_3;
    negative_4     <= negative_3;
  end

  assign rate = 9'(entry_4) + 9'(escape_4);

  // ==========================================================================
  // Stage 4, dequantized magnitude modulo 2^24 and clipped
  // ==========================================================================

  logic [23:0] dequant_product_4;
  logic [17:0] dequant_magnitude_5;
  logic [16:0] magnitude_5;
  logic [15:0] level_5;

  assign dequant_product_4 = 24'(dequant_low_4) + {dequant_high_4, 8'b0};

  always_ff @(posedge clk) begin
    if (negative_4) begin
      dequant_magnitude_5 <= (dequant_product_4 > 24'(NEGATIVE_LIMIT)) ? NEGATIVE_LIMIT : dequant_product_4[17:0];
    end else begin
      dequant_magnitude_5 <= (dequant_product_4 > 24'(POSITIVE_LIMIT)) ? POSITIVE_LIMIT : dequant_product_4[17:0];
    end
    magnitude_5 <= magnitude_4;
    level_5     <= level_4;
  end

  // ==========================================================================
  // Stage 5, error magnitude
  // ==========================================================================

  // The coefficient and its dequantized value never have opposite signs, so
  // the error magnitude is the distance between the two magnitudes.
  logic signed [18:0] excess_5;
  logic signed [18:0] shortfall_5;
  logic        [18:0] distance_5;

  assign excess_5    = $signed({2'b00, magnitude_5}) - $signed({1'b0, dequant_magnitude_5});
  assign shortfall_5 = $signed({1'b0, dequant_magnitude_5}) - $signed({2'b00, magnitude_5});
  assign distance_5  = excess_5[18] ? shortfall_5 : excess_5;

  logic [15:0] error_6;
  logic [15:0] level_6;

  always_ff @(posedge clk) begin
    error_6 <= (distance_5[18:16] != 3'b000) ? ERROR_LIMIT : distance_5[15:0];
    level_6 <= level_5;
  end

  // ==========================================================================
  // Stages 6 and 7, squared error from byte products
  // ==========================================================================

  logic [15:0] high_square_7;
  logic [15:0] cross_7;
  logic [15:0] low_square_7;
  logic [15:0] level_7;

  always_ff @(posedge clk) begin
    high_square_7 <= error_6[15:8] * error_6[15:8];
    cross_7       <= error_6[15:8] * error_6[7:0];
    low_square_7  <= error_6[7:0] * error_6[7:0];
    level_7       <= level_6;
  end

  logic [15:0] level_8;

  always_ff @(posedge clk) begin
    square  <= {high_square_7, low_square_7} + {7'b0, cross_7, 9'b0};
    level_8 <= level_7;
  end

  // ==========================================================================
  // Stage 8, alignment with the level store
  // ==========================================================================

  always_ff @(posedge clk) begin
    level <= level_8;
  end

endmodule
