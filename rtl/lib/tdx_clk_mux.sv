// ==========================================================================
// tdx_clk_mux.sv: two-input clock multiplexer
// ==========================================================================

module tdx_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  assign clk = sel ? clk1 : clk0;

endmodule
