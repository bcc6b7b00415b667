// ==========================================================================
// tdx_cfg_out.sv: configuration write output of the port partition
// ==========================================================================

module tdx_cfg_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         cfg_take,
  input  logic [255:0] pair_flit,
  output logic         cfg_valid,
  output logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_data
);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_take;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_take) begin
      cfg_addr <= pair_flit[15:0];
      cfg_data <= pair_flit[63:32];
    end
  end

endmodule
