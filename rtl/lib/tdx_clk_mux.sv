// ==========================================================================
// tdx_clk_mux.sv: two-input clock multiplexer
// ==========================================================================

module tdx_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // Kit cells, so that case analysis on sel blocks the unused clock; a
  // mapped behavioural mux kept a consensus term that passes both clocks
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk)
  );

endmodule
