// ==========================================================================
// tdx_cells.sv: kit cells of the RTL for the probe bench
// ==========================================================================

`timescale 1ns/1ps

// The sign-off supplies these cells itself. The probe bench reads them from
// here, as the functions of the kit's cells.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
