// ----------------------------------------------------------------------------
// thebe_out.sv  Result output register and two-entry skid buffer
// ----------------------------------------------------------------------------

module thebe_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data
);

  logic [1:0]        skid_valid;
  logic [1:0][127:0] skid_data;
  logic              output_free;

  // Next state for a free output register and for a held one. res_ready,
  // which arrives late from the controller, only selects between them.
  logic              valid_if_free;
  logic [1:0]        skid_valid_if_free;
  logic [1:0]        skid_valid_if_held;
  logic [127:0]      data_if_free;
  logic [127:0]      head_if_free;
  logic [127:0]      head_if_held;
  logic [127:0]      tail_if_free;
  logic [127:0]      tail_if_held;

  assign output_free = ~res_valid | res_ready;

  // ==========================================================================
  // Free: the skid head (or the new beat) moves to the output register
  // ==========================================================================

  assign valid_if_free         = skid_valid[0] | beat_valid;
  assign skid_valid_if_free[0] = skid_valid[0] & (skid_valid[1] | beat_valid);
  assign skid_valid_if_free[1] = skid_valid[0] & skid_valid[1] & beat_valid;

  always_comb begin
    data_if_free = res_data;
    head_if_free = skid_data[0];
    tail_if_free = skid_data[1];
    if (skid_valid[0]) begin
      data_if_free = skid_data[0];
      if (skid_valid[1]) begin
        head_if_free = skid_data[1];
        if (beat_valid) begin
          tail_if_free = beat_data;
        end
      end else if (beat_valid) begin
        head_if_free = beat_data;
      end
    end else if (beat_valid) begin
      data_if_free = beat_data;
    end
  end

  // ==========================================================================
  // Held: a new beat joins the skid buffer
  // ==========================================================================

  assign skid_valid_if_held[0] = skid_valid[0] | beat_valid;
  assign skid_valid_if_held[1] = skid_valid[1] | (skid_valid[0] & beat_valid);

  always_comb begin
    head_if_held = skid_data[0];
    tail_if_held = skid_data[1];
    if (beat_valid && !skid_valid[0]) begin
      head_if_held = beat_data;
    end
    if (beat_valid && skid_valid[0]) begin
      tail_if_held = beat_data;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // res_valid falls one edge before the rest of the core reset
  always_ff @(posedge clk) begin
    if (port_rst) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= valid_if_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
    end else if (output_free) begin
      skid_valid <= skid_valid_if_free;
    end else begin
      skid_valid <= skid_valid_if_held;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      res_data     <= data_if_free;
      skid_data[0] <= head_if_free;
      skid_data[1] <= tail_if_free;
    end else begin
      skid_data[0] <= head_if_held;
      skid_data[1] <= tail_if_held;
    end
  end

endmodule
