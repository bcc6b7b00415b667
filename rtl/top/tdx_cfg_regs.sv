// ==========================================================================
// tdx_cfg_regs.sv: configuration registers written from the ports
// ==========================================================================

module tdx_cfg_regs import tdx_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,

  // writes from the partitions
  input  logic [PORTS-1:0]        cfg_fresh,
  input  logic [PORTS-1:0]        cfg_valid,
  input  logic [PORTS-1:0][15:0]  cfg_addr,
  input  logic [PORTS-1:0][31:0]  cfg_data,

  // register values
  output logic [5:0]              agt_enable,
  output logic [7:0]              gate_holdoff,
  output logic [7:0]              crd_window,
  output logic [7:0]              crd_reclaim
);

  // --------------------------------------------------------------------------
  // Edge register
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]       write_q;
  logic [PORTS-1:0][15:0] addr_q;
  logic [PORTS-1:0][31:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q <= cfg_valid & cfg_fresh;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= cfg_addr;
    data_q <= cfg_data;
  end

  // --------------------------------------------------------------------------
  // Registers, highest port last
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agt_enable   <= AGT_ENABLE_RESET;
      gate_holdoff <= GATE_HOLDOFF_RESET;
      crd_window   <= CRD_WINDOW_RESET;
      crd_reclaim  <= CRD_RECLAIM_RESET;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (write_q[p]) begin
          case (addr_q[p])
            REG_AGT_ENABLE:   agt_enable   <= data_q[p][5:0];
            REG_GATE_HOLDOFF: gate_holdoff <= data_q[p][7:0];
            REG_CRD_WINDOW:   crd_window   <= data_q[p][7:0];
            REG_CRD_RECLAIM:  crd_reclaim  <= data_q[p][7:0];
            default:          ;
          endcase
        end
      end
    end
  end

endmodule
