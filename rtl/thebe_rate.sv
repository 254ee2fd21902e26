// ----------------------------------------------------------------------------
// thebe_rate.sv  Coefficient rate table, 128 entries, four read ports
// ----------------------------------------------------------------------------

module thebe_rate (
  input  logic            clk,
  input  logic            rst,
  input  logic            table_request,
  input  logic [4:0]      table_address,
  input  logic            table_write,
  input  logic [31:0]     table_write_data,
  output logic            table_acknowledge,
  output logic [31:0]     table_read_data,
  input  logic [3:0][6:0] read_index,
  output logic [3:0][7:0] read_entry
);

  // Word w holds entries 4w to 4w + 3, entry 4w + b in byte b
  logic [31:0][3:0][7:0] words;
  logic [127:0][7:0]     entries;
  logic                  request_synced;
  logic                  request_start;
  logic                  write_enable;

  // ==========================================================================
  // Handshake from the APB clock domain
  // ==========================================================================

  thebe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (table_request),
    .q   (request_synced)
  );

  assign request_start = request_synced & ~table_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_acknowledge <= 1'b0;
    end else begin
      table_acknowledge <= request_synced;
    end
  end

  // ==========================================================================
  // Table access
  // ==========================================================================

  // Address and data are held by the APB side from before the request rose.
  // The whole word is written on one edge, and never while the core reset is
  // applied.
  assign write_enable = request_start & table_write & ~rst;

  always_ff @(posedge clk) begin
    if (request_start && !table_write) begin
      table_read_data <= words[table_address];
    end
  end

  for (genvar word = 0; word < 32; word++) begin : g_word
    always_ff @(posedge clk) begin
      if (write_enable && table_address == 5'(word)) begin
        words[word] <= table_write_data;
      end
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  assign entries = words;

  for (genvar port = 0; port < 4; port++) begin : g_port
    assign read_entry[port] = entries[read_index[port]];
  end

endmodule
