// ==========================================================================
// tdx_credit.sv: message credit floor, pool and Gray counts
// ==========================================================================

module tdx_credit import tdx_pkg::*; (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [PORTS-1:0]                 inner_rst_n,
  input  logic [PORTS-1:0]                 edge_rst_n,

  // registered announcements
  input  logic [PORTS-1:0][LANES-1:0]      ann_valid,
  input  logic [PORTS-1:0][LANES-1:0][2:0] ann_agent,
  input  logic [PORTS-1:0][LANES-1:0][1:0] ann_class,
  input  logic [PORTS-1:0][LANES-1:0]      ann_drop,

  // queue events
  input  logic [AGENTS-1:0]                write_valid,
  input  logic [AGENTS-1:0][1:0]           write_port,
  input  logic [AGENTS-1:0][1:0]           write_class,
  input  logic [AGENTS-1:0]                take_valid,
  input  logic [AGENTS-1:0][1:0]           take_port,
  input  logic [AGENTS-1:0][1:0]           take_class,

  // port flush, first flush cycle, one port at a time
  input  logic [PORTS-1:0]                 flush_start,

  // configuration
  input  logic [7:0]                       window,
  input  logic [7:0]                       reclaim,

  // cumulative credit counts, Gray coded
  output logic [PORTS-1:0][CRD_WIDTH-1:0]  crd_gray
);

  localparam int ENTRIES    = PORTS * CLASSES;
  localparam int POOL_RESET = QDEPTH - ENTRIES * FLOOR;

  // One entry holds at most its floor and the whole pool
  localparam int CW = $clog2(POOL_RESET + FLOOR + 1);
  localparam int NW = $clog2(LANES + 3);
  localparam logic [CW-1:0] FLOOR_C = CW'(FLOOR);

  // Growth past the share leaves RESERVE entries in the pool, and a take above
  // the share returns its entry once the pool is down to them, so every entry
  // can reach SHARE while the queue is fully used. The reserve is kept only
  // while an entry of the queue may still need it (see below).
  localparam int RESERVE = 2;
  localparam int SHARE   = (QDEPTH - RESERVE) / ENTRIES;
  localparam logic [CW-1:0] RESERVE_C = CW'(RESERVE);
  localparam logic [CW-1:0] SHARE_C   = CW'(SHARE);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][AGENTS-1:0][CLASSES-1:0][CW-1:0] assigned_q;
  logic [PORTS-1:0][AGENTS-1:0][CLASSES-1:0][CW-1:0] occupied_q;
  logic [PORTS-1:0][AGENTS-1:0][CLASSES-1:0][CW-1:0] pending_q;
  logic [PORTS-1:0][AGENTS-1:0][CLASSES-1:0]         drain;
  logic [AGENTS-1:0][CW-1:0]                         pool_q;
  logic [AGENTS-1:0][CLASSES-1:0][CW-1:0]            release_assigned_q;
  logic [AGENTS-1:0][CLASSES-1:0][CW-1:0]            release_kept_q;
  logic [AGENTS-1:0][CW-1:0]                         release_sum_q;

  // --------------------------------------------------------------------------
  // Gray count step
  // --------------------------------------------------------------------------

  // The count is kept in Gray code, with its parity beside it: an even count
  // flips bit 0, an odd one the bit above its lowest one.
  function automatic logic [7:0] gray_step(input logic [7:0] gray, input logic odd);
    logic [7:0] flip;
    logic       found;
    flip  = '0;
    found = 1'b0;
    if (!odd) begin
      flip[0] = 1'b1;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (!found && gray[i]) begin
          flip[i+1] = 1'b1;
          found     = 1'b1;
        end
      end
      if (!found) begin
        flip[7] = 1'b1;
      end
    end
    return gray ^ flip;
  endfunction

  // --------------------------------------------------------------------------
  // Queue events, registered beside the counters
  // --------------------------------------------------------------------------

  logic [AGENTS-1:0]      write_q;
  logic [AGENTS-1:0][1:0] write_port_q;
  logic [AGENTS-1:0][1:0] write_class_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      write_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_port_q  <= write_port;
    write_class_q <= write_class;
  end

  // Takes come from registers beside the queues and are registered here
  // again, because their wire and the reclaim logic behind them do not fit
  // in one cycle. The credit then returns a cycle later.
  logic [AGENTS-1:0]      take_q;
  logic [AGENTS-1:0][1:0] take_port_q;
  logic [AGENTS-1:0][1:0] take_class_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= '0;
    end else begin
      take_q <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_port_q  <= take_port;
    take_class_q <= take_class;
  end

  // --------------------------------------------------------------------------
  // Port activity
  // --------------------------------------------------------------------------

  // Each port counts the cycles since its last announcement, up to QUIET_MAX.
  // A take of a port that has been quiet for QUIET_TAKE cycles returns its
  // entry to the pool, and the port's next announcement grows it again. The
  // entries of the last messages of a port that stops sending thus stay in
  // the queue. While a port that holds more than its floor in a queue has
  // been quiet for QUIET_HOLD cycles and not yet QUIET_MAX, no entry of that
  // queue grows past its share, so that ports stopping together do not pick
  // up what the first of them returns. A port at its floor returns nothing
  // and holds no growth.
  localparam int QUIET_W    = 6;
  localparam int QUIET_TAKE = 2;
  localparam int QUIET_HOLD = 4;
  localparam logic [QUIET_W-1:0] QUIET_MAX = '1;

  logic [PORTS-1:0][QUIET_W-1:0] quiet_q;
  logic [PORTS-1:0]              port_quiet;
  logic [PORTS-1:0][AGENTS-1:0]  grown_q;
  logic [AGENTS-1:0]             share_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= {PORTS{QUIET_MAX}};
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (ann_valid[p] != '0) begin
          quiet_q[p] <= '0;
        end else if (quiet_q[p] != QUIET_MAX) begin
          quiet_q[p] <= quiet_q[p] + 1'b1;
        end
      end
    end
  end

  // entries above the floor, a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grown_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a < AGENTS; a++) begin
          grown_q[p][a] <= 1'b0;
          for (int c = 0; c < CLASSES; c++) begin
            if (assigned_q[p][a][c] > FLOOR_C) grown_q[p][a] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    share_hold = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_quiet[p] = quiet_q[p] >= QUIET_W'(QUIET_TAKE);
      for (int a = 0; a < AGENTS; a++) begin
        share_hold[a] = share_hold[a]
                      | (grown_q[p][a] && quiet_q[p] >= QUIET_W'(QUIET_HOLD) && quiet_q[p] != QUIET_MAX);
      end
    end
  end

  // The reserve of a queue is kept while one of its entries sits at the
  // floor, or below the share with its port still sending. Otherwise every
  // entry below the share belongs to a port that stopped with its credits at
  // the partner, so growth past the share may empty the pool and no take
  // returns its entry for the share.
  logic [AGENTS-1:0]         reserve_kept_q;
  logic [AGENTS-1:0][CW-1:0] reserve_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_kept_q <= '1;
    end else begin
      for (int a = 0; a < AGENTS; a++) begin
        reserve_kept_q[a] <= 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          for (int c = 0; c < CLASSES; c++) begin
            if (assigned_q[p][a][c] == FLOOR_C || (assigned_q[p][a][c] < SHARE_C && quiet_q[p] != QUIET_MAX)) begin
              reserve_kept_q[a] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      reserve_level[a] = reserve_kept_q[a] ? RESERVE_C : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Events per entry
  // --------------------------------------------------------------------------

  logic [AGENTS-1:0][ENTRIES-1:0]            arrived;
  logic [PORTS-1:0][AGENTS-1:0][CLASSES-1:0][NW-1:0] dropped;
  logic [PORTS-1:0][AGENTS-1:0][CLASSES-1:0][NW-1:0] dropped_q;
  logic [PORTS-1:0][AGENTS-1:0][CLASSES-1:0] taken;
  logic [PORTS-1:0][AGENTS-1:0][CLASSES-1:0] written;
  logic [PORTS-1:0][AGENTS-1:0][CLASSES-1:0] reclaimed;
  logic [AGENTS-1:0]                         reclaim_any;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < AGENTS; a++) begin
        for (int c = 0; c < CLASSES; c++) begin
          arrived[a][p*CLASSES+c] = 1'b0;
          dropped[p][a][c]        = '0;
          for (int j = 0; j < LANES; j++) begin
            if (ann_valid[p][j] && ann_agent[p][j] == a && ann_class[p][j] == c) begin
              if (ann_drop[p][j]) begin
                dropped[p][a][c] = dropped[p][a][c] + 1'b1;
              end else begin
                arrived[a][p*CLASSES+c] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Drop credits wait one cycle in a register to keep the lane decode off
  // the counter path. A drop of the flushing port in that cycle is lost
  // with the port's other credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped;
    end
  end

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      reclaim_any[a] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CLASSES; c++) begin
          taken[p][a][c]     = take_q[a] && take_port_q[a] == p && take_class_q[a] == c;
          written[p][a][c]   = write_q[a] && write_port_q[a] == p && write_class_q[a] == c;
          reclaimed[p][a][c] = taken[p][a][c] && !flush_start[p] && assigned_q[p][a][c] > FLOOR_C
                            && (port_quiet[p] || 8'(pool_q[a]) < reclaim
                                || (reserve_kept_q[a] && assigned_q[p][a][c] > SHARE_C && pool_q[a] <= RESERVE_C));
          reclaim_any[a]     = reclaim_any[a] | reclaimed[p][a][c];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Growth, one entry per queue and cycle, round robin over port and class
  // --------------------------------------------------------------------------

  // Growth takes three cycles: the round robin picks among the arrivals, the
  // pick is held against the window and the pool, and the entry then grows.
  // An entry that grows may not grow again in the next cycle, because its
  // count does not show the first growth yet.
  logic [AGENTS-1:0][ENTRIES-1:0] pick;
  logic [AGENTS-1:0][ENTRIES-1:0] pick_q;
  logic [AGENTS-1:0][ENTRIES-1:0] pick_mask_q;
  logic [AGENTS-1:0][ENTRIES-1:0] grow_q;
  logic [AGENTS-1:0]              grow_any_q;

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      logic [ENTRIES-1:0] upper;
      logic [ENTRIES-1:0] candidates;
      upper      = arrived[a] & pick_mask_q[a];
      candidates = (upper != '0) ? upper : arrived[a];
      pick[a]    = candidates & (~candidates + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q      <= '0;
      pick_mask_q <= '1;
      grow_q      <= '0;
      grow_any_q  <= '0;
    end else begin
      pick_q <= pick;
      for (int a = 0; a < AGENTS; a++) begin
        logic [CW-1:0] picked_assigned;
        logic          allowed;
        if (pick[a] != '0) begin
          pick_mask_q[a] <= ~(pick[a] | (pick[a] - 1'b1));
        end
        picked_assigned = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          picked_assigned = picked_assigned | (assigned_q[e/CLASSES][a][e%CLASSES] & {CW{pick_q[a][e]}});
        end
        allowed = pick_q[a] != '0
               && 8'(picked_assigned) < window
               && pool_q[a] > CW'(grow_any_q[a])
               && (picked_assigned < SHARE_C || (!share_hold[a] && pool_q[a] > reserve_level[a] + CW'(grow_any_q[a])))
               && (pick_q[a] & grow_q[a]) == '0;
        grow_q[a]     <= pick_q[a] & {ENTRIES{allowed}};
        grow_any_q[a] <= allowed;
      end
    end
  end

  // A growth that lands in the flush cycle of its port is dropped with the
  // rest of that port's credits, so the pool keeps its entry.
  logic [AGENTS-1:0] grow_lost;

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      grow_lost[a] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CLASSES; c++) begin
          grow_lost[a] = grow_lost[a] | (grow_q[a][p*CLASSES+c] & flush_start[p]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port flush, computed once for the flushing port
  // --------------------------------------------------------------------------

  logic [AGENTS-1:0][CLASSES-1:0][CW-1:0] flush_occupied;
  logic [AGENTS-1:0][CLASSES-1:0][CW-1:0] flush_assigned;
  logic [AGENTS-1:0][CLASSES-1:0][CW-1:0] flush_kept;
  logic [AGENTS-1:0][CLASSES-1:0][CW-1:0] flush_credit;
  logic                                   flushing;

  always_comb begin
    flushing = flush_start != '0;
    for (int a = 0; a < AGENTS; a++) begin
      for (int c = 0; c < CLASSES; c++) begin
        logic flush_taken;
        flush_occupied[a][c] = '0;
        flush_assigned[a][c] = '0;
        flush_taken          = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          flush_occupied[a][c] = flush_occupied[a][c] | (occupied_q[p][a][c] & {CW{flush_start[p]}});
          flush_assigned[a][c] = flush_assigned[a][c] | (assigned_q[p][a][c] & {CW{flush_start[p]}});
          flush_taken          = flush_taken | (taken[p][a][c] & flush_start[p]);
        end
        // The entry keeps its floor or its queued flits, whichever is larger,
        // and offers the free part again from a count of zero.
        flush_kept[a][c]   = (flush_occupied[a][c] > FLOOR_C) ? flush_occupied[a][c] : FLOOR_C;
        flush_credit[a][c] = flush_kept[a][c] - flush_occupied[a][c] + CW'(flush_taken);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  // The reclaim decision and the queue events come late, so each count forms
  // its sums for both outcomes from the early terms and the late signal only
  // picks one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assigned_q <= {(PORTS*AGENTS*CLASSES){FLOOR_C}};
      occupied_q <= '0;
      pending_q  <= {(PORTS*AGENTS*CLASSES){FLOOR_C}};
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a < AGENTS; a++) begin
          for (int c = 0; c < CLASSES; c++) begin
            logic          grown;
            logic [CW-1:0] pending_base;
            logic [CW-1:0] pending_take;
            logic [CW-1:0] assigned_keep;
            logic [CW-1:0] assigned_reclaim;
            grown            = grow_q[a][p*CLASSES+c];
            pending_base     = pending_q[p][a][c] + CW'(dropped_q[p][a][c]) + CW'(grown) - CW'(drain[p][a][c]);
            pending_take     = pending_q[p][a][c] + CW'(dropped_q[p][a][c]) + CW'(grown) + CW'(!drain[p][a][c]);
            assigned_keep    = assigned_q[p][a][c] + CW'(grown);
            assigned_reclaim = grown ? assigned_q[p][a][c] : assigned_q[p][a][c] - 1'b1;
            if (written[p][a][c] && !taken[p][a][c]) begin
              occupied_q[p][a][c] <= occupied_q[p][a][c] + 1'b1;
            end else if (taken[p][a][c] && !written[p][a][c]) begin
              occupied_q[p][a][c] <= occupied_q[p][a][c] - 1'b1;
            end
            if (flush_start[p]) begin
              assigned_q[p][a][c] <= flush_kept[a][c];
              pending_q[p][a][c]  <= flush_credit[a][c];
            end else begin
              assigned_q[p][a][c] <= reclaimed[p][a][c] ? assigned_reclaim : assigned_keep;
              pending_q[p][a][c]  <= (taken[p][a][c] && !reclaimed[p][a][c]) ? pending_take : pending_base;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gray counts at the partition edges
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < AGENTS; a++) begin
        for (int c = 0; c < CLASSES; c++) begin
          drain[p][a][c] = pending_q[p][a][c] != '0;
        end
      end
    end
  end

  // Each port's counts sit at its partition's edge. The drain strobes and
  // the flush reach them through a register on the top region's side of the
  // far partitions' crossing and one at the edge, so the counts follow the
  // pending counts exactly two cycles late: a drain steps them two cycles
  // after it, and the flush clears them two cycles after its start, after
  // the last drain before it and ahead of the first one after it.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [AGENTS-1:0][CLASSES-1:0]      drain_q;
    logic                                clear_q;
    logic [AGENTS-1:0][CLASSES-1:0]      step_q;
    logic                                restart_q;
    logic [AGENTS-1:0][CLASSES-1:0][7:0] gray_q;
    logic [AGENTS-1:0][CLASSES-1:0]      odd_q;

    always_ff @(posedge clk) begin
      if (!inner_rst_n[p]) begin
        drain_q <= '0;
        clear_q <= 1'b0;
      end else begin
        drain_q <= drain[p] & {(AGENTS*CLASSES){!flush_start[p]}};
        clear_q <= flush_start[p];
      end
    end

    // The edge registers follow reset registers, so need no reset
    always_ff @(posedge clk) begin
      step_q    <= drain_q;
      restart_q <= clear_q;
    end

    always_ff @(posedge clk) begin
      if (!edge_rst_n[p] || restart_q) begin
        gray_q <= '0;
        odd_q  <= '0;
      end else begin
        for (int a = 0; a < AGENTS; a++) begin
          for (int c = 0; c < CLASSES; c++) begin
            if (step_q[a][c]) begin
              gray_q[a][c] <= gray_step(gray_q[a][c], odd_q[a][c]);
              odd_q[a][c]  <= !odd_q[a][c];
            end
          end
        end
      end
    end

    always_comb begin
      for (int a = 0; a < AGENTS; a++) begin
        for (int c = 0; c < CLASSES; c++) begin
          crd_gray[p][CRD_BITS*(CLASSES*a+c) +: CRD_BITS] = gray_q[a][c];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pool
  // --------------------------------------------------------------------------

  // Entries freed by a port flush reach the pool two cycles late. Growth sees
  // the smaller pool meanwhile, which is safe. The flushing entry's counts
  // are registered first and subtracted in the sum's cycle, which keeps the
  // flush start's fan-out off the subtraction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_assigned_q <= '0;
      release_kept_q     <= '0;
    end else begin
      for (int a = 0; a < AGENTS; a++) begin
        for (int c = 0; c < CLASSES; c++) begin
          release_assigned_q[a][c] <= flushing ? flush_assigned[a][c] : '0;
          release_kept_q[a][c]     <= flushing ? flush_kept[a][c] : '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_sum_q <= '0;
    end else begin
      for (int a = 0; a < AGENTS; a++) begin
        logic [CW-1:0] freed;
        freed = '0;
        for (int c = 0; c < CLASSES; c++) begin
          freed = freed + release_assigned_q[a][c] - release_kept_q[a][c];
        end
        release_sum_q[a] <= freed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_q <= {AGENTS{CW'(POOL_RESET)}};
    end else begin
      for (int a = 0; a < AGENTS; a++) begin
        logic [CW-1:0] kept;
        logic          grow_used;
        kept      = pool_q[a] + release_sum_q[a];
        grow_used = grow_any_q[a] && !grow_lost[a];
        if (reclaim_any[a] && !grow_used) begin
          pool_q[a] <= kept + 1'b1;
        end else if (grow_used && !reclaim_any[a]) begin
          pool_q[a] <= kept - 1'b1;
        end else begin
          pool_q[a] <= kept;
        end
      end
    end
  end

endmodule
