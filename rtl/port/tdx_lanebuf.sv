// ==========================================================================
// tdx_lanebuf.sv: lane buffer of the port partition
// ==========================================================================

module tdx_lanebuf import tdx_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,

  input  logic [LANES-1:0]        write_need,
  input  logic [LANES-1:0][2:0]   write_agent,
  input  logic [LANES-1:0][255:0] write_flit,

  input  logic [LANES-1:0]        gnt_valid,
  input  logic [LANES-1:0][2:0]   gnt_agent,
  output logic [LANES-1:0][255:0] lane_flit,

  output logic                    empty
);

  localparam int SLOT_W  = $clog2(SLOTS);
  localparam int COUNT_W = $clog2(SLOTS + 1);

  function automatic logic [SLOTS-1:0] rotate(input logic [SLOTS-1:0] ring, input int amount);
    logic [SLOTS-1:0] result;
    for (int s = 0; s < SLOTS; s++) begin
      result[(s + amount) % SLOTS] = ring[s];
    end
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] onehot(input logic [SLOT_W-1:0] slot);
    logic [SLOTS-1:0] result;
    result = '0;
    result[slot] = 1'b1;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][255:0]                  slot_data;
  logic [SLOTS-1:0][2:0]                    slot_agent;
  logic [SLOTS-1:0]                         slot_head;
  logic [SLOTS-1:0][SLOT_W-1:0]             free_list;
  logic [SLOTS-1:0]                         free_head;
  logic [SLOTS-1:0]                         free_tail;
  logic [AGENTS-1:0][SLOTS-1:0][SLOT_W-1:0] order;
  logic [AGENTS-1:0][SLOTS-1:0]             order_head;
  logic [AGENTS-1:0][SLOTS-1:0]             order_tail;
  logic [AGENTS-1:0][COUNT_W-1:0]           order_count;

  // --------------------------------------------------------------------------
  // Write: free slots taken in lane order
  // --------------------------------------------------------------------------

  logic [LANES-1:0][SLOTS-1:0]   candidate;
  logic [LANES-1:0][SLOTS-1:0]   new_hot;
  logic [LANES-1:0][SLOT_W-1:0]  new_slot;
  logic [LANES-1:0][2:0]         same_agent;
  int                            pushes;

  always_comb begin
    int rank;
    rank = 0;
    for (int k = 0; k < LANES; k++) begin
      int same;
      new_hot[k] = '0;
      for (int r = 0; r < LANES; r++) begin
        if (rank == r) begin
          new_hot[k] = candidate[r];
        end
      end
      new_slot[k] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        new_slot[k] |= new_hot[k][s] ? SLOT_W'(s) : '0;
      end

      same = 0;
      for (int j = 0; j < k; j++) begin
        same += int'(write_need[j] && write_agent[j] == write_agent[k]);
      end
      same_agent[k] = 3'(same);

      rank += int'(write_need[k]);
    end
    pushes = rank;
  end

  // The next cycle's free slots are looked up a cycle ahead, as one-hot
  // vectors, so that a write only selects one by its rank. They are already
  // in the free list: the walk never takes more slots than were free before
  // this cycle's releases.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int r = 0; r < LANES; r++) begin
        candidate[r] <= onehot(SLOT_W'(r));
      end
    end else begin
      for (int r = 0; r < LANES; r++) begin
        logic [SLOTS-1:0] place;
        logic [SLOT_W-1:0] slot;
        place = '0;
        for (int n = 0; n <= LANES; n++) begin
          if (pushes == n) begin
            place = rotate(free_head, n + r);
          end
        end
        slot = '0;
        for (int s = 0; s < SLOTS; s++) begin
          slot |= free_list[s] & {SLOT_W{place[s]}};
        end
        candidate[r] <= onehot(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < LANES; k++) begin
        if (write_need[k] && new_hot[k][s]) begin
          slot_data[s]  <= write_flit[k];
          slot_agent[s] <= write_agent[k];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read: oldest flit of the granted agent
  // --------------------------------------------------------------------------

  logic [AGENTS-1:0][SLOT_W-1:0] head_id;
  logic [AGENTS-1:0][SLOT_W-1:0] second_id;

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      logic [SLOTS-1:0] second;
      second       = rotate(order_head[a], 1);
      head_id[a]   = '0;
      second_id[a] = '0;
      for (int e = 0; e < SLOTS; e++) begin
        head_id[a]   |= order[a][e] & {SLOT_W{order_head[a][e]}};
        second_id[a] |= order[a][e] & {SLOT_W{second[e]}};
      end
    end
  end

  logic [LANES-1:0][SLOTS-1:0]  read_sel;
  logic [LANES-1:0][SLOT_W-1:0] released;
  logic [AGENTS-1:0]            pop;
  int                           grants;

  // Each slot knows whether it heads its agent's order, so the late grant
  // only meets a 3-bit compare per slot. The bus loads the head of the named
  // agent whether or not the grant is valid, since the flit only counts in
  // the cycle after a grant.
  always_comb begin
    pop    = '0;
    grants = 0;
    for (int j = 0; j < LANES; j++) begin
      for (int s = 0; s < SLOTS; s++) begin
        read_sel[j][s] = slot_head[s] && slot_agent[s] == gnt_agent[j];
      end
      released[j] = '0;
      for (int a = 0; a < AGENTS; a++) begin
        if (gnt_agent[j] == a[2:0]) begin
          released[j] = head_id[a];
          pop[a]      = pop[a] || gnt_valid[j];
        end
      end
      grants += int'(gnt_valid[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [255:0] flit;
      flit = '0;
      for (int s = 0; s < SLOTS; s++) begin
        flit |= slot_data[s] & {256{read_sel[j][s]}};
      end
      lane_flit[j] <= flit;
    end
  end

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------

  // Grant lanes are dense from lane 0, so lane j returns its slot to the
  // j-th place after the tail.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int s = 0; s < SLOTS; s++) begin
        free_list[s] <= SLOT_W'(s);
      end
      free_head <= SLOTS'(1);
      free_tail <= SLOTS'(1);
    end else begin
      for (int j = 0; j < LANES; j++) begin
        logic [SLOTS-1:0] place;
        place = rotate(free_tail, j);
        for (int s = 0; s < SLOTS; s++) begin
          if (gnt_valid[j] && place[s]) begin
            free_list[s] <= released[j];
          end
        end
      end
      for (int n = 1; n <= LANES; n++) begin
        if (pushes == n) begin
          free_head <= rotate(free_head, n);
        end
        if (grants == n) begin
          free_tail <= rotate(free_tail, n);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Per-agent order of slots
  // --------------------------------------------------------------------------

  // Each agent keeps its slots in a ring, so a pop from the late grant only
  // moves a head pointer and picks the next head from two candidates that
  // are ready early.
  logic [AGENTS-1:0][COUNT_W-1:0] count_next;
  logic [AGENTS-1:0][SLOTS-1:0]   head_next;
  int                             added [AGENTS];

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      logic [SLOTS-1:0] first_new;
      logic [SLOTS-1:0] keep_head;
      logic [SLOTS-1:0] pop_head;
      added[a]  = 0;
      first_new = '0;
      for (int k = LANES - 1; k >= 0; k--) begin
        if (write_need[k] && write_agent[k] == a[2:0]) begin
          added[a] += 1;
          first_new = new_hot[k];
        end
      end
      keep_head = (order_count[a] != 0) ? onehot(head_id[a]) : first_new;
      pop_head  = (order_count[a] > 1) ? onehot(second_id[a]) : first_new;
      count_next[a] = order_count[a] + COUNT_W'(added[a]) - COUNT_W'(pop[a]);
      head_next[a]  = (count_next[a] == 0) ? '0 : (pop[a] ? pop_head : keep_head);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int a = 0; a < AGENTS; a++) begin
        if (write_need[k] && write_agent[k] == a[2:0]) begin
          logic [SLOTS-1:0] place;
          place = '0;
          for (int n = 0; n < LANES; n++) begin
            if (same_agent[k] == n[2:0]) begin
              place = rotate(order_tail[a], n);
            end
          end
          for (int e = 0; e < SLOTS; e++) begin
            if (place[e]) begin
              order[a][e] <= new_slot[k];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      order_count <= '0;
      order_head  <= {AGENTS{SLOTS'(1)}};
      order_tail  <= {AGENTS{SLOTS'(1)}};
      slot_head   <= '0;
    end else begin
      logic [SLOTS-1:0] heads;
      heads = '0;
      for (int a = 0; a < AGENTS; a++) begin
        for (int n = 1; n <= LANES; n++) begin
          if (added[a] == n) begin
            order_tail[a] <= rotate(order_tail[a], n);
          end
        end
        if (pop[a]) begin
          order_head[a] <= rotate(order_head[a], 1);
        end
        heads |= head_next[a];
      end
      order_count <= count_next;
      slot_head   <= heads;
    end
  end

  assign empty = order_count == '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int held;

  always_comb begin
    held = 0;
    for (int a = 0; a < AGENTS; a++) begin
      held += int'(order_count[a]);
    end
  end

  // The checks judge the buffer only once it has been reset. Until the
  // partition's core reset has met a core edge, the buffer holds its
  // power-up state, which the top's gate-level runs start at random: a
  // region enters reset only at the first core edge after core_rst_n
  // asserts (Silverside-TDX specification, section 10.1).
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
  end

  for (genvar a = 0; a < AGENTS; a++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || flush || !armed) !pop[a] || order_count[a] != 0)
      else $error("grant for agent %0d with no flit held", a);
  end

  assert property (@(posedge clk) disable iff (!rst_n || flush || !armed) held + pushes <= SLOTS)
    else $error("lane buffer overflow");

endmodule
