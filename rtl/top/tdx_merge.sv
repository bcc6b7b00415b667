// ==========================================================================
// tdx_merge.sv: lane buses of two ports to six queue buses
// ==========================================================================

module tdx_merge import tdx_pkg::*; (
  input  logic [1:0][LANES-1:0][255:0]  lane_flit,
  input  logic [AGENTS-1:0][1:0][LANES-1:0] select,
  output logic [AGENTS-1:0][255:0]      queue_flit
);

  // Agent a never travels on a lane above a, because lanes are packed in
  // agent order, so those inputs are left out of its mux.
  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      queue_flit[a] = '0;
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < LANES; j++) begin
          if (j <= a) begin
            queue_flit[a] = queue_flit[a] | ({256{select[a][p][j]}} & lane_flit[p][j]);
          end
        end
      end
    end
  end

endmodule
