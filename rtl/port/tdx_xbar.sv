// ==========================================================================
// tdx_xbar.sv: alignment crossbar of the port partition
// ==========================================================================

module tdx_xbar import tdx_pkg::*; #(
  parameter int SLICES = 4
) (
  input  logic [2:0][511:0]                   window_data,
  input  logic [SLICES-1:0]                   window_high,
  input  logic [SLICES-1:0][LANES-1:0][4:0]   lane_offset,
  input  logic [LANES-1:0][2:0]               lane_last,
  output logic [LANES-1:0][255:0]             lane_flit
);

  localparam int WIDTH = 32 / SLICES;

  // --------------------------------------------------------------------------
  // Bit slices
  // --------------------------------------------------------------------------

  // The shifter treats every bit of a DW alike, so it is cut into slices of
  // WIDTH bits, each steered by its own copy of the select registers. That
  // divides the fanout of each select by SLICES.
  for (genvar c = 0; c < SLICES; c++) begin : g_slice
    logic [31:0][WIDTH-1:0] window;

    always_comb begin
      for (int d = 0; d < 32; d++) begin
        window[d] = window_high[c] ? window_data[1 + d / 16][32 * (d % 16) + WIDTH * c +: WIDTH]
                                   : window_data[d / 16][32 * (d % 16) + WIDTH * c +: WIDTH];
      end
    end

    // Each stage keeps only the DWs that later stages can still bring into
    // the eight output DWs, so a lane costs 66 DW multiplexers, not 256.
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic [22:0][WIDTH-1:0] by16;
      logic [14:0][WIDTH-1:0] by8;
      logic [10:0][WIDTH-1:0] by4;
      logic [8:0][WIDTH-1:0]  by2;
      logic [7:0][WIDTH-1:0]  by1;
      logic [7:0][WIDTH-1:0]  piece;

      always_comb begin
        for (int d = 0; d < 23; d++) begin
          by16[d] = lane_offset[c][k][4] ? (d + 16 < 32 ? window[(d + 16) % 32] : '0) : window[d];
        end
        for (int d = 0; d < 15; d++) begin
          by8[d] = lane_offset[c][k][3] ? by16[d + 8] : by16[d];
        end
        for (int d = 0; d < 11; d++) begin
          by4[d] = lane_offset[c][k][2] ? by8[d + 4] : by8[d];
        end
        for (int d = 0; d < 9; d++) begin
          by2[d] = lane_offset[c][k][1] ? by4[d + 2] : by4[d];
        end
        for (int d = 0; d < 8; d++) begin
          by1[d] = lane_offset[c][k][0] ? by2[d + 1] : by2[d];
        end
        for (int d = 0; d < 8; d++) begin
          piece[d] = (d <= lane_last[k]) ? by1[d] : '0;
        end
      end

      for (genvar d = 0; d < 8; d++) begin : g_dw
        assign lane_flit[k][32 * d + WIDTH * c +: WIDTH] = piece[d];
      end
    end
  end

endmodule
