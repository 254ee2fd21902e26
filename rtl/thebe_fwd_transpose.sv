// ----------------------------------------------------------------------------
// thebe_fwd_transpose.sv  Shifting 8x8 transpose between DCT passes
// ----------------------------------------------------------------------------

module thebe_fwd_transpose #(
  parameter int BITS = 15
) (
  input  logic                 clk,
  input  logic                 shift,
  input  logic                 upward,
  input  logic [7:0][BITS-1:0] row,
  output logic [7:0][BITS-1:0] column
);

  // Each shift inserts one row and moves the next column of the previous
  // block to the front. The direction alternates by block, so a block written
  // as rows is read as columns while the next block fills in behind it.

  logic [BITS-1:0] element [8][8];

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      logic [BITS-1:0] from_below;
      logic [BITS-1:0] from_right;

      if (i == 7) begin : g_bottom
        assign from_below = row[j];
      end else begin : g_inner_row
        assign from_below = element[i+1][j];
      end

      if (j == 7) begin : g_right
        assign from_right = row[i];
      end else begin : g_inner_column
        assign from_right = element[i][j+1];
      end

      always_ff @(posedge clk) begin
        if (shift) begin
          element[i][j] <= upward ? from_below : from_right;
        end
      end
    end
  end

  // Front of the array
  for (genvar r = 0; r < 8; r++) begin : g_front
    assign column[r] = upward ? element[0][r] : element[r][0];
  end

endmodule
