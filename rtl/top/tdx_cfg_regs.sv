// ==========================================================================
// tdx_cfg_regs.sv: configuration registers written from the ports
// ==========================================================================

module tdx_cfg_regs import tdx_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PORTS-1:0]        port_rst_n,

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

  // The edge register of each port sits at the end of the top region on its
  // partition's side, with that side's reset copy. The address is decoded
  // ahead of it, so only a strobe per register and the low data byte cross
  // the block to the registers.
  localparam int NREGS = 4;

  localparam logic [NREGS-1:0][15:0] ADDRESS = {
    REG_CRD_RECLAIM, REG_CRD_WINDOW, REG_GATE_HOLDOFF, REG_AGT_ENABLE
  };

  logic [PORTS-1:0][NREGS-1:0] write;
  logic [PORTS-1:0][7:0]       data;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [NREGS-1:0] write_q;
    logic [7:0]       data_q;

    always_ff @(posedge clk) begin
      if (!port_rst_n[p]) begin
        write_q <= '0;
      end else begin
        for (int k = 0; k < NREGS; k++) begin
          write_q[k] <= cfg_valid[p] && cfg_fresh[p] && cfg_addr[p] == ADDRESS[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      data_q <= cfg_data[p][7:0];
    end

    assign write[p] = write_q;
    assign data[p]  = data_q;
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
        if (write[p][0]) begin
          agt_enable <= data[p][5:0];
        end
        if (write[p][1]) begin
          gate_holdoff <= data[p];
        end
        if (write[p][2]) begin
          crd_window <= data[p];
        end
        if (write[p][3]) begin
          crd_reclaim <= data[p];
        end
      end
    end
  end

endmodule
