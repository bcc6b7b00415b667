// ==========================================================================
// tdx_pkg.sv: shared parameters and field positions
// ==========================================================================

package tdx_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES      = 2;
  localparam int SLOTS      = 5 * LANES + 4;
  localparam int PORTS      = 4;
  localparam int AGENTS     = 6;
  localparam int CLASSES    = 3;
  localparam int FLOOR      = 2;
  localparam int QDEPTH     = 128;
  localparam int RXBEATS    = 64;
  localparam int PSCAN      = 16;
  localparam int TSCAN      = 16;
  localparam int SCAN       = TSCAN + PORTS * PSCAN;

  localparam int BEAT_DW    = 16;
  localparam int FLIT_DW    = 8;
  localparam int CRD_BITS   = 8;
  localparam int CRD_COUNTS = AGENTS * CLASSES;
  localparam int CRD_WIDTH  = CRD_COUNTS * CRD_BITS;

  // --------------------------------------------------------------------------
  // Frame and message fields
  // --------------------------------------------------------------------------

  localparam int FRAME_MIN_DW   = 6;
  localparam int FRAME_MAX_DW   = 134;
  localparam int HEADER_DW      = 5;
  localparam logic [7:0] TLP_VDM = 8'h74;
  localparam logic [15:0] COH_VENDOR = 16'h1E2C;
  localparam logic [15:0] CFG_VENDOR = 16'h7D5A;

  localparam logic [2:0] CLASS_REQ = 3'd0;
  localparam logic [2:0] CLASS_SNP = 3'd1;
  localparam logic [2:0] CLASS_RSP = 3'd2;
  localparam logic [2:0] CLASS_PAD = 3'd3;

  localparam logic [31:0] LCRC_POLY = 32'h04C1_1DB7;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  localparam logic [15:0] REG_AGT_ENABLE   = 16'h0000;
  localparam logic [15:0] REG_GATE_HOLDOFF = 16'h0004;
  localparam logic [15:0] REG_CRD_WINDOW   = 16'h0008;
  localparam logic [15:0] REG_CRD_RECLAIM  = 16'h000C;

  localparam logic [5:0] AGT_ENABLE_RESET   = 6'h3F;
  localparam logic [7:0] GATE_HOLDOFF_RESET = 8'd8;
  localparam logic [7:0] CRD_WINDOW_RESET   = 8'd14;
  localparam logic [7:0] CRD_RECLAIM_RESET  = 8'd0;

endpackage
