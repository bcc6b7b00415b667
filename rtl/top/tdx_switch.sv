// ==========================================================================
// tdx_switch.sv: grant transport and queue merges
// ==========================================================================

module tdx_switch import tdx_pkg::*; (
  input  logic                               clk,
  input  logic                               rst_n,

  // grant register
  input  logic [PORTS-1:0][AGENTS-1:0]       grant_q,
  input  logic [AGENTS-1:0]                  grant_any_q,
  input  logic [AGENTS-1:0][1:0]             grant_port_q,

  // partitions
  output logic [PORTS-1:0][LANES-1:0]        gnt_valid,
  output logic [PORTS-1:0][LANES-1:0][2:0]   gnt_agent,
  input  logic [PORTS-1:0][LANES-1:0][255:0] lane_flit,

  // queue writes: flit one cycle ahead of its valid, port and class
  output logic [AGENTS-1:0][255:0]           write_flit,
  output logic [AGENTS-1:0]                  write_valid,
  output logic [AGENTS-1:0][1:0]             write_port,
  output logic [AGENTS-1:0][1:0]             write_class
);

  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;

  // --------------------------------------------------------------------------
  // Lane of each granted agent
  // --------------------------------------------------------------------------

  // A granted agent's lane is its count of lower granted agents of the same
  // port, which stays below LANES. The count is kept as a thermometer that
  // saturates there, so it takes OR gates rather than an adder.
  function automatic logic [AGENTS-1:0][LW-1:0] lanes(input logic [AGENTS-1:0] grant);
    logic [LANES-1:0] below;
    below = '0;
    for (int a = 0; a < AGENTS; a++) begin
      lanes[a] = '0;
      for (int k = 0; k < LANES - 1; k++) begin
        lanes[a] = lanes[a] + LW'(below[k]);
      end
      below = below | ({below[LANES-2:0], 1'b1} & {LANES{grant[a]}});
    end
  endfunction

  logic [PORTS-1:0][AGENTS-1:0][LW-1:0] lane_of;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lane_of[p] = lanes(grant_q[p]);
    end
  end

  // --------------------------------------------------------------------------
  // Grant transport register
  // --------------------------------------------------------------------------

  // The transport register sits at its partition's edge and holds the
  // port's grants as they leave the allocator, so that the way there takes
  // the whole cycle. The grants are sorted onto lane buses behind it, beside
  // the partition's pins. It follows the reset grant register, so it needs
  // no reset of its own.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [AGENTS-1:0]         edge_grant_q;
    logic [AGENTS-1:0][LW-1:0] lane;
    logic [LANES-1:0]          valid;
    logic [LANES-1:0][2:0]     agent;

    always_ff @(posedge clk) begin
      edge_grant_q <= grant_q[p];
    end

    always_comb begin
      lane = lanes(edge_grant_q);
      for (int j = 0; j < LANES; j++) begin
        valid[j] = 1'b0;
        agent[j] = '0;
        for (int a = 0; a < AGENTS; a++) begin
          if (edge_grant_q[a] && lane[a] == j) begin
            valid[j] = 1'b1;
            agent[j] = agent[j] | 3'(a);
          end
        end
      end
    end

    assign gnt_valid[p] = valid;
    assign gnt_agent[p] = agent;
  end

  // --------------------------------------------------------------------------
  // Queue source, delayed to meet the flit
  // --------------------------------------------------------------------------

  logic [AGENTS-1:0]         source_valid_q;
  logic [AGENTS-1:0][1:0]    source_port_q;
  logic [AGENTS-1:0][LW-1:0] source_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid_q <= '0;
    end else begin
      source_valid_q <= grant_any_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < AGENTS; a++) begin
      source_port_q[a] <= grant_port_q[a];
      source_lane_q[a] <= lane_of[grant_port_q[a]][a];
    end
  end

  // --------------------------------------------------------------------------
  // Merge selects, one-hot, ready when the flit leaves the partition
  // --------------------------------------------------------------------------

  logic [AGENTS-1:0][1:0][LANES-1:0] west_select_q;
  logic [AGENTS-1:0][1:0][LANES-1:0] east_select_q;
  logic [AGENTS-1:0]                 select_valid_q;
  logic [AGENTS-1:0][1:0]            select_port_q;

  for (genvar a = 0; a < AGENTS; a++) begin : g_select
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      for (genvar j = 0; j < LANES; j++) begin : g_lane
        logic hit_q;
        // The selects only steer flit data, which merge_valid_q qualifies,
        // so they need no reset.
        if (j <= a) begin : g_used
          always_ff @(posedge clk) begin
            hit_q <= source_valid_q[a] && source_port_q[a] == p && source_lane_q[a] == j;
          end
        end else begin : g_unused
          assign hit_q = 1'b0;
        end
        if (p < 2) begin : g_west
          assign west_select_q[a][p][j] = hit_q;
        end else begin : g_east
          assign east_select_q[a][p-2][j] = hit_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= '0;
    end else begin
      select_valid_q <= source_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    select_port_q <= source_port_q;
  end

  // --------------------------------------------------------------------------
  // West and east merges, registered at the ends of the region
  // --------------------------------------------------------------------------

  logic [AGENTS-1:0][255:0] west_flit;
  logic [AGENTS-1:0][255:0] east_flit;
  logic [AGENTS-1:0][255:0] west_flit_q;
  logic [AGENTS-1:0][255:0] east_flit_q;
  logic [AGENTS-1:0]        merge_valid_q;
  logic [AGENTS-1:0][1:0]   merge_port_q;

  tdx_merge u_west (
    .lane_flit  (lane_flit[1:0]),
    .select     (west_select_q),
    .queue_flit (west_flit)
  );

  tdx_merge u_east (
    .lane_flit  (lane_flit[3:2]),
    .select     (east_select_q),
    .queue_flit (east_flit)
  );

  always_ff @(posedge clk) begin
    west_flit_q  <= west_flit;
    east_flit_q  <= east_flit;
    merge_port_q <= select_port_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= '0;
    end else begin
      merge_valid_q <= select_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // 2:1 select toward each queue's input register
  // --------------------------------------------------------------------------

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      write_flit[a] = merge_port_q[a][1] ? east_flit_q[a] : west_flit_q[a];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= merge_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write_port <= merge_port_q;
    for (int a = 0; a < AGENTS; a++) begin
      write_class[a] <= write_flit[a][4:3];
    end
  end

endmodule
