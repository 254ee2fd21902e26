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
  logic                  request_taken;
  logic [31:0]           word_write;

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

  // The acknowledge rises on the edge that writes the word, and falls after
  // the request.
  assign request_start = request_synced & ~request_taken & ~table_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_taken     <= 1'b0;
      table_acknowledge <= 1'b0;
    end else begin
      request_taken     <= request_start;
      table_acknowledge <= request_taken | (table_acknowledge & request_synced);
    end
  end

  // ==========================================================================
  // Table access
  // ==========================================================================

  // Address and data are held by the APB side from before the request rose.
  // The word select is registered in this domain, a cycle before the write,
  // so that each word's enable comes from core registers alone and can gate
  // its clock. The whole word is written on one edge, and never while the
  // core reset is applied.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 32; word++) begin
      word_write[word] <= request_start && table_write && table_address == 5'(word);
    end
  end

  for (genvar word = 0; word < 32; word++) begin : g_word
    always_ff @(posedge clk) begin
      if (word_write[word] && !rst) begin
        words[word] <= table_write_data;
      end
    end
  end

  // A write loads the read data too, which the APB side then ignores
  always_ff @(posedge clk) begin
    if (request_start) begin
      table_read_data <= words[table_address];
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
