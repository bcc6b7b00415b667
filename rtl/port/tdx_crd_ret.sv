// ==========================================================================
// tdx_crd_ret.sv: beat and message credit return
// ==========================================================================

module tdx_crd_ret import tdx_pkg::*; (
  input  logic                 clk,
  input  logic                 link_rst_n,
  input  logic [6:0]           beats_received,
  input  logic [6:0]           write_ptr,
  input  logic [6:0]           read_ptr,
  input  logic [CRD_WIDTH-1:0] crd_gray,
  output logic [6:0]           crd_beat,
  output logic [CRD_WIDTH-1:0] crd_msg
);

  function automatic logic [CRD_BITS-1:0] from_gray(input logic [CRD_BITS-1:0] value);
    logic [CRD_BITS-1:0] result;
    result[CRD_BITS-1] = value[CRD_BITS-1];
    for (int i = CRD_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Beat credits
  // --------------------------------------------------------------------------

  logic [6:0] used;

  assign used = write_ptr - read_ptr;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      crd_beat <= '0;
    end else begin
      crd_beat <= beats_received + 7'(RXBEATS) - used;
    end
  end

  // --------------------------------------------------------------------------
  // Message credits
  // --------------------------------------------------------------------------

  logic [CRD_WIDTH-1:0] crd_gray_lnk;

  tdx_sync #(.WIDTH(CRD_WIDTH)) u_crd_sync (
    .clk (clk),
    .d   (crd_gray),
    .q   (crd_gray_lnk)
  );

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      crd_msg <= '0;
    end else begin
      for (int c = 0; c < CRD_COUNTS; c++) begin
        crd_msg[CRD_BITS*c +: CRD_BITS] <= from_gray(crd_gray_lnk[CRD_BITS*c +: CRD_BITS]);
      end
    end
  end

endmodule
