// ----------------------------------------------------------------------------
// thebe_ctrl.sv  Core reset, stall copies and window counter
// ----------------------------------------------------------------------------

module thebe_ctrl
  import thebe_pkg::*;
#(
  parameter int REGIONS = 7
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hold,
  input  logic               res_valid,
  input  logic               res_ready,
  output logic               rst,
  output logic               port_rst,
  output logic [REGIONS-1:0] stall,
  output logic [REGIONS-1:0] gate_enable,
  output logic               stall_next,
  output logic               beat_fresh,
  output logic [6:0]         cycle,
  output logic               slot
);

  localparam logic [6:0] LAST_CYCLE = 7'(WINDOW - 1);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Asserted and released on clk edges only, through two plain flops after
  // the synchronizer, so that every synchronous reset is an ordinary timed path.
  thebe_reset_sync u_reset_sync (
    .clk    (clk),
    .arst_n   (rst_n),
    .rst      (rst),
    .port_rst (port_rst)
  );

  // ==========================================================================
  // Stall copies
  // ==========================================================================

  assign stall_next = hold | (res_valid & ~res_ready);

  // Equal registers, one per region and one for the window counter, which
  // synthesis must keep apart.
  (* keep *) logic [REGIONS-1:0] stall_copy;
  (* keep *) logic               stall_own;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_copy <= '0;
      stall_own  <= 1'b0;
    end else begin
      stall_copy <= {REGIONS{stall_next}};
      stall_own  <= stall_next;
    end
  end

  assign stall = stall_copy;

  // Clock-gate enables, forced on in reset
  assign gate_enable = ~stall_copy | {REGIONS{rst}};

  // ==========================================================================
  // Window counter and residual slot
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      slot  <= 1'b0;
    end else if (!stall_own) begin
      if (cycle == LAST_CYCLE) begin
        cycle <= '0;
        slot  <= ~slot;
      end else begin
        cycle <= cycle + 7'd1;
      end
    end
  end

  // Gated beat register loaded on the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_fresh <= 1'b0;
    end else begin
      beat_fresh <= ~stall_own;
    end
  end

endmodule
