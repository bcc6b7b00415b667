// ==========================================================================
// tdx_alloc.sv: grant allocator for the agent queues
// ==========================================================================

module tdx_alloc import tdx_pkg::*; (
  input  logic                             clk,
  input  logic                             rst_n,

  // announcements at the partition edge
  input  logic [PORTS-1:0]                 ann_fresh,
  input  logic [PORTS-1:0][LANES-1:0]      ann_valid,
  input  logic [PORTS-1:0][LANES-1:0][2:0] ann_agent,
  input  logic [PORTS-1:0][LANES-1:0][1:0] ann_class,
  input  logic [PORTS-1:0][LANES-1:0]      ann_drop,

  // port control
  input  logic [PORTS-1:0]                 port_stop,
  input  logic [PORTS-1:0]                 port_flush,

  // registered announcements, shared with the credit counters
  output logic [PORTS-1:0][LANES-1:0]      ann_q_valid,
  output logic [PORTS-1:0][LANES-1:0][2:0] ann_q_agent,
  output logic [PORTS-1:0][LANES-1:0][1:0] ann_q_class,
  output logic [PORTS-1:0][LANES-1:0]      ann_q_drop,

  // grant register
  output logic [PORTS-1:0][AGENTS-1:0]     grant_q,
  output logic [AGENTS-1:0]                grant_any_q,
  output logic [AGENTS-1:0][1:0]           grant_port_q
);

  localparam int CW = $clog2(SLOTS + 1);
  localparam int NW = $clog2(LANES + 1);
  localparam int AW = $clog2(AGENTS);

  // --------------------------------------------------------------------------
  // Announcement register
  // --------------------------------------------------------------------------

  // A partition whose clock did not tick still shows its last announcement,
  // so only fresh values are loaded.
  logic [PORTS-1:0][LANES-1:0] ann_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ann_valid_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        ann_valid_q[p] <= ann_valid[p] & {LANES{ann_fresh[p] & !port_flush[p]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    ann_q_agent <= ann_agent;
    ann_q_class <= ann_class;
    ann_q_drop  <= ann_drop;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      ann_q_valid[p] = ann_valid_q[p] & {LANES{!port_flush[p]}};
    end
  end

  // --------------------------------------------------------------------------
  // New flits per port and agent
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][AGENTS-1:0][NW-1:0] new_count;
  logic [PORTS-1:0][AGENTS-1:0]         new_any;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < AGENTS; a++) begin
        new_count[p][a] = '0;
        for (int j = 0; j < LANES; j++) begin
          if (ann_q_valid[p][j] && !ann_q_drop[p][j] && ann_q_agent[p][j] == a) begin
            new_count[p][a] = new_count[p][a] + 1'b1;
          end
        end
        new_any[p][a] = new_count[p][a] != '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][AGENTS-1:0][CW-1:0] count_q;
  logic [PORTS-1:0][AGENTS-1:0]         waiting_q;
  logic [PORTS-1:0][AGENTS-1:0]         request;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < AGENTS; a++) begin
        request[p][a] = (waiting_q[p][a] | new_any[p][a]) & !port_stop[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue arbitration, round robin over ports
  // --------------------------------------------------------------------------

  // The mask holds the ports after the last winner. The lowest requester in
  // the mask wins, else the lowest requester.
  logic [AGENTS-1:0][PORTS-1:0] queue_mask_q;
  logic [PORTS-1:0][AGENTS-1:0] queue_win;

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      logic [PORTS-1:0] requests;
      logic [PORTS-1:0] upper;
      logic [PORTS-1:0] candidates;
      logic [PORTS-1:0] winner;
      for (int p = 0; p < PORTS; p++) begin
        requests[p] = request[p][a];
      end
      upper      = requests & queue_mask_q[a];
      candidates = (upper != '0) ? upper : requests;
      winner     = candidates & (~candidates + 1'b1);
      for (int p = 0; p < PORTS; p++) begin
        queue_win[p][a] = winner[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane cap per port
  // --------------------------------------------------------------------------

  // A port that wins more queues than it has lanes keeps the first LANES
  // winners counted from a rotating start agent. Each start has its own
  // fixed selection, and the start register only picks one of them.
  function automatic logic [AGENTS-1:0] first_lanes(input logic [AGENTS-1:0] win, input int start);
    logic [AGENTS-1:0] keep;
    int                seen;
    keep = '0;
    seen = 0;
    for (int k = 0; k < AGENTS; k++) begin
      if (win[(start + k) % AGENTS] && seen < LANES) begin
        keep[(start + k) % AGENTS] = 1'b1;
      end
      seen = seen + int'(win[(start + k) % AGENTS]);
    end
    return keep;
  endfunction

  logic [PORTS-1:0][AW-1:0]     start_q;
  logic [PORTS-1:0][AGENTS-1:0] grant;
  logic [PORTS-1:0]             capped;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      int total;
      total = 0;
      for (int a = 0; a < AGENTS; a++) begin
        total = total + int'(queue_win[p][a]);
      end
      capped[p] = total > LANES;
      grant[p]  = '0;
      for (int s = 0; s < AGENTS; s++) begin
        if (start_q[p] == AW'(s)) begin
          grant[p] = first_lanes(queue_win[p], s);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counts of announced flits not yet granted
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q   <= '0;
      waiting_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a < AGENTS; a++) begin
          logic [CW-1:0] sum;
          sum = count_q[p][a] + CW'(new_count[p][a]);
          if (port_flush[p]) begin
            count_q[p][a]   <= '0;
            waiting_q[p][a] <= 1'b0;
          end else if (grant[p][a]) begin
            count_q[p][a]   <= sum - 1'b1;
            waiting_q[p][a] <= sum > CW'(1);
          end else begin
            count_q[p][a]   <= sum;
            waiting_q[p][a] <= sum != '0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_mask_q <= '1;
      start_q      <= '0;
    end else begin
      for (int a = 0; a < AGENTS; a++) begin
        logic [PORTS-1:0] granted;
        for (int p = 0; p < PORTS; p++) begin
          granted[p] = grant[p][a];
        end
        if (granted != '0) begin
          queue_mask_q[a] <= ~(granted | (granted - 1'b1));
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (capped[p]) begin
          start_q[p] <= (start_q[p] == AW'(AGENTS - 1)) ? '0 : start_q[p] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q     <= '0;
      grant_any_q <= '0;
    end else begin
      grant_q <= grant;
      for (int a = 0; a < AGENTS; a++) begin
        logic any;
        any = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          any = any | grant[p][a];
        end
        grant_any_q[a] <= any;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < AGENTS; a++) begin
      grant_port_q[a] <= '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p][a]) begin
          grant_port_q[a] <= 2'(p);
        end
      end
    end
  end

endmodule
