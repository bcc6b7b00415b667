// ==========================================================================
// tdx_lcrc.sv: three-stage LCRC check over 512-bit beats
// ==========================================================================

module tdx_lcrc import tdx_pkg::*; (
  input  logic                       clk,

  // stage 1: registered beat and the DW masks of its two frames
  input  logic [BEAT_DW-1:0][31:0]   data,
  input  logic [BEAT_DW-1:0]         end_mask,
  input  logic [BEAT_DW-1:0]         open_mask,

  // stage 3: what the beat did to the open frame
  input  logic                       step,
  input  logic                       end_whole,
  input  logic                       open_new,
  input  logic                       open_cont,
  output logic                       crc_ok
);

  // --------------------------------------------------------------------------
  // Constant matrices
  // --------------------------------------------------------------------------

  typedef logic [31:0][31:0] matrix_t;

  function automatic logic [31:0] times_x(input logic [31:0] value);
    times_x = {value[30:0], 1'b0} ^ (value[31] ? LCRC_POLY : 32'h0);
  endfunction

  // Row b of the matrix selects the input bits that feed output bit b of
  // (input * x^shift) mod G
  function automatic matrix_t shift_matrix(input int shift);
    logic [31:0] power;
    matrix_t     result;
    power = 32'h1;
    for (int k = 0; k < shift; k++) begin
      power = times_x(power);
    end
    result = '0;
    for (int i = 0; i < 32; i++) begin
      for (int b = 0; b < 32; b++) begin
        result[b][i] = power[b];
      end
      power = times_x(power);
    end
    return result;
  endfunction

  localparam matrix_t STATE_MATRIX = shift_matrix(32 * BEAT_DW);

  // --------------------------------------------------------------------------
  // Stage 1: contribution of each DW
  // --------------------------------------------------------------------------

  logic [BEAT_DW-1:0][31:0] part;
  logic [BEAT_DW-1:0][31:0] part_q;
  logic [BEAT_DW-1:0]       end_mask_q;
  logic [BEAT_DW-1:0]       open_mask_q;

  // DW j is followed by 15 - j DWs and the 32-bit CRC shift
  for (genvar j = 0; j < BEAT_DW; j++) begin : g_part
    localparam matrix_t DW_MATRIX = shift_matrix(32 * (BEAT_DW - j));
    for (genvar b = 0; b < 32; b++) begin : g_bit
      assign part[j][b] = ^(data[j] & DW_MATRIX[b]);
    end
  end

  always_ff @(posedge clk) begin
    part_q      <= part;
    end_mask_q  <= end_mask;
    open_mask_q <= open_mask;
  end

  // --------------------------------------------------------------------------
  // Stage 2: beat terms of the ending and the open frame
  // --------------------------------------------------------------------------

  logic [31:0] end_term;
  logic [31:0] open_term;
  logic [31:0] open_term_shifted;
  logic [31:0] end_term_q;
  logic [31:0] open_term_shifted_q;

  always_comb begin
    end_term  = '0;
    open_term = '0;
    for (int j = 0; j < BEAT_DW; j++) begin
      end_term  = end_term ^ (part_q[j] & {32{end_mask_q[j]}});
      open_term = open_term ^ (part_q[j] & {32{open_mask_q[j]}});
    end
  end

  for (genvar b = 0; b < 32; b++) begin : g_open_shift
    assign open_term_shifted[b] = ^(open_term & STATE_MATRIX[b]);
  end

  always_ff @(posedge clk) begin
    end_term_q          <= end_term;
    open_term_shifted_q <= open_term_shifted;
  end

  // --------------------------------------------------------------------------
  // Stage 3: running state and residue
  // --------------------------------------------------------------------------

  // The state is kept already advanced by one beat, which takes the matrix
  // off the path from the residue to the buffer write address
  logic [31:0] advanced_q;
  logic [31:0] advanced_twice;
  logic [31:0] residue;

  for (genvar b = 0; b < 32; b++) begin : g_state
    assign advanced_twice[b] = ^(advanced_q & STATE_MATRIX[b]);
  end

  assign residue = (end_whole ? 32'h0 : advanced_q) ^ end_term_q;
  assign crc_ok  = (residue == 32'h0);

  always_ff @(posedge clk) begin
    if (step && open_new) begin
      advanced_q <= open_term_shifted_q;
    end else if (step && open_cont) begin
      advanced_q <= advanced_twice ^ open_term_shifted_q;
    end
  end

endmodule
