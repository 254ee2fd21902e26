// ----------------------------------------------------------------------------
// thebe_out.sv  Result output register and two-entry skid buffer
// ----------------------------------------------------------------------------

module thebe_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data
);

  logic [1:0]        skid_valid;
  logic [1:0][127:0] skid_data;
  logic              output_free;
  logic              skid_pop;
  logic              skid_push;
  logic              head_load;
  logic              tail_load;

  // Entry 0 of the skid buffer is the older beat
  assign output_free = ~res_valid | res_ready;
  assign skid_pop    = output_free & skid_valid[0];
  assign skid_push   = beat_valid & ~(output_free & ~skid_valid[0]);
  assign head_load   = skid_push & (skid_pop ? ~skid_valid[1] : ~skid_valid[0]);
  assign tail_load   = skid_push & (skid_pop ? skid_valid[1] : skid_valid[0]);

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= skid_valid[0] | beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      res_data <= skid_data[0];
    end else if (output_free && beat_valid) begin
      res_data <= beat_data;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
    end else if (skid_pop) begin
      skid_valid[0] <= skid_valid[1] | skid_push;
      skid_valid[1] <= skid_valid[1] & skid_push;
    end else if (skid_push) begin
      skid_valid[0] <= 1'b1;
      skid_valid[1] <= skid_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop && skid_valid[1]) begin
      skid_data[0] <= skid_data[1];
    end else if (head_load) begin
      skid_data[0] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      skid_data[1] <= beat_data;
    end
  end

endmodule
