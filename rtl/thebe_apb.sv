// ----------------------------------------------------------------------------
// thebe_apb.sv  APB3 slave, register map and rate-table handshake
// ----------------------------------------------------------------------------

module thebe_apb
  import thebe_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_busy,
  output logic        table_request,
  output logic [4:0]  table_address,
  output logic        table_write,
  output logic [31:0] table_write_data,
  input  logic        table_acknowledge,
  input  logic [31:0] table_read_data
);

  // Register map
  localparam logic [11:0] STATUS_ADDRESS = 12'h080;
  localparam logic [11:0] ID_ADDRESS     = 12'h084;
  localparam logic [31:0] ID_VALUE       = {16'h5448, 8'h01, 8'(ALPHAS)};

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_QUEUED,
    STATE_REQUEST
  } state_t;

  logic        apb_reset;
  logic        apb_port_reset;
  logic        core_reset;
  logic        busy_synced;
  logic        acknowledge_synced;
  state_t      state;
  state_t      state_next;
  logic        start;
  logic        rate_hit;
  logic        status_hit;
  logic        id_hit;
  logic        load;
  logic        request_next;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  // ==========================================================================
  // Resets and synchronizers
  // ==========================================================================

  // Both resets reach the APB logic asserted and released on pclk edges only,
  // through two plain flops after each synchronizer.
  thebe_reset_sync u_preset_sync (
    .clk      (pclk),
    .arst_n   (presetn),
    .rst      (apb_reset),
    .port_rst (apb_port_reset)
  );

  thebe_reset_sync u_core_reset_sync (
    .clk      (pclk),
    .arst_n   (rst_n),
    .rst      (core_reset),
    .port_rst ()
  );

  // Core state is followed through an APB reset. The busy bit is then right
  // from the first access after the reset, and the first request after it
  // still waits for the core to drop the last acknowledge.
  thebe_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_busy),
    .q   (busy_synced)
  );

  thebe_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (table_acknowledge),
    .q   (acknowledge_synced)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign rate_hit   = (apb_paddr[11:7] == '0) && (apb_paddr[1:0] == '0);
  assign status_hit = (apb_paddr == STATUS_ADDRESS) && !apb_pwrite;
  assign id_hit     = (apb_paddr == ID_ADDRESS) && !apb_pwrite;

  // A transfer starts in its setup phase, or in its access phase when the
  // setup phase fell into the end of an APB reset. PENABLE adds nothing to
  // this and is not used.
  assign start = apb_psel && !apb_pready && (state == STATE_IDLE);

  // ==========================================================================
  // Transfer state machine
  // ==========================================================================

  always_comb begin
    state_next    = state;
    load          = 1'b0;
    request_next  = table_request;
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = '0;

    unique case (state)
      STATE_IDLE: begin
        if (start) begin
          if (rate_hit && !core_reset) begin
            load       = 1'b1;
            state_next = STATE_QUEUED;
          end else begin
            respond = 1'b1;
            if (status_hit) begin
              respond_data = {30'b0, core_reset, busy_synced};
            end else if (id_hit) begin
              respond_data = ID_VALUE;
            end else begin
              respond_error = 1'b1;
            end
          end
        end
      end

      // Address and data settle a cycle before the request rises
      STATE_QUEUED: begin
        if (core_reset) begin
          respond       = 1'b1;
          respond_error = 1'b1;
          state_next    = STATE_IDLE;
        end else if (!acknowledge_synced) begin
          request_next = 1'b1;
          state_next   = STATE_REQUEST;
        end
      end

      STATE_REQUEST: begin
        if (core_reset) begin
          request_next  = 1'b0;
          respond       = 1'b1;
          respond_error = 1'b1;
          state_next    = STATE_IDLE;
        end else if (acknowledge_synced) begin
          request_next = 1'b0;
          respond      = 1'b1;
          if (!table_write) begin
            respond_data = table_read_data;
          end
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state         <= STATE_IDLE;
      table_request <= 1'b0;
      apb_pslverr   <= 1'b0;
      apb_prdata    <= '0;
    end else begin
      state         <= state_next;
      table_request <= request_next;
      apb_pslverr   <= respond_error;
      apb_prdata    <= respond_data;
    end
  end

  // PREADY takes the APB reset one edge early, so that no access ends on the
  // edge where the reset takes hold.
  always_ff @(posedge pclk) begin
    if (apb_port_reset) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= respond;
    end
  end

  // Held while the request is up, so no reset is needed
  always_ff @(posedge pclk) begin
    if (load) begin
      table_address    <= apb_paddr[6:2];
      table_write      <= apb_pwrite;
      table_write_data <= apb_pwdata;
    end
  end

endmodule
