// ==========================================================================
// tdx_tb.sv: self-checking testbench of tdx_top
// ==========================================================================

`timescale 1ns/1ps

module tdx_tb;

  import tdx_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string  test;
  int     seed;
  real    core_period;
  real    core_high;
  real    core_low;
  real    lnk_period;
  real    watchdog_ns;
  real    lat_bound;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        lnk_clk [PORTS];
  logic        scan_clk;
  logic        core_rst_n;
  logic        lnk_rst_n [PORTS];

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic         rx_valid [PORTS];
  logic         rx_sop [PORTS];
  logic         rx_eop [PORTS];
  logic [3:0]   rx_start [PORTS];
  logic [3:0]   rx_end [PORTS];
  logic [511:0] rx_data [PORTS];
  logic         ack_valid [PORTS];
  logic         ack_nak [PORTS];
  logic [11:0]  ack_seq [PORTS];
  logic [6:0]   crd_beat [PORTS];
  logic [143:0] crd_msg [PORTS];
  logic         agt_valid [AGENTS];
  logic         agt_ready [AGENTS];
  logic [255:0] agt_flit [AGENTS];
  logic [23:0]  agt_tag [AGENTS];
  logic [79:0]  scan_out;

  tdx_top dut (
    .core_clk    (core_clk),
    .lnk_clk0    (lnk_clk[0]),
    .lnk_clk1    (lnk_clk[1]),
    .lnk_clk2    (lnk_clk[2]),
    .lnk_clk3    (lnk_clk[3]),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .lnk_rst_n0  (lnk_rst_n[0]),
    .lnk_rst_n1  (lnk_rst_n[1]),
    .lnk_rst_n2  (lnk_rst_n[2]),
    .lnk_rst_n3  (lnk_rst_n[3]),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (80'h0),
    .scan_out    (scan_out),
    .rx0_valid   (rx_valid[0]),
    .rx0_sop     (rx_sop[0]),
    .rx0_eop     (rx_eop[0]),
    .rx0_start   (rx_start[0]),
    .rx0_end     (rx_end[0]),
    .rx0_data    (rx_data[0]),
    .ack0_valid  (ack_valid[0]),
    .ack0_nak    (ack_nak[0]),
    .ack0_seq    (ack_seq[0]),
    .crd0_beat   (crd_beat[0]),
    .crd0_msg    (crd_msg[0]),
    .rx1_valid   (rx_valid[1]),
    .rx1_sop     (rx_sop[1]),
    .rx1_eop     (rx_eop[1]),
    .rx1_start   (rx_start[1]),
    .rx1_end     (rx_end[1]),
    .rx1_data    (rx_data[1]),
    .ack1_valid  (ack_valid[1]),
    .ack1_nak    (ack_nak[1]),
    .ack1_seq    (ack_seq[1]),
    .crd1_beat   (crd_beat[1]),
    .crd1_msg    (crd_msg[1]),
    .rx2_valid   (rx_valid[2]),
    .rx2_sop     (rx_sop[2]),
    .rx2_eop     (rx_eop[2]),
    .rx2_start   (rx_start[2]),
    .rx2_end     (rx_end[2]),
    .rx2_data    (rx_data[2]),
    .ack2_valid  (ack_valid[2]),
    .ack2_nak    (ack_nak[2]),
    .ack2_seq    (ack_seq[2]),
    .crd2_beat   (crd_beat[2]),
    .crd2_msg    (crd_msg[2]),
    .rx3_valid   (rx_valid[3]),
    .rx3_sop     (rx_sop[3]),
    .rx3_eop     (rx_eop[3]),
    .rx3_start   (rx_start[3]),
    .rx3_end     (rx_end[3]),
    .rx3_data    (rx_data[3]),
    .ack3_valid  (ack_valid[3]),
    .ack3_nak    (ack_nak[3]),
    .ack3_seq    (ack_seq[3]),
    .crd3_beat   (crd_beat[3]),
    .crd3_msg    (crd_msg[3]),
    .agt0_valid  (agt_valid[0]),
    .agt0_ready  (agt_ready[0]),
    .agt0_flit   (agt_flit[0]),
    .agt0_tag    (agt_tag[0]),
    .agt1_valid  (agt_valid[1]),
    .agt1_ready  (agt_ready[1]),
    .agt1_flit   (agt_flit[1]),
    .agt1_tag    (agt_tag[1]),
    .agt2_valid  (agt_valid[2]),
    .agt2_ready  (agt_ready[2]),
    .agt2_flit   (agt_flit[2]),
    .agt2_tag    (agt_tag[2]),
    .agt3_valid  (agt_valid[3]),
    .agt3_ready  (agt_ready[3]),
    .agt3_flit   (agt_flit[3]),
    .agt3_tag    (agt_tag[3]),
    .agt4_valid  (agt_valid[4]),
    .agt4_ready  (agt_ready[4]),
    .agt4_flit   (agt_flit[4]),
    .agt4_tag    (agt_tag[4]),
    .agt5_valid  (agt_valid[5]),
    .agt5_ready  (agt_ready[5]),
    .agt5_flit   (agt_flit[5]),
    .agt5_tag    (agt_tag[5])
  );

  // --------------------------------------------------------------------------
  // Models
  // --------------------------------------------------------------------------

  Scoreboard sb;
  Link       links [PORTS];
  Rng        rng;
  bit        models_ready;

  // agent ready pattern (0 always, 1 random, 2 stalled, 3 bursts)
  int        agent_mode [AGENTS];
  int        agent_pct [AGENTS];
  int        agent_burst [AGENTS];
  Rng        agent_rng;

  // register values the bench has written and seen applied
  logic [5:0] reg_enable;
  int         window_max;

  // --------------------------------------------------------------------------
  // Clock generators
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.709;
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    #(0.2);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  // each link clock gets its own start, so the four are not in step
  for (genvar p = 0; p < PORTS; p++) begin : g_lnk_clock
    initial begin
      lnk_clk[p] = 1'b0;
      #(0.131 + 0.287 * p + 0.013 * p * p);
      forever begin
        lnk_clk[p] = 1'b1;
        #(0.640);
        lnk_clk[p] = 1'b0;
        #(0.640);
      end
    end
  end

  initial begin
    scan_clk = 1'b0;
    #(1.7);
    forever begin
      scan_clk = 1'b1;
      #(5.0);
      scan_clk = 1'b0;
      #(5.0);
    end
  end

  // --------------------------------------------------------------------------
  // Link partners: observe at the falling edge, drive the next beat
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_link
    initial begin
      rx_valid[p] = 1'b0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_start[p] = '0;
      rx_end[p] = '0;
      rx_data[p] = '0;
    end

    always @(negedge lnk_clk[p]) begin
      if (models_ready) begin
        Link l;
        l = links[p];
        if (!(lnk_rst_n[p] === 1'b1 && core_rst_n === 1'b1)) begin
          if (l.up || l.cur != null || l.unacked.size() > 0) sb.loosen_port(p);
          l.reset_state();
        end else if (!l.up) begin
          l.up = 1;
          l.up_cycles = 0;
        end
        l.observe(ack_valid[p], ack_nak[p], ack_seq[p], crd_beat[p], crd_msg[p], lnk_rst_n[p] !== 1'b1 || core_rst_n !== 1'b1);
        l.step();
        if (!l.up && l.beat_in_reset) begin
          // a whole good frame with sequence 0 and one message, which the port must ignore
          automatic Frame f;
          automatic int lens [] = '{2};
          automatic int classes [] = '{1};
          automatic int agents [] = '{4};
          f = msg_frame(p, 1, lens, classes, agents, 0);
          l.o_valid = 1;
          l.o_sop = 1;
          l.o_eop = 1;
          l.o_start = 4'd2;
          l.o_end = 4'(2 + f.length() - 1);
          for (int i = 0; i < f.length(); i++) l.o_data[32 * (2 + i) +: 32] = f.dw[i];
        end
        rx_valid[p] = l.o_valid;
        rx_sop[p] = l.o_sop;
        rx_eop[p] = l.o_eop;
        rx_start[p] = l.o_start;
        rx_end[p] = l.o_end;
        rx_data[p] = l.o_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Agents: decide ready and record takes at the falling edge
  // --------------------------------------------------------------------------

  bit           prev_valid [AGENTS];
  bit           prev_taken [AGENTS];
  logic [255:0] prev_flit [AGENTS];
  logic [23:0]  prev_tag [AGENTS];
  real          shown_at [AGENTS];
  int           reset_cycles;
  longint       core_cycles;
  longint       takes_window [AGENTS];
  longint       port_msgs [PORTS];
  longint       port_msg_dw [PORTS];
  bit           take_count_on;
  int           burst_port = -1;
  int           burst_cycles [longint];

  initial begin
    for (int a = 0; a < AGENTS; a++) begin
      agt_ready[a] = 1'b0;
      prev_valid[a] = 0;
      prev_taken[a] = 0;
      shown_at[a] = 0.0;
      takes_window[a] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_msgs[p] = 0;
      port_msg_dw[p] = 0;
    end
    reset_cycles = 0;
    core_cycles = 0;
    take_count_on = 0;
  end

  function automatic bit ready_next(int a);
    case (agent_mode[a])
      0: return 1;
      1: return agent_rng.chance(agent_pct[a] * 10);
      2: return 0;
      default: begin
        agent_burst[a]--;
        if (agent_burst[a] <= 0) agent_burst[a] = agent_rng.range(1, 40);
        return (agent_burst[a] % 2) == 0 ? agent_rng.chance(900) : agent_rng.chance(100);
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (models_ready) begin
      core_cycles++;
      if (core_rst_n !== 1'b1) reset_cycles++;
      else reset_cycles = 0;
      for (int a = 0; a < AGENTS; a++) begin
        bit          r;
        bit          v;
        logic [31:0] fid;
        r = ready_next(a);
        v = agt_valid[a] === 1'b1;
        if (core_rst_n === 1'b1 && reset_cycles == 0) begin
          if ($isunknown(agt_valid[a])) sb.fail($sformatf("agent %0d: agt_valid unknown", a));
          // a raised valid holds its flit until taken
          if (prev_valid[a] && !prev_taken[a]) begin
            if (!v) sb.fail($sformatf("agent %0d: valid dropped before the flit was taken", a));
            else if (agt_flit[a] !== prev_flit[a] || agt_tag[a] !== prev_tag[a])
              sb.fail($sformatf("agent %0d: flit or tag changed while waiting", a));
          end
          if (v && (!prev_valid[a] || prev_taken[a])) begin
            shown_at[a] = $realtime - core_low;
            if (int'(agt_tag[a][22:21]) == burst_port) begin
              burst_cycles[core_cycles] = burst_cycles.exists(core_cycles) ? burst_cycles[core_cycles] + 1 : 1;
            end
          end
          if (v && r) begin
            if (sb.take(a, agt_flit[a], agt_tag[a], fid)) begin
              int  p;
              real lat;
              p = int'(fid[29:28]);
              if (links[p].eop_time.exists(int'(fid))) begin
                if (lat_bound < 1.0e5) check_pipeline(p, agt_flit[a]);
                lat = shown_at[a] - (links[p].eop_time[int'(fid)] + 0.64);
                sb.lat_count++;
                sb.lat_sum += lat;
                sb.lat_last = lat;
                if (lat > sb.lat_worst) sb.lat_worst = lat;
                if (lat > lat_bound + 0.002)
                  sb.fail($sformatf("agent %0d: latency %0.3f ns over the bound %0.3f ns", a, lat, lat_bound));
              end
            end
            if (take_count_on) begin
              takes_window[a]++;
              if (!$isunknown(agt_tag[a][22:16])) begin
                port_msgs[agt_tag[a][22:21]]++;
                port_msg_dw[agt_tag[a][22:21]] += longint'(agt_tag[a][18:16]) + 1;
              end
            end
          end
        end else if (reset_cycles > 2) begin
          if (agt_valid[a] !== 1'b0) sb.fail($sformatf("agent %0d: agt_valid %b during core reset", a, agt_valid[a]));
        end
        prev_valid[a] = v && core_rst_n === 1'b1;
        prev_taken[a] = v && r;
        prev_flit[a] = agt_flit[a];
        prev_tag[a] = agt_tag[a];
        agt_ready[a] = r;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Receive buffer read to bank write
  // --------------------------------------------------------------------------

  localparam int PIPE_CYCLES = 11;

  int pipe_worst [2] = '{0, 0};
  int pipe_count [2] = '{0, 0};
  int pipe_other;

  // Walk cycles by which a message trails the read of its last beat, for a
  // frame walked on its own with its beats read back to back. Each walked
  // item takes a lane, L a cycle in stream order, and no item is walked
  // before the beat that holds its last DW. pos is the DW of that beat where
  // the message ends. A delay of 1 is the second lane group, and more is
  // contention within the frame.
  function automatic int walk_delay(Frame f, logic [31:0] header, int pos);
    int item_beat [$];
    int mine;
    int first;
    int i;
    int cycle;
    int used;
    int stop;
    mine = -1;
    first = -1;
    i = 5;
    // a frame still being drawn has no LCRC yet
    stop = f.drawing ? f.length() : f.length() - 1;
    while (i < stop) begin
      int len;
      int last_dw;
      len = int'(f.dw[i][2:0]) + 1;
      last_dw = i + len - 1;
      if (last_dw > stop - 1) last_dw = stop - 1;
      if (f.dw[i] === header) begin
        mine = item_beat.size();
        first = ((pos - last_dw) % BEAT_DW + BEAT_DW) % BEAT_DW;
      end
      item_beat.push_back(last_dw);
      if (f.dw[i][5:3] == 3'd3) break;
      i += len;
    end
    if (mine < 0) return -1;
    foreach (item_beat[k]) item_beat[k] = (item_beat[k] + first) / BEAT_DW;
    cycle = 0;
    used = 0;
    foreach (item_beat[k]) begin
      if (item_beat[k] > cycle) begin
        cycle = item_beat[k];
        used = 0;
      end
      if (used == LANES) begin
        cycle++;
        used = 0;
      end
      used++;
      if (k == mine) return cycle - item_beat[k];
    end
    return -1;
  endfunction

  task automatic check_pipeline(int p, logic [255:0] flit);
    logic [31:0] header;
    int          cycles;
    int          group;
    PipeProbe    probe;
    probe = pipe_probe();
    header = flit[31:0];
    if (!probe.active()) return;
    if (!probe.read_at.exists(header) || !links[p].msg_home.exists(header)) begin
      sb.fail($sformatf("port %0d: message %h has no receive buffer read of its last DW", p, header));
      return;
    end
    cycles = int'((probe.write_at[header] - probe.read_at[header]) / core_period) + 1;
    group = walk_delay(links[p].msg_home[header], header, probe.last_pos[header]);
    if (group < 0) begin
      sb.fail($sformatf("port %0d: message %h not found in its frame", p, header));
      return;
    end
    if (group == 0 || group == 1) begin
      pipe_count[group]++;
      if (cycles > pipe_worst[group]) pipe_worst[group] = cycles;
      if (cycles > PIPE_CYCLES + group)
        sb.fail($sformatf("port %0d: message %h written %0d core cycles after the read of its last beat, lane group %0d allows %0d",
                          p, header, cycles, group, PIPE_CYCLES + group));
    end else begin
      pipe_other++;
    end
    probe.read_at.delete(header);
    probe.write_at.delete(header);
    probe.last_pos.delete(header);
  endtask

  // The probes are bound only by the probe bench, which adds +probes. The
  // sign-off's runs, netlists among them, keep to the block's ports and
  // report the probe checks as not run.
  task automatic report_probes();
    PipeProbe probe;
    probe = pipe_probe();
    if (!$test$plusargs("probes")) begin
      $display("INFO probe checks not run: no probes bound");
      return;
    end
    if (!probe.active() || probe.gate_units == 0) begin
      sb.fail("probe bench without its probes");
      return;
    end
    if (probe.errors > 0) sb.fail($sformatf("%0d queue gate probe errors", probe.errors));
    $display("INFO queue gates: %0d cycles with grants in flight, each open from the idle term", probe.gate_checks);
    $display("INFO read to write: lane group 0 %0d messages, at worst %0d cycles; group 1 %0d, at worst %0d; %0d in later groups",
             pipe_count[0], pipe_worst[0], pipe_count[1], pipe_worst[1], pipe_other);
    if (pipe_count[0] > 0) $display("FIGURE pipe_cycles %0d", pipe_worst[0]);
    if (pipe_count[1] > 0) $display("FIGURE pipe_second_cycles %0d", pipe_worst[1]);
    // the order run times messages of both lane groups on purpose
    if (test == "order" && (pipe_count[0] == 0 || pipe_count[1] == 0))
      sb.fail("read to write: the order run judged no message of a lane group");
  endtask

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------

  // minimum lengths of the specification
  localparam int CORE_RESET_CYCLES = 9;
  localparam int LINK_RESET_CYCLES = 4;

  initial begin
    core_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) lnk_rst_n[p] = 1'b0;
  end

  task automatic core_reset(int cycles, bit first = 0);
    @(negedge core_clk);
    #(0.05);
    core_rst_n = 1'b0;
    sb.core_reset();
    if (first) begin
      for (int p = 0; p < PORTS; p++) begin
        links[p].push_directed(free_frame(p));
        links[p].first_access = 1;
      end
    end
    repeat (cycles) @(negedge core_clk);
    #(0.05);
    core_rst_n = 1'b1;
    reg_enable = 6'h3F;
  endtask

  // With first set, the partner sends a credit-free frame in the first cycle
  // that crd_beat allows.
  task automatic link_reset(int p, int cycles, bit first = 0);
    @(negedge lnk_clk[p]);
    #(0.05);
    lnk_rst_n[p] = 1'b0;
    if (first) begin
      links[p].push_directed(free_frame(p));
      links[p].first_access = 1;
    end
    repeat (cycles) @(negedge lnk_clk[p]);
    #(0.05);
    lnk_rst_n[p] = 1'b1;

    // A core_clk edge in the release's time step can be lost in Verilator
    // when the caller goes on to wait for a clock edge, so every release is
    // followed by 1 ps before the caller resumes.
    #(0.001);
  endtask

  // all resets together at their minimum lengths
  //
  // Each reset runs in its own process, started by a toggle, because a
  // fork in the main sequence breaks the sign-off tool's Verilator build
  // once Verilator splits the long initial block.
  logic [PORTS:0] reset_go = '0;
  int             resets_busy = 0;

  always @(reset_go[PORTS]) begin
    core_reset(CORE_RESET_CYCLES);
    resets_busy = resets_busy - 1;
  end

  for (genvar g = 0; g < PORTS; g++) begin : g_link_reset
    always @(reset_go[g]) begin
      link_reset(g, LINK_RESET_CYCLES);
      resets_busy = resets_busy - 1;
    end
  end

  task automatic reset_all();
    resets_busy = PORTS + 1;
    reset_go = ~reset_go;
    wait (resets_busy == 0);
  endtask

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic bit links_idle();
    for (int p = 0; p < PORTS; p++) if (!links[p].idle()) return 0;
    return 1;
  endfunction

  task automatic wait_ns(real t);
    #(t);
  endtask

  // every frame acked and every message delivered, then credits settle
  task automatic wait_quiet(real limit_ns, string what, int settle = 200);
    real t0;
    t0 = $realtime;
    while (!(links_idle() && sb.must_left() == 0)) begin
      @(negedge core_clk);
      if ($realtime - t0 > limit_ns) begin
        sb.fail($sformatf("%s: not quiet after %0.0f ns (%0d messages undelivered)", what, limit_ns, sb.must_left()));
        for (int p = 0; p < PORTS; p++)
          $display("  port %0d: unacked %0d, responses due %0d, directed %0d, up %0d, seen credit %0d sent %0d",
                   p, links[p].unacked.size(), links[p].resp_q.size(), links[p].directed.size(), links[p].up,
                   links[p].seen_beat, links[p].beats_sent);
        for (int a = 0; a < AGENTS; a++) if (sb.must_left_agent(a) > 0) $display("  agent %0d: %0d undelivered", a, sb.must_left_agent(a));
        return;
      end
    end
    repeat (settle) @(negedge core_clk);
  endtask

  task automatic wait_port_idle(int p);
    real t0;
    t0 = $realtime;
    while (!links[p].idle() || sb.must_left_port(p) != 0) begin
      @(negedge core_clk);
      if ($realtime - t0 > 10000.0) begin
        sb.fail($sformatf("port %0d not idle after 10 us", p));
        return;
      end
    end
  endtask

  // credits at rest, beats and messages
  //
  // The agents in held still have flits waiting in their queues, so their
  // partners may hold less than the floor.
  task automatic check_credits(string what, logic [5:0] held = '0);
    for (int p = 0; p < PORTS; p++) begin
      int free_beats;
      if (!links[p].up) continue;
      free_beats = int'((crd_beat[p] - 7'(links[p].beats_sent)) & 7'h7F);
      if (free_beats != 64) sb.fail($sformatf("%s: port %0d has %0d beat credits at rest, expected 64", what, p, free_beats));
    end
    for (int a = 0; a < AGENTS; a++) begin
      int sum;
      sum = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CLASSES; c++) begin
          int f;
          if (!links[p].up) continue;
          f = links[p].free_now(3 * a + c);
          sum += f;
          if ((f < FLOOR && !held[a]) || f > window_max)
            sb.fail($sformatf("%s: port %0d agent %0d class %0d holds %0d credits at rest (floor %0d, window %0d)",
                              what, p, a, c, f, FLOOR, window_max));
        end
      end
      if (sum > QDEPTH) sb.fail($sformatf("%s: agent %0d queue has %0d credits out, over %0d entries", what, a, sum, QDEPTH));
    end
  endtask

  // configuration frame from (address, data) pairs
  function automatic Frame cfg_frame(int p, int n, int addr [4], logic [31:0] data [4]);
    Frame f;
    f = new();
    f.start(0, KIND_CFG, rng);
    for (int i = 0; i < n; i++) begin
      f.dw.push_back({16'h0, 16'(addr[i])});
      f.dw.push_back(data[i]);
    end
    f.finish();
    return f;
  endfunction

  // one register write from port p, applied before the task returns
  task automatic write_reg(int p, int addr, logic [31:0] data, int settle = 200);
    Frame f;
    int   al [4];
    logic [31:0] dl [4];
    al[0] = addr;
    dl[0] = data;
    f = cfg_frame(p, 1, al, dl);
    links[p].push_directed(f);
    wait_quiet(20000.0, "register write", settle);
    // the walk and the top register it within a few cycles of the commit
    repeat (40) @(negedge core_clk);
    if (addr == 0) reg_enable = data[5:0];
    if (addr == 8 && int'(data[7:0]) > window_max) window_max = int'(data[7:0]);
  endtask

  // coherence frame of the given messages
  function automatic Frame msg_frame(int p, int n, int lens [], int classes [], int agents [], bit timed);
    Frame f;
    f = new();
    links[p].frame_ids++;
    f.id = (p << 28) | links[p].frame_ids;
    f.start(0, KIND_COH, rng);
    for (int i = 0; i < n; i++) begin
      bit deliver;
      int pr;
      deliver = agents[i] < AGENTS && classes[i] < CLASSES;
      pr = deliver ? 3 * agents[i] + classes[i] : -1;
      links[p].add_msg(f, lens[i], classes[i], agents[i], deliver, pr);
      if (deliver) begin
        f.msgs[f.msgs.size() - 1].timed = timed;
        if (!reg_enable[agents[i]]) f.msgs[f.msgs.size() - 1].state = 2'(NEVER);
      end
    end
    f.timed = timed;
    f.finish();
    return f;
  endfunction

  task automatic traffic(int p, bit on);
    links[p].mode = on ? 1 : 0;
  endtask

  task automatic all_ready();
    for (int a = 0; a < AGENTS; a++) agent_mode[a] = 0;
  endtask

  function automatic real gbps(longint dws, real ns);
    return real'(dws) * 32.0 / ns;
  endfunction

  // --------------------------------------------------------------------------
  // Sustained workload and single-port throughput
  // --------------------------------------------------------------------------

  real warm_ns;
  real window_ns;

  // Throughput is judged by the messages that the agents take, because a
  // partner that runs out of credit ends its frames early and the header
  // DWs of those short frames would otherwise count as line rate. Each
  // port's message DWs are scaled back to frame DWs by the overhead of the
  // frame size asked for.
  real measured_msgs;
  real measured_gbps [PORTS];

  task automatic measure(int first, int last, string figure, real warm_default = 600.0, real window_default = 2000.0);
    real    t0, t1, span, worst;
    longint frames_before [PORTS];
    string  lengths;
    longint total;
    worst = 1.0e9;
    if (!$value$plusargs("warm_ns=%f", warm_ns)) warm_ns = warm_default;
    if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = window_default;
    wait_ns(warm_ns);

    // window
    for (int p = first; p <= last; p++) begin
      links[p].window_dw = 0;
      links[p].window_frames = 0;
      links[p].window_on = 1;
      frames_before[p] = links[p].frames_good_first;
    end
    for (int a = 0; a < AGENTS; a++) takes_window[a] = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_msgs[p] = 0;
      port_msg_dw[p] = 0;
    end
    take_count_on = 1;
    t0 = $realtime;
    wait_ns(window_ns);
    t1 = $realtime;
    take_count_on = 0;
    span = t1 - t0;

    // per port
    total = 0;
    lengths = "";
    for (int p = first; p <= last; p++) begin
      real payload;
      real rate;
      links[p].window_on = 0;
      payload = real'(links[p].pay_min + links[p].pay_max) / 2.0;
      rate = gbps(port_msg_dw[p], span) * (payload + 6.0) / payload;
      measured_gbps[p] = rate;
      total += port_msgs[p];
      $display("INFO port %0d: %0.3f messages per core cycle, %0.1f Gb/s at %0.0f-DW payloads (%0d messages, %0d DWs)",
               p, real'(port_msgs[p]) * core_period / span, rate, payload, port_msgs[p], port_msg_dw[p]);
      $display("INFO port %0d: %0.1f Gb/s of good first-time frame DWs in %0d frames, %0d replays, %0d naks",
               p, gbps(links[p].window_dw, span), links[p].frames_good_first - frames_before[p], links[p].replays, links[p].naks);
      lengths = {lengths, $sformatf(" %0.1f", real'(links[p].window_dw) / real'(links[p].window_frames > 0 ? links[p].window_frames : 1))};
      if (rate < worst) worst = rate;
    end
    measured_msgs = real'(total) * core_period / span;

    $display("INFO %0.3f messages per core cycle taken from ports %0d to %0d", measured_msgs, first, last);
    $display("INFO mean frame length in DWs, ports %0d to %0d:%s", first, last, lengths);
    $display("FIGURE steady_start_ns %0.1f", t0);
    $display("FIGURE steady_end_ns %0.1f", t1);
    $display("FIGURE %s_gbps %0.1f", figure, worst);
    $display("FIGURE %s_msgs %0.3f", figure, measured_msgs);
    $display("FIGURE cycles %0d", int'(span / core_period));
  endtask

  task automatic line_traffic(int p, int mix);
    links[p].mix = mix;
    links[p].pay_min = 96;
    links[p].pay_max = 128;
    links[p].draw_by_credit = 1;
    traffic(p, 1);
  endtask

  // frames of 1 to 3 messages of 1 to 8 DWs, started 20 to 60 core cycles apart
  task automatic light_traffic(int p);
    links[p].mix = MIX_18B;
    links[p].frame_msgs = 3;
    links[p].spacing_min = 20;
    links[p].spacing_max = 60;
    links[p].spacing_cycle = core_period;
    links[p].draw_by_credit = 1;
    traffic(p, 1);
  endtask

  task automatic run_workload();
    all_ready();
    for (int p = 0; p < PORTS; p++) line_traffic(p, MIX_24B);
    measure(0, PORTS - 1, "line");
    for (int p = 0; p < PORTS; p++) traffic(p, 0);
    wait_quiet(20000.0, "workload");
    check_credits("workload");
  endtask

  task automatic run_port(int mix, string figure);
    all_ready();
    line_traffic(0, mix);
    measure(0, 0, figure);
    traffic(0, 0);
    wait_quiet(20000.0, figure);
    check_credits(figure);
  endtask

  // line-rate goals, all four ports at 24 bytes and one port at 18 bytes
  localparam real LINE_MSGS_MIN   = 5.52;
  localparam real LINE18_MSGS_MIN = 1.84;
  localparam real LINE_GBPS_MIN   = 394.0;

  // judges the last measure on the messages of ports first to last
  task automatic judge_rate(string what, int first, int last, real msgs_min);
    $display("INFO %s: %0.3f messages per core cycle, at least %0.2f needed", what, measured_msgs, msgs_min);
    if (measured_msgs < msgs_min)
      sb.fail($sformatf("%s: %0.3f messages per core cycle, below %0.2f", what, measured_msgs, msgs_min));
    for (int p = first; p <= last; p++) begin
      $display("INFO %s: port %0d at %0.1f Gb/s, at least %0.1f needed", what, p, measured_gbps[p], LINE_GBPS_MIN);
      if (measured_gbps[p] < LINE_GBPS_MIN)
        sb.fail($sformatf("%s: port %0d at %0.1f Gb/s, below %0.1f", what, p, measured_gbps[p], LINE_GBPS_MIN));
    end
  endtask

  // four ports at line rate from reset
  task automatic run_linerate();
    all_ready();
    for (int p = 0; p < PORTS; p++) line_traffic(p, MIX_24B);
    measure(0, PORTS - 1, "linerate", 4000.0 * core_period, 40000.0 * core_period);
    judge_rate("line rate", 0, PORTS - 1, LINE_MSGS_MIN);

    for (int p = 0; p < PORTS; p++) traffic(p, 0);
    wait_quiet(20000.0, "linerate");
    check_credits("linerate");
  endtask

  // three ports from reset, the fourth 10,000 core cycles later
  task automatic run_linelate();
    int late;
    late = seed % PORTS;
    $display("INFO late start: port %0d starts 10000 core cycles after the others", late);
    all_ready();
    for (int p = 0; p < PORTS; p++) if (p != late) line_traffic(p, MIX_24B);
    wait_ns(10000.0 * core_period);
    line_traffic(late, MIX_24B);

    measure(0, PORTS - 1, "linelate", 4000.0 * core_period, 40000.0 * core_period);
    judge_rate("late start", 0, PORTS - 1, LINE_MSGS_MIN);

    for (int p = 0; p < PORTS; p++) traffic(p, 0);
    wait_quiet(20000.0, "linelate");
    check_credits("linelate");
  endtask

  // one port at the 18-byte load, then another after it
  task automatic run_linefollow();
    int first;
    int second;
    first = seed % PORTS;
    second = (seed + 1 + (seed / PORTS) % (PORTS - 1)) % PORTS;
    $display("INFO follow: port %0d sends to cycle 8000, port %0d from cycle 9000", first, second);
    all_ready();
    line_traffic(first, MIX_18B);
    wait_ns(8000.0 * core_period);
    traffic(first, 0);
    wait_ns(1000.0 * core_period);
    line_traffic(second, MIX_18B);

    measure(second, second, "linefollow", 4000.0 * core_period, 20000.0 * core_period);
    judge_rate("follow", second, second, LINE18_MSGS_MIN);

    traffic(second, 0);
    wait_quiet(20000.0, "linefollow");
    check_credits("linefollow");
  endtask

  // message credits that each partner holds at rest, over its 18 pairs
  task automatic report_held();
    for (int p = 0; p < PORTS; p++) begin
      int total;
      if (!links[p].up) begin
        $display("INFO credits at rest: port %0d link down", p);
        continue;
      end
      total = 0;
      for (int pr = 0; pr < PAIRS; pr++) total += links[p].free_now(pr);
      $display("INFO credits at rest: port %0d holds %0d message credits over %0d pairs", p, total, PAIRS);
    end
  endtask

  // the 18-byte load at a third port after two ports sent it alone and stopped
  //
  // Seeds 1 to 8 give eight different orders, and each port is measured in two.
  task automatic run_lineafter2();
    int first;
    int second;
    int third;
    int turn;
    first = seed % PORTS;
    turn = (seed / PORTS) % 2;
    second = (first + (turn ? 3 : 1)) % PORTS;
    third = (first + (turn ? 1 : 2)) % PORTS;
    $display("INFO after two: port %0d sends to cycle 8000, port %0d from cycle 9000 to 17000, port %0d from cycle 18000",
             first, second, third);
    all_ready();
    line_traffic(first, MIX_18B);
    wait_ns(8000.0 * core_period);
    traffic(first, 0);
    wait_ns(1000.0 * core_period);
    line_traffic(second, MIX_18B);
    wait_ns(8000.0 * core_period);
    traffic(second, 0);
    wait_ns(1000.0 * core_period);
    line_traffic(third, MIX_18B);

    measure(third, third, "lineafter2", 4000.0 * core_period, 20000.0 * core_period);
    judge_rate("after two", third, third, LINE18_MSGS_MIN);

    traffic(third, 0);
    wait_quiet(20000.0, "lineafter2");
    report_held();
    check_credits("lineafter2");
  endtask

  // the 18-byte load at one port after all four sent the 24-byte load and stopped
  task automatic run_lineafter4();
    int alone;
    int start [PORTS];
    Rng spread;
    alone = seed % PORTS;
    spread = new(longint'(seed) * 977 + 11);
    for (int p = 0; p < PORTS; p++) start[p] = spread.range(0, 199);
    $display("INFO after four: port %0d sends alone from cycle 9000, after ports 0 to 3 from cycles %0d, %0d, %0d and %0d to 8000",
             alone, start[0], start[1], start[2], start[3]);
    all_ready();

    // starts spread over the first 200 cycles
    for (int c = 0; c < 200; c++) begin
      for (int p = 0; p < PORTS; p++) if (start[p] == c) line_traffic(p, MIX_24B);
      wait_ns(core_period);
    end
    wait_ns(7800.0 * core_period);
    for (int p = 0; p < PORTS; p++) traffic(p, 0);
    wait_ns(1000.0 * core_period);
    line_traffic(alone, MIX_18B);

    measure(alone, alone, "lineafter4", 4000.0 * core_period, 20000.0 * core_period);
    judge_rate("after four", alone, alone, LINE18_MSGS_MIN);

    traffic(alone, 0);
    wait_quiet(20000.0, "lineafter4");
    report_held();
    check_credits("lineafter4");
  endtask

  // the 18-byte load at one port from reset, beside light traffic at the other three
  task automatic run_linelight();
    int     loaded;
    longint light;
    loaded = seed % PORTS;
    $display("INFO light: port %0d sends the 18-byte load, the other ports a frame of 1 to 3 messages every 20 to 60 cycles",
             loaded);
    all_ready();
    line_traffic(loaded, MIX_18B);
    for (int p = 0; p < PORTS; p++) if (p != loaded) light_traffic(p);

    measure(loaded, loaded, "linelight", 4000.0 * core_period, 20000.0 * core_period);
    light = 0;
    for (int p = 0; p < PORTS; p++) if (p != loaded) light += port_msgs[p];
    $display("INFO light: the other ports add %0.3f messages per core cycle", real'(light) * core_period / window_ns);
    judge_rate("light neighbours", loaded, loaded, LINE18_MSGS_MIN);

    for (int p = 0; p < PORTS; p++) traffic(p, 0);
    wait_quiet(20000.0, "linelight");
    report_held();
    check_credits("linelight");
  endtask

  // --------------------------------------------------------------------------
  // Shared traffic settings
  // --------------------------------------------------------------------------

  task automatic random_traffic(int mix, bit errors);
    int kinds;
    if (!$value$plusargs("errors=%d", kinds)) kinds = 63;
    for (int p = 0; p < PORTS; p++) begin
      links[p].mix = mix;
      links[p].pay_min = 8;
      links[p].pay_max = 128;
      links[p].gap_chance = 40;
      if (errors) begin
        links[p].err_corrupt = kinds[0] ? 25 : 0;
        links[p].err_skip = kinds[1] ? 10 : 0;
        links[p].err_noend = kinds[2] ? 6 : 0;
        links[p].err_stale = kinds[3] ? 15 : 0;
        links[p].err_odd = kinds[4] ? 30 : 0;
        links[p].err_kinds = kinds[5] ? 30 : 0;
      end
      traffic(p, 1);
    end
  endtask

  task automatic quiet_traffic();
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 0);
      links[p].err_corrupt = 0;
      links[p].err_skip = 0;
      links[p].err_noend = 0;
      links[p].err_stale = 0;
      links[p].err_odd = 0;
      links[p].err_kinds = 0;
      links[p].gap_chance = 0;
      links[p].agent_mask = 6'h3F;
      for (int a = 0; a < AGENTS; a++) links[p].agent_weight[a] = 1;
    end
  endtask

  task automatic mixed_ready();
    for (int a = 0; a < AGENTS; a++) begin
      agent_mode[a] = (a % 2 == 0) ? 3 : 1;
      agent_pct[a] = 60 + 7 * a;
    end
  endtask

  // a frame of credit-free messages, for the first access after a reset
  function automatic Frame free_frame(int p);
    int lens [] = '{1, 2};
    int classes [] = '{0, 1};
    int agents [] = '{6, 7};
    return msg_frame(p, 2, lens, classes, agents, 0);
  endfunction

  // partner of port p up and its first frame sent
  task automatic wait_link_up(int p);
    real t0;
    t0 = $realtime;
    while (!(links[p].up && links[p].first_access == 0)) begin
      @(negedge core_clk);
      if ($realtime - t0 > 2000.0) begin
        sb.fail($sformatf("port %0d: crd_beat stayed 0 for 2 us after the reset", p));
        links[p].first_access = 0;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // one isolated frame, then a reset at a swept offset from its LCRC beat
  task automatic reset_sweep(bit core, int steps, real step_ns);
    int lens [] = '{2, 1, 3, 1};
    int classes [] = '{0, 1, 2, 0};
    int agents [] = '{0, 1, 2, 3};
    real bound;
    // the frames are timed only to place the reset, their gates may be closed
    bound = lat_bound;
    lat_bound = 1.0e6;
    for (int k = 0; k < steps; k++) begin
      Frame f;
      int   p;
      real  t0;
      p = k % PORTS;
      for (int i = 0; i < 4; i++) agents[i] = (k + i) % AGENTS;
      f = msg_frame(p, 4, lens, classes, agents, 1);
      links[p].push_directed(f);
      t0 = $realtime;
      while (!links[p].eop_time.exists(f.id) && $realtime - t0 < 3000.0) @(negedge lnk_clk[p]);
      wait_ns(0.64 + step_ns * k - 0.05);
      if (core) begin
        core_rst_n = 1'b0;
        sb.core_reset();
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        #(0.05);
        core_rst_n = 1'b1;
        reg_enable = 6'h3F;
      end else begin
        lnk_rst_n[p] = 1'b0;
        repeat (LINK_RESET_CYCLES) @(negedge lnk_clk[p]);
        #(0.05);
        lnk_rst_n[p] = 1'b1;
        #(0.001);
      end
      wait_quiet(5000.0, $sformatf("%s reset sweep step %0d", core ? "core" : "link", k));
    end
    lat_bound = bound;
  endtask

  task automatic run_resets();
    real t;
    mixed_ready();
    random_traffic(MIX_ANY, 0);
    wait_ns(800.0);

    // each link reset alone, at its minimum length, in mid-traffic, with the first beat
    // sent in the first cycle that crd_beat allows
    $display("INFO %0.1f ns: link resets", $realtime);
    for (int p = 0; p < PORTS; p++) begin
      link_reset(p, LINK_RESET_CYCLES, 1);
      t = $realtime;
      wait_link_up(p);
      $display("INFO port %0d link reset: first beat %0.2f ns after lnk_rst_n rose", p, links[p].first_sent_ns - t);
      wait_ns(300.0 + 97.0 * p);
    end

    // a beat sent while the port is in reset is ignored
    $display("INFO %0.1f ns: frame sent into a port in reset", $realtime);
    links[1].beat_in_reset = 1;
    link_reset(1, 6);
    links[1].beat_in_reset = 0;
    wait_ns(400.0);

    // core reset alone in mid-traffic, agents ready throughout
    $display("INFO %0.1f ns: core reset", $realtime);
    all_ready();
    core_reset(CORE_RESET_CYCLES, 1);
    for (int p = 0; p < PORTS; p++) wait_link_up(p);
    mixed_ready();
    wait_ns(600.0);

    // all resets together from a state in mid-traffic
    $display("INFO %0.1f ns: all resets", $realtime);
    reset_all();
    wait_ns(600.0);

    // link reset of an idle, gated port
    $display("INFO %0.1f ns: link reset of an idle port", $realtime);
    traffic(2, 0);
    wait_port_idle(2);
    wait_ns(200.0);
    link_reset(2, LINK_RESET_CYCLES, 1);
    wait_link_up(2);
    traffic(2, 1);
    wait_ns(500.0);

    quiet_traffic();
    wait_quiet(20000.0, "resets, traffic");
    check_credits("resets, traffic");

    // a reset asserted in each cycle of the transfer of one frame, from the rx beat to the agent
    $display("INFO %0.1f ns: reset sweeps", $realtime);
    all_ready();
    reset_sweep(0, 64, 0.354);
    check_credits("link reset sweep");
    reset_sweep(1, 48, 0.473);
    check_credits("core reset sweep");

    // link resets against the commit and grant windows, with CRD_WINDOW at the
    // floor so that the credits at rest are exact
    $display("INFO %0.1f ns: link resets against the commit and grant windows", $realtime);
    write_reg(0, 8, FLOOR);
    commit_reset_sweep(24, 0.32);
    failed_follow_sweep(0, 0, 29, 0.4);
    failed_follow_sweep(1, 1, 29, 0.4);
    failed_follow_sweep(2, 0, 29, 0.4);
    failed_follow_sweep(3, 1, 29, 0.4);
    for (int p = 0; p < PORTS; p++) grant_reset_sweep(p, 34, 0.3);
    check_credits("link resets against the commit and grant windows");

    // link resets of two ports asserted in the same instant, so that the
    // higher port waits in STOP while the lower one flushes its credits
    $display("INFO %0.1f ns: link resets of two ports at once", $realtime);
    for (int pair = 0; pair < PORTS; pair += 2) begin
      Frame group [$];
      lnk_rst_n[pair] = 1'b0;
      lnk_rst_n[pair + 1] = 1'b0;
      wait_ns(real'(LINK_RESET_CYCLES) * lnk_period + 0.02);
      lnk_rst_n[pair] = 1'b1;
      lnk_rst_n[pair + 1] = 1'b1;
      for (int p = pair; p < pair + 2; p++) begin
        wait_link_up(p);
        group.delete();
        group.push_back(one_msg(p, 3, p % 3, p, 0));
        send_frames(p, group);
      end
      wait_quiet(5000.0, $sformatf("link resets of ports %0d and %0d at once", pair, pair + 1), 150);
      check_floor(pair, "link resets of two ports at once");
      check_floor(pair + 1, "link resets of two ports at once");
    end

    // a link reset while a nak is pending clears the nak state, so the first
    // failed frame after it is nakked again
    $display("INFO %0.1f ns: link reset with a nak pending", $realtime);
    for (int p = 0; p < PORTS; p++) begin
      Frame group [$];
      real  t0;
      for (int k = 0; k < 2; k++) begin
        Frame bad;
        bad = one_msg(p, 2, k, p, 0);
        bad.inject = INJ_CORRUPT;
        bad.inject_at = 6;
        bad.inject_mask = 32'h0000_0100;
        group.delete();
        group.push_back(bad);
        t0 = $realtime;
        send_frames(p, group);
        while (!(links[p].nak_ns > t0) && $realtime - t0 < 2000.0) @(negedge lnk_clk[p]);
        if (!(links[p].nak_ns > t0))
          sb.fail($sformatf("port %0d: no nak for a failed frame, %0s the link reset", p, k == 0 ? "before" : "after"));
        // reset before the partner sees the nak and replays
        if (k == 0) begin
          link_reset(p, LINK_RESET_CYCLES);
          wait_link_up(p);
        end
      end
      wait_quiet(5000.0, $sformatf("link reset with a nak pending, port %0d", p), 150);
      check_floor(p, "link reset with a nak pending");
    end
    write_reg(0, 8, CRD_WINDOW_RESET);
  endtask

  // --------------------------------------------------------------------------
  // Link resets against the commit and grant windows
  // --------------------------------------------------------------------------

  function automatic Frame one_msg(int p, int len, int cls, int agent, bit timed);
    int lens [];
    int classes [];
    int agents [];
    lens = new [1];
    classes = new [1];
    agents = new [1];
    lens[0] = len;
    classes[0] = cls;
    agents[0] = agent;
    return msg_frame(p, 1, lens, classes, agents, timed);
  endfunction

  function automatic Frame two_msg(int p, int len0, int cls0, int agent0, int len1, int cls1, int agent1);
    int lens [];
    int classes [];
    int agents [];
    lens = new [2];
    classes = new [2];
    agents = new [2];
    lens[0] = len0;
    classes[0] = cls0;
    agents[0] = agent0;
    lens[1] = len1;
    classes[1] = cls1;
    agents[1] = agent1;
    return msg_frame(p, 2, lens, classes, agents, 0);
  endfunction

  function automatic void group_need(Frame group [$], output int need [PAIRS]);
    foreach (need[i]) need[i] = 0;
    for (int k = 0; k < group.size(); k++) begin
      Frame g;
      g = group[k];
      for (int i = 0; i < g.msg_credit.size(); i++) if (g.msg_credit[i] >= 0) need[g.msg_credit[i]]++;
    end
  endfunction

  function automatic bit credits_short(int p, int need [PAIRS]);
    foreach (need[i]) if (need[i] > 0 && links[p].avail(i) < need[i]) return 1;
    return 0;
  endfunction

  // A partner at rest holds about F credits of each agent and class, because
  // the takes of a quiet port return their entries to the pool. The port's
  // own traffic grows the entries again, and the credits still on their way
  // back when it stops stay with the partner.
  task automatic earn_credits(int p, int need [PAIRS]);
    int mix;
    int pay_min;
    int pay_max;
    bit by_credit;
    int rounds;
    mix = links[p].mix;
    pay_min = links[p].pay_min;
    pay_max = links[p].pay_max;
    by_credit = links[p].draw_by_credit;
    wait_port_idle(p);
    repeat (200) @(negedge core_clk);
    for (rounds = 0; rounds < 4 && credits_short(p, need); rounds++) begin
      line_traffic(p, MIX_18B);
      repeat (1000) @(negedge core_clk);
      traffic(p, 0);
      wait_port_idle(p);
      repeat (200) @(negedge core_clk);
    end
    if (rounds > 0) $display("INFO port %0d: %0d x 1000 cycles of traffic earned the credits of a directed frame", p, rounds);
    links[p].mix = mix;
    links[p].pay_min = pay_min;
    links[p].pay_max = pay_max;
    links[p].draw_by_credit = by_credit;
  endtask

  // Directed frames do not look at credits, so wait here until the partner's
  // delayed view holds a credit for every message of the group. A group that
  // needs more than F credits of a pair earns them first.
  task automatic send_frames(int p, Frame group [$]);
    int  need [PAIRS];
    bit  ok;
    bit  above_floor;
    real t0;
    group_need(group, need);
    above_floor = 0;
    foreach (need[i]) if (need[i] > FLOOR) above_floor = 1;
    if (above_floor && credits_short(p, need)) earn_credits(p, need);
    t0 = $realtime;
    ok = 0;
    while (!ok) begin
      ok = 1;
      foreach (need[i]) if (need[i] > 0 && links[p].avail(i) < need[i]) ok = 0;
      if (!ok) begin
        @(negedge core_clk);
        if ($realtime - t0 > 2000.0) begin
          sb.fail($sformatf("port %0d: no message credits for a directed frame after 2 us", p));
          ok = 1;
        end
      end
    end
    for (int k = 0; k < group.size(); k++) links[p].push_directed(group[k]);
  endtask

  // With CRD_WINDOW at the floor nothing grows, and a flush leaves each entry
  // at max(F, occupancy), so after a link reset of an otherwise idle port every
  // count at rest must be exactly F.
  task automatic check_floor(int p, string what);
    for (int pr = 0; pr < PAIRS; pr++) begin
      int f;
      f = links[p].free_now(pr);
      if (f != FLOOR)
        sb.fail($sformatf("%s: port %0d agent %0d class %0d holds %0d credits at rest, expected exactly %0d",
                          what, p, pr / 3, pr % 3, f, FLOOR));
    end
  endtask

  // link reset at its minimum length, asserted offset_ns after the rx edge
  // that samples the LCRC beat of frame f
  task automatic reset_after_beat(int p, Frame f, real offset_ns, output real at);
    real t0;
    t0 = $realtime;
    at = t0;
    while (!links[p].eop_time.exists(f.id) && $realtime - t0 < 3000.0) @(posedge lnk_clk[p]);
    if (!links[p].eop_time.exists(f.id)) begin
      sb.fail($sformatf("port %0d: directed frame %h never sent", p, f.id));
      return;
    end
    at = links[p].eop_time[f.id] + 0.64 + offset_ns;
    if (at > $realtime) wait_ns(at - $realtime);
    at = $realtime;
    lnk_rst_n[p] = 1'b0;
    wait_ns(real'(LINK_RESET_CYCLES) * lnk_period + 0.02);
    lnk_rst_n[p] = 1'b1;
    #(0.001);
  endtask

  // from the rx edge of a one-beat frame's LCRC beat to its ack at the partner
  task automatic ack_delay(int p, output real delay);
    Frame f;
    Frame group [$];
    real  t0;
    f = one_msg(p, 2, 0, p, 0);
    f.timed = 1;
    group.push_back(f);
    t0 = $realtime;
    send_frames(p, group);
    wait_quiet(5000.0, $sformatf("ack delay, port %0d", p), 40);
    delay = 0.0;
    if (f.sent_once && links[p].ack_time.exists(f.seq) && links[p].ack_time[f.seq] > t0 && links[p].eop_time.exists(f.id))
      delay = links[p].ack_time[f.seq] - links[p].eop_time[f.id] - 0.64;
    else
      sb.fail($sformatf("port %0d: no ack for a plain frame", p));
  endtask

  // A committed one-beat request frame, then a link reset that starts before
  // the frame can be read. The message may be delivered or discarded.
  task automatic commit_reset_sweep(int steps, real step_ns);
    for (int p = 0; p < PORTS; p++) begin
      real ack_ns;
      int  kept;
      int  acked;
      ack_delay(p, ack_ns);
      kept = 0;
      acked = 0;
      for (int k = 0; k < steps; k++) begin
        Frame   f;
        Frame   group [$];
        int     agent;
        longint taken_before;
        real    t0;
        real    at;
        agent = (p + k) % AGENTS;
        f = one_msg(p, 2, 0, agent, 0);
        f.timed = 1;
        taken_before = sb.delivered_agent[agent];
        group.push_back(f);
        t0 = $realtime;
        send_frames(p, group);
        reset_after_beat(p, f, ack_ns - 1.5 * lnk_period + step_ns * real'(k) + 0.013, at);
        if (links[p].ack_time.exists(f.seq) && links[p].ack_time[f.seq] > t0 && links[p].ack_time[f.seq] < at) acked++;
        wait_quiet(5000.0, $sformatf("committed frame, port %0d step %0d", p, k), 150);
        if (sb.delivered_agent[agent] != taken_before) kept++;
        check_floor(p, $sformatf("committed frame, port %0d step %0d", p, k));
      end
      $display("INFO port %0d: ack %0.2f ns after the LCRC beat, %0d of %0d resets after the ack, frame delivered in %0d",
               p, ack_ns, acked, steps, kept);
    end
  endtask

  // A good frame A, then frame B with a bad LCRC, then a link reset. With
  // shared set, A ends in the first beat of B and commits only when B fails.
  task automatic failed_follow_sweep(int p, bit shared, int steps, real step_ns);
    int    kept;
    int    naked;
    string how;
    kept = 0;
    naked = 0;
    for (int k = 0; k < steps; k++) begin
      Frame   a;
      Frame   b;
      Frame   group [$];
      int     agent;
      longint taken_before;
      real    t0;
      real    at;
      agent = (p + 2 * k) % AGENTS;
      if (shared) begin
        a = two_msg(p, 8, 0, agent, 8, 1, agent);
        b = two_msg(p, 8, 0, agent, 2, 2, (agent + 1) % AGENTS);
      end else begin
        a = two_msg(p, 1, 0, agent, 1, 1, agent);
        b = one_msg(p, 2, 0, agent, 0);
      end
      b.inject = INJ_CORRUPT;
      b.inject_at = 6;
      b.inject_mask = 32'h0000_0100;
      b.timed = 1;
      foreach (b.msgs[i]) b.msgs[i].state = 2'(NEVER);
      taken_before = sb.delivered_agent[agent];
      group.push_back(a);
      group.push_back(b);
      t0 = $realtime;
      send_frames(p, group);
      reset_after_beat(p, b, step_ns * real'(k) + 0.013, at);
      if (links[p].nak_ns > t0 && links[p].nak_ns < at) naked++;
      wait_quiet(5000.0, $sformatf("failed frame behind a good one, port %0d step %0d", p, k), 150);
      kept += int'(sb.delivered_agent[agent] - taken_before);
      check_floor(p, $sformatf("failed frame behind a good one, port %0d step %0d", p, k));
    end
    if (shared) how = "ending in the first beat of";
    else how = "ahead of";
    $display("INFO port %0d: good frame %s a failed one, %0d of %0d resets after the nak, %0d of %0d messages delivered",
             p, how, naked, steps, kept, 2 * steps);
  endtask

  // A link reset swept in sub-cycle steps from before the announcement of one
  // message to after its queue write. The window is placed from the same
  // message's latency without a reset: the write is 3 core cycles before
  // agt_valid, the announcement 7 cycles before the write, and the top sees
  // the reset up to 4 core edges after the pin.
  task automatic grant_reset_sweep(int p, int steps, real step_ns);
    Frame f;
    Frame group [$];
    real  lat;
    real  bound;
    int   kept;
    int   first_kept;
    bound = lat_bound;
    lat_bound = 1.0e6;
    sb.lat_worst = 0.0;
    f = one_msg(p, 4, 0, p, 1);
    group.push_back(f);
    send_frames(p, group);
    wait_quiet(5000.0, $sformatf("grant window, port %0d", p), 150);
    lat = sb.lat_worst;
    lat_bound = bound;
    kept = 0;
    first_kept = -1;
    for (int k = 0; k < steps; k++) begin
      int     agent;
      longint taken_before;
      real    at;
      real    offset;
      agent = (p + k) % AGENTS;
      f = one_msg(p, 1 + k % 8, k % 3, agent, 0);
      f.timed = 1;
      taken_before = sb.delivered_agent[agent];
      group.delete();
      group.push_back(f);
      send_frames(p, group);
      offset = lat - 16.0 * core_period + step_ns * real'(k) + 0.013;
      reset_after_beat(p, f, offset, at);
      wait_quiet(5000.0, $sformatf("reset in the grant window, port %0d step %0d", p, k), 150);
      if (sb.delivered_agent[agent] != taken_before) begin
        kept++;
        if (first_kept < 0) first_kept = k;
      // A grant issued before the reset is seen completes its write. Clock
      // phases move the grant and the reset's synchronizer by up to about two
      // core cycles between steps, so a reset three cycles later than one that
      // let the flit through must let it through as well.
      end else if (first_kept >= 0 && step_ns * real'(k - first_kept) >= 3.0 * core_period) begin
        sb.fail($sformatf("port %0d: flit lost with a link reset %0.2f ns after the LCRC beat, one at %0.2f ns was delivered",
                          p, offset, offset - step_ns * real'(k - first_kept)));
      end
      check_floor(p, $sformatf("reset in the grant window, port %0d step %0d", p, k));
    end

    // every queue still takes a message of the port
    begin
      int lens [];
      int classes [];
      int agents [];
      lens = new [AGENTS];
      classes = new [AGENTS];
      agents = new [AGENTS];
      for (int a = 0; a < AGENTS; a++) begin
        lens[a] = 1 + a;
        classes[a] = a % 3;
        agents[a] = a;
      end
      f = msg_frame(p, AGENTS, lens, classes, agents, 0);
      group.delete();
      group.push_back(f);
      send_frames(p, group);
      wait_quiet(5000.0, $sformatf("after the grant window sweep, port %0d", p), 150);
      check_floor(p, $sformatf("after the grant window sweep, port %0d", p));
    end
    $display("INFO port %0d: latency %0.2f ns without reset, message delivered in %0d of %0d reset steps, first at %0.2f ns",
             p, lat, kept, steps, lat - 16.0 * core_period + step_ns * real'(first_kept));
  endtask

  // --------------------------------------------------------------------------
  // A duplicate followed by the expected frame
  // --------------------------------------------------------------------------

  function automatic Frame duplicate_of(Frame src);
    Frame f;
    f = new();
    f.seq = src.seq;
    f.kind = src.kind;
    f.dw = src.dw;
    f.inject = INJ_STALE;
    f.sent_once = 1;
    f.id = src.id;
    return f;
  endfunction

  // The partner has no replay timer, so a frame lost behind the duplicate
  // would never be acked. Its ack may trail a plain frame's by one reply slot.
  task automatic duplicate_cases(int p, output real plain, output real worst);
    Frame long_source;
    Frame short_source;
    Frame group [$];
    real  t0;
    worst = 0.0;
    plain = 0.0;
    links[p].idle_after_stale = 0;

    // frames of 22 and 8 DWs, acked, that the cases send again
    long_source = two_msg(p, 8, 0, 0, 8, 1, 1);
    long_source.timed = 1;
    short_source = one_msg(p, 2, 2, 2, 0);
    group.push_back(long_source);
    group.push_back(short_source);
    t0 = $realtime;
    send_frames(p, group);
    wait_quiet(5000.0, $sformatf("duplicate sources, port %0d", p), 40);
    if (links[p].ack_time.exists(long_source.seq) && links[p].ack_time[long_source.seq] > t0)
      plain = links[p].ack_time[long_source.seq] - links[p].eop_time[long_source.id] - 0.64;

    for (int c = 0; c < 4; c++) begin
      Frame   lead;
      Frame   dup;
      Frame   next;
      real    delay;
      longint naks;
      longint replays;
      group.delete();
      case (c)
        // the expected frame starts in the duplicate's last beat
        0: begin
          dup = duplicate_of(long_source);
          next = two_msg(p, 8, 0, 3, 6, 2, 4);
        end
        // the expected frame starts in the beat after a one-beat duplicate
        1: begin
          dup = duplicate_of(short_source);
          next = one_msg(p, 2, 1, 5, 0);
        end
        // the duplicate starts in the last beat of a good frame
        2: begin
          lead = two_msg(p, 8, 1, 0, 8, 2, 1);
          group.push_back(lead);
          dup = duplicate_of(long_source);
          next = one_msg(p, 2, 0, 2, 0);
        end
        // a duplicate from further back
        default: begin
          dup = duplicate_of(long_source);
          next = two_msg(p, 8, 2, 5, 6, 1, 0);
        end
      endcase
      next.timed = 1;
      group.push_back(dup);
      group.push_back(next);
      naks = links[p].naks;
      replays = links[p].replays;
      t0 = $realtime;
      send_frames(p, group);
      while (!(next.sent_once && links[p].ack_time.exists(next.seq) && links[p].ack_time[next.seq] > t0)
             && $realtime - t0 < 2000.0)
        @(negedge lnk_clk[p]);
      if (!(next.sent_once && links[p].ack_time.exists(next.seq) && links[p].ack_time[next.seq] > t0)) begin
        sb.fail($sformatf("port %0d duplicate case %0d: the expected frame after the duplicate was not acked within 2 us",
                          p, c));
      end else begin
        delay = links[p].ack_time[next.seq] - links[p].eop_time[next.id] - 0.64;
        if (delay > worst) worst = delay;
        if (delay > plain + lnk_period + 0.01)
          sb.fail($sformatf("port %0d duplicate case %0d: ack %0.2f ns after the LCRC beat, a plain frame's takes %0.2f ns",
                            p, c, delay, plain));
      end
      wait_quiet(5000.0, $sformatf("port %0d duplicate case %0d", p, c), 40);
      if (links[p].naks != naks || links[p].replays != replays)
        sb.fail($sformatf("port %0d duplicate case %0d: %0d naks and %0d replays", p, c,
                          links[p].naks - naks, links[p].replays - replays));
    end
  endtask

  // A good frame A ends in the first beat of frame B, whose first copy fails.
  // That beat becomes visible when B is resolved, so A's last message keeps
  // the latency bound counted from B's LCRC beat, long before the replay.
  task automatic failed_behind_good(int p, int number);
    Frame a;
    Frame b;
    Frame group [$];
    int   reference;
    real  t0;
    a = two_msg(p, 8, 0, p, 8, 1, (p + 1) % AGENTS);
    b = two_msg(p, 8, 2, p, 2, 0, (p + 2) % AGENTS);
    b.inject = INJ_CORRUPT;
    b.inject_at = 6;
    b.inject_mask = 32'h0001_0000;
    b.timed = 1;
    reference = (p << 28) | 28'h0FF_FF00 | number;
    a.msgs[1].timed = 1;
    a.msgs[1].frame = 32'(reference);
    group.push_back(a);
    group.push_back(b);
    send_frames(p, group);
    t0 = $realtime;
    while (!links[p].eop_time.exists(b.id) && $realtime - t0 < 3000.0) @(negedge core_clk);
    if (links[p].eop_time.exists(b.id)) links[p].eop_time[reference] = links[p].eop_time[b.id];
    wait_quiet(5000.0, $sformatf("good frame ending in the first beat of a failed one, port %0d", p), 40);
  endtask

  // A partner that sends beyond its beat credits loses the frames whose beats
  // find the receive buffer full. They fail like any other frame, so they are
  // nakked and replayed, and no beat of them reaches an agent. Messages to
  // agent 7 hold no credit and keep the walk slow, so the buffer fills.
  task automatic credit_overrun(int p);
    Frame   group [$];
    int     need [PAIRS];
    longint naks;
    int     real_messages;
    naks = links[p].naks;
    real_messages = 0;
    for (int f = 0; f < 18; f++) begin
      int lens [];
      int classes [];
      int agents [];
      lens = new [MAX_PAY];
      classes = new [MAX_PAY];
      agents = new [MAX_PAY];
      for (int i = 0; i < MAX_PAY; i++) begin
        lens[i] = 1;
        classes[i] = 0;
        agents[i] = 7;
        // four messages of each class to each agent over frames 6 to 17
        if (f >= 6 && i % 21 == 10) begin
          agents[i] = i / 21;
          classes[i] = f % 3;
          real_messages++;
        end
      end
      group.push_back(msg_frame(p, MAX_PAY, lens, classes, agents, 0));
    end
    group_need(group, need);
    if (credits_short(p, need)) earn_credits(p, need);
    links[p].overrun = 1;
    send_frames(p, group);
    wait_quiet(20000.0, $sformatf("frames beyond the beat credits, port %0d", p), 40);
    links[p].overrun = 0;
    links[p].sh_exp = links[p].next_seq;
    links[p].sh_nak = 0;
    $display("INFO port %0d: 18 frames sent beyond the beat credits, %0d naks, %0d messages to the agents", p,
             links[p].naks - naks, real_messages);
    if (links[p].naks == naks) sb.fail($sformatf("port %0d: frames beyond the beat credits were never nakked", p));
    lost_beat_end_room(p);
  endtask

  // A frame whose inner beats find the receive buffer full fails even when
  // its end beat finds room. Sixteen frames to agent 7 fill the buffer at the
  // undelayed beat credit, so none of them loses a beat. The last frame goes
  // on past the credits and holds its end beat until a credit returns. It
  // must be nakked once and replayed once, and its messages arrive once.
  task automatic lost_beat_end_room(int p);
    Frame   group [$];
    Frame   last;
    int     need [PAIRS];
    longint naks;
    naks = links[p].naks;
    for (int f = 0; f < 17; f++) begin
      int lens [];
      int classes [];
      int agents [];
      lens = new [MAX_PAY];
      classes = new [MAX_PAY];
      agents = new [MAX_PAY];
      for (int i = 0; i < MAX_PAY; i++) begin
        lens[i] = 1;
        classes[i] = 0;
        agents[i] = 7;
        if (f == 16 && i % 21 == 10) begin
          agents[i] = i / 21;
          classes[i] = (i / 21 + p) % CLASSES;
        end
      end
      group.push_back(msg_frame(p, MAX_PAY, lens, classes, agents, 0));
    end
    last = group[16];
    last.beyond = 1;
    group_need(group, need);
    if (credits_short(p, need)) earn_credits(p, need);
    links[p].overrun = 1;
    links[p].exact_credit = 1;
    send_frames(p, group);
    wait_quiet(20000.0, $sformatf("a frame past the beat credits with its end beat in room, port %0d", p), 40);
    links[p].overrun = 0;
    links[p].exact_credit = 0;
    links[p].sh_exp = links[p].next_seq;
    links[p].sh_nak = 0;
    $display("INFO port %0d: frame past the beat credits with its end beat in room sent %0d times, %0d naks", p,
             last.copies, links[p].naks - naks);
    if (last.copies != 2 || links[p].naks - naks != 1)
      sb.fail($sformatf("port %0d: a frame that lost beats to the full buffer was sent %0d times with %0d naks, not twice with one",
                        p, last.copies, links[p].naks - naks));
  endtask

  // --------------------------------------------------------------------------
  // Link errors in random traffic
  // --------------------------------------------------------------------------

  task automatic run_errors();
    real run_ns;
    if (!$value$plusargs("run_ns=%f", run_ns)) run_ns = 12000.0;
    mixed_ready();
    random_traffic(MIX_ANY, 1);
    wait_ns(run_ns / 2);
    for (int p = 0; p < PORTS; p++) links[p].idle_after_stale = 0;
    all_ready();
    wait_ns(run_ns / 2);
    quiet_traffic();
    wait_quiet(30000.0, "errors");
    for (int p = 0; p < PORTS; p++)
      $display("INFO port %0d: %0d frames sent, %0d replays, %0d acks, %0d naks", p, links[p].frames_sent,
               links[p].replays, links[p].acks, links[p].naks);
    check_credits("errors");

    // a duplicate followed by the expected frame, on every port
    for (int p = 0; p < PORTS; p++) begin
      real plain;
      real worst;
      duplicate_cases(p, plain, worst);
      $display("INFO port %0d: ack %0.2f ns after the LCRC beat, %0.2f ns at worst after a duplicate", p, plain, worst);
    end
    check_credits("duplicates");

    begin
      sb.lat_worst = 0.0;
      for (int k = 0; k < 8; k++) failed_behind_good(k % PORTS, k);
      $display("INFO a good frame ending in the first beat of a failed one: %0.3f ns at worst from the failed LCRC beat",
               sb.lat_worst);
    end

    for (int p = 0; p < PORTS; p++) credit_overrun(p);
    check_credits("frames beyond the beat credits");
  endtask

  // --------------------------------------------------------------------------
  // Directed cases from the reference model
  // --------------------------------------------------------------------------

  localparam int CASE_WORDS = 16384;

  // Words beyond the end of a file keep this fill, which is no record, so a
  // file that is missing or cut short fails at its first absent record.
  localparam logic [31:0] CASE_FILL = 32'hEE00_0000;

  logic [31:0] case_mem [0:CASE_WORDS-1];

  task automatic run_case_file(string name);
    int i;
    int n_cases;
    int number;
    int errors_before;
    bit ended;
    for (int k = 0; k < CASE_WORDS; k++) case_mem[k] = CASE_FILL;
    $readmemh(name, case_mem);
    reset_all();
    wait_ns(100.0);
    i = 0;
    n_cases = 0;
    ended = 0;
    while (!ended && i < CASE_WORDS) begin
      logic [31:0] w;
      int          p;
      w = case_mem[i];
      p = int'(w[23:22]);
      if (w == CASE_FILL) begin
        sb.fail($sformatf("%s: no end record, the file stops at word %0d", name, i));
        break;
      end
      case (w[31:24])
        8'hFF: ended = 1;
        8'h80: begin
          if (n_cases > 0) $display("INFO %s case %0d: %0d errors", name, number, sb.errors - errors_before);
          n_cases++;
          number = int'(w[15:0]);
          errors_before = sb.errors;
          i++;
        end
        8'h50: begin
          exp_t e;
          e.flit = '0;
          for (int k = 0; k < 8; k++) e.flit[32*k +: 32] = case_mem[i + 2 + k];
          e.len1 = w[18:16];
          e.cls = w[15:14];
          e.state = 2'(MUST);
          e.frame = '0;
          e.timed = 0;
          if (case_mem[i + 1][23:16] !== {1'b0, w[23:22], w[15:14], w[18:16]})
            sb.fail($sformatf("%s: case record %0d has tag %h", name, i, case_mem[i + 1]));
          sb.expect_msg(p, int'(w[21:19]), e);
          i += 10;
        end
        8'h40: begin
          links[p].file_q.push_back(int'(w[12:0]));
          i++;
        end
        8'h10: begin
          Frame f;
          int   n;
          int   m;
          f = new();
          n = int'(w[15:0]);
          f.inject = int'(w[21:19]);
          f.pause_after = w[18];
          f.inject_at = int'(case_mem[i + 1]);
          f.inject_mask = case_mem[i + 2];
          m = int'(case_mem[i + 3]);
          for (int k = 0; k < m; k++) f.alt.push_back(case_mem[i + 4 + k]);
          for (int k = 0; k < n; k++) f.dw.push_back(case_mem[i + 4 + m + k]);
          f.seq = int'(f.dw[0][11:0]);
          links[p].frame_ids++;
          f.id = (p << 28) | links[p].frame_ids;
          if (f.inject == INJ_STALE) f.sent_once = 1;
          i += 4 + m + n;
          while (case_mem[i][31:24] == 8'h11) begin
            for (int k = 0; k < int'(case_mem[i][15:0]); k++) f.msg_credit.push_back(int'(case_mem[i][23:16]));
            i++;
          end
          links[p].push_directed(f);
        end
        8'h20: begin
          for (int a = 0; a < AGENTS; a++) agent_mode[a] = w[a] ? 2 : 0;
          i++;
        end
        8'h30: begin
          logic [5:0] held;
          for (int a = 0; a < AGENTS; a++) held[a] = agent_mode[a] == 2;
          wait_quiet(20000.0, $sformatf("%s record %0d", name, i));
          for (int q = 0; q < PORTS; q++) begin
            if (links[q].file_q.size() != 0) begin
              sb.fail($sformatf("%s record %0d: port %0d still waits for %0d replies of the reference model", name, i, q, links[q].file_q.size()));
              links[q].file_q.delete();
            end
          end
          check_credits($sformatf("%s record %0d", name, i), held);
          i++;
        end
        8'h60: begin
          int pr;
          int want;
          int got;
          pr = int'(w[21:16]);
          want = int'(w[7:0]);
          got = links[p].free_now(pr);
          if (got != want)
            sb.fail($sformatf("%s record %0d: port %0d agent %0d class %0d holds %0d credits, the reference model %0d",
                              name, i, p, pr / 3, pr % 3, got, want));
          i++;
        end
        8'h70: begin
          if (w[15:0] == 16'h0) reg_enable = case_mem[i + 1][5:0];
          if (w[15:0] == 16'h8 && int'(case_mem[i + 1][7:0]) > window_max) window_max = int'(case_mem[i + 1][7:0]);
          i += 2;
        end
        default: begin
          sb.fail($sformatf("%s: bad record %h at %0d", name, w, i));
          break;
        end
      endcase
    end
    if (!ended && i >= CASE_WORDS) sb.fail($sformatf("%s: no end record in the first %0d words", name, CASE_WORDS));
    if (n_cases == 0) sb.fail($sformatf("%s: no cases read", name));
    else $display("INFO %s case %0d: %0d errors", name, number, sb.errors - errors_before);
    $display("INFO %s: %0d cases", name, n_cases);
    all_ready();
  endtask

  // +case_file=NAME runs one file alone
  task automatic run_cases();
    string name;
    all_ready();
    if ($value$plusargs("case_file=%s", name)) begin
      run_case_file(name);
      return;
    end
    run_case_file("tests/cases/walk.hex");
    run_case_file("tests/cases/link.hex");
    run_case_file("tests/cases/config.hex");
    run_case_file("tests/cases/credits.hex");
    run_case_file("tests/cases/reserve.hex");
  endtask

  // --------------------------------------------------------------------------
  // Agent enable changes, drops and configuration writes
  // --------------------------------------------------------------------------

  // sends one write and moves agents whose enable changes through the either-way window
  task automatic enable_write(int p, logic [5:0] value);
    Frame f;
    int   al [4];
    logic [31:0] dl [4];
    al[0] = 0;
    dl[0] = {26'h0, value};
    f = cfg_frame(p, 1, al, dl);
    enable_frame(p, f, value);
  endtask

  // sends a configuration frame that leaves AGT_ENABLE at value, and a frame
  // packed behind it if one is given
  task automatic enable_frame(int p, Frame f, logic [5:0] value, Frame behind = null);
    real  t0;
    logic [5:0] changed;
    changed = value ^ reg_enable;
    for (int a = 0; a < AGENTS; a++) begin
      if (changed[a]) begin
        sb.loosen_agent(a);
        sb.agent_view[a] = MAY;
      end
    end
    links[p].push_directed(f);
    if (behind != null) links[p].push_directed(behind);
    t0 = $realtime;
    while (!(f.sent_once && links[p].ack_time.exists(f.seq) && links[p].ack_time[f.seq] > t0)) begin
      @(negedge core_clk);
      if ($realtime - t0 > 20000.0) begin
        sb.fail($sformatf("configuration frame on port %0d never acked", p));
        return;
      end
    end
    // a change applies to frames that start 100 core cycles or more after the ack
    wait_ns(links[p].ack_time[f.seq] + 101.0 * core_period - $realtime);
    for (int a = 0; a < AGENTS; a++) if (changed[a]) sb.agent_view[a] = value[a] ? MUST : NEVER;
    reg_enable = value;
  endtask

  task automatic run_drops();
    int wins0;
    int wins3;

    // drop bursts to a disabled agent while the others take, then re-enable it
    mixed_ready();
    for (int p = 0; p < PORTS; p++) begin
      links[p].mix = MIX_9B;
      links[p].pay_min = 16;
      links[p].pay_max = 128;
      links[p].agent_weight[3] = 6;
      traffic(p, 1);
    end
    wait_ns(600.0);
    enable_write(1, 6'h37);
    wait_ns(2500.0);
    enable_write(2, 6'h3F);
    wait_ns(800.0);
    enable_write(0, 6'h1A);
    wait_ns(1200.0);
    enable_write(3, 6'h3F);
    wait_ns(600.0);
    quiet_traffic();
    wait_quiet(20000.0, "drops");
    check_credits("drops");

    // writes from ports 0 and 3 to AGT_ENABLE at nearly the same time
    all_ready();
    wins0 = 0;
    wins3 = 0;
    for (int k = 0; k < 8; k++) begin
      Frame f0, f3, probe0, probe3;
      int   al [4];
      logic [31:0] dl [4];
      longint base0, base5;
      int lens [] = '{1, 1};
      int classes [] = '{0, 0};
      int agents [] = '{0, 5};
      sb.loosen_agent(0);
      sb.loosen_agent(5);
      sb.agent_view[0] = MAY;
      sb.agent_view[5] = MAY;
      al[0] = 0;
      dl[0] = 32'h1F;
      f0 = cfg_frame(0, 1, al, dl);
      dl[0] = 32'h3E;
      f3 = cfg_frame(3, 1, al, dl);
      links[0].push_directed(f0);
      wait_ns(0.11 * k);
      links[3].push_directed(f3);
      wait_quiet(5000.0, "two writes");
      base0 = sb.delivered_agent[0];
      base5 = sb.delivered_agent[5];
      probe0 = msg_frame(1, 2, lens, classes, agents, 0);
      links[1].push_directed(probe0);
      wait_quiet(5000.0, "probe");
      if (sb.delivered_agent[0] - base0 == 1 && sb.delivered_agent[5] == base5) wins0++;
      else if (sb.delivered_agent[5] - base5 == 1 && sb.delivered_agent[0] == base0) wins3++;
      else sb.fail($sformatf("two writes, trial %0d: agent 0 took %0d and agent 5 took %0d probes", k,
                             sb.delivered_agent[0] - base0, sb.delivered_agent[5] - base5));
      reg_enable = 6'h00;
      enable_write(2, 6'h3F);
    end
    $display("INFO two writes in nearly one cycle: port 0 stood %0d times, port 3 %0d times", wins0, wins3);

    // Each port's configuration path on its own: a write from port p disables
    // agent p, and a probe from the next port must be dropped for agent p and
    // delivered to agent 5 - p.
    for (int p = 0; p < PORTS; p++) begin
      Frame probe;
      longint base_off, base_on;
      int lens [] = '{1, 1};
      int classes [] = '{0, 0};
      int agents [];
      agents = new[2];
      agents[0] = p;
      agents[1] = 5 - p;
      enable_write(p, 6'h3F & ~(6'h01 << p));
      base_off = sb.delivered_agent[p];
      base_on = sb.delivered_agent[5 - p];
      probe = msg_frame((p + 1) % PORTS, 2, lens, classes, agents, 0);
      links[(p + 1) % PORTS].push_directed(probe);
      wait_quiet(5000.0, "single write probe");
      if (sb.delivered_agent[p] != base_off || sb.delivered_agent[5 - p] - base_on != 1)
        sb.fail($sformatf("write from port %0d: agent %0d took %0d and agent %0d took %0d probes", p, p,
                          sb.delivered_agent[p] - base_off, 5 - p, sb.delivered_agent[5 - p] - base_on));
    end
    enable_write(0, 6'h3F);

    // A write just before its port goes idle must be applied once. Port 1 disables
    // agent 2 and stops, port 2 enables it again, and agent 2 must keep receiving
    // after port 1 wakes.
    enable_write(1, 6'h3B);
    wait_ns(300.0);
    enable_write(2, 6'h3F);
    wait_ns(300.0);
    for (int p = 0; p < PORTS; p++) begin
      links[p].mix = MIX_ANY;
      links[p].agent_weight[2] = 4;
      traffic(p, 1);
    end
    wait_ns(1500.0);
    quiet_traffic();
    wait_quiet(20000.0, "write before idle");
    check_credits("configuration");
  endtask

  // --------------------------------------------------------------------------
  // Latency, order and tags, a stalled agent
  // --------------------------------------------------------------------------

  task automatic latency_frames(int n, real gap_ns, bit wide);
    for (int k = 0; k < n; k++) begin
      Frame f;
      int   p;
      p = k % PORTS;
      if (wide) begin
        // six messages in the LCRC beat: the second lane group is one cycle later
        int lens [] = '{1, 1, 1, 1, 1, 1};
        int classes [] = '{0, 1, 2, 0, 1, 2};
        int agents [] = '{0, 1, 2, 3, 4, 5};
        f = msg_frame(p, 6, lens, classes, agents, 1);
        f.extra_ns = core_period;
      end else begin
        int lens [] = '{1 + k % 8, 2, 1 + (k * 3) % 8, 1};
        int classes [] = '{k % 3, (k + 1) % 3, (k + 2) % 3, 0};
        int agents [] = '{k % 6, (k + 1) % 6, (k + 2) % 6, (k + 3) % 6};
        f = msg_frame(p, 4, lens, classes, agents, 1);
      end
      links[p].push_directed(f);
      wait_ns(gap_ns);
    end
    wait_quiet(5000.0, "latency");
  endtask

  task automatic run_order();
    real    lat_open;
    real    t0, t1;
    longint taken [AGENTS];

    // latency with the gates open: holdoff at its largest
    all_ready();
    write_reg(0, 4, 32'd255);
    sb.lat_worst = 0.0;
    // each port sees a frame every 120 ns (169 cycles), inside the 255-cycle holdoff
    latency_frames(40, 30.0, 0);
    latency_frames(12, 30.0, 1);
    lat_open = sb.lat_worst;
    $display("INFO latency bound %0.3f ns (5 lnk_clk + 17 core_clk), %0d messages timed, mean %0.3f ns",
             lat_bound, sb.lat_count, sb.lat_sum / real'(sb.lat_count));
    $display("FIGURE latency_ns %0.3f", lat_open);

    // latency from closed gates is reported only, the bound needs the port's gate open
    write_reg(0, 4, 32'd0);
    wait_ns(100.0);
    sb.lat_worst = 0.0;
    lat_bound = 1.0e6;
    latency_frames(12, 150.0, 0);
    $display("FIGURE latency_gated_ns %0.3f", sb.lat_worst);
    lat_bound = 5.0 * lnk_period + 17.0 * core_period;
    write_reg(1, 4, 32'd8);

    // order and tags under random ready patterns from all ports
    mixed_ready();
    random_traffic(MIX_ANY, 0);
    wait_ns(4000.0);

    // agent 0 stalled while the others keep receiving
    agent_mode[0] = 2;
    wait_ns(500.0);
    for (int a = 0; a < AGENTS; a++) taken[a] = sb.delivered_agent[a];
    for (int p = 0; p < PORTS; p++) begin
      links[p].window_dw = 0;
      links[p].window_on = 1;
    end
    t0 = $realtime;
    wait_ns(3000.0);
    t1 = $realtime;
    for (int p = 0; p < PORTS; p++) links[p].window_on = 0;
    for (int a = 1; a < AGENTS; a++) begin
      if (sb.delivered_agent[a] - taken[a] < 100)
        sb.fail($sformatf("agent %0d took only %0d flits while agent 0 was stalled", a, sb.delivered_agent[a] - taken[a]));
    end
    if (sb.delivered_agent[0] != taken[0]) sb.fail("the stalled agent took flits");
    begin
      real worst;
      worst = 1.0e9;
      for (int p = 0; p < PORTS; p++) if (gbps(links[p].window_dw, t1 - t0) < worst) worst = gbps(links[p].window_dw, t1 - t0);
      $display("FIGURE stalled_agent_gbps %0.1f", worst);
    end
    agent_mode[0] = 0;
    wait_ns(1000.0);
    quiet_traffic();
    wait_quiet(20000.0, "order");
    check_credits("order");
  endtask

  // --------------------------------------------------------------------------
  // Single messages to idle, gated queues at every GATE_HOLDOFF
  // --------------------------------------------------------------------------

  task automatic run_gating();
    all_ready();
    for (int h = 0; h < 256; h++) begin
      Frame f;
      int   p;
      int   lens [] = '{1 + h % 8};
      int   classes [] = '{h % 3};
      int   agents [] = '{h % 6};
      write_reg(h % PORTS, 4, 32'(h), 4);
      // idle well past the holdoff, so every gate is closed
      repeat (h + 24) @(negedge core_clk);
      p = (h + 1) % PORTS;
      f = msg_frame(p, 1, lens, classes, agents, 0);
      links[p].push_directed(f);
      wait_quiet(3000.0, $sformatf("holdoff %0d", h), 4);
      // a second message whose grant lands within about 8 cycles either side of the
      // queue's gate closing, about 26 cycles from sending to grant
      repeat (h + (h % 16) > 26 ? h + (h % 16) - 26 : 0) @(negedge core_clk);
      agents[0] = (h + 2) % 6;
      f = msg_frame(p, 1, lens, classes, agents, 0);
      links[p].push_directed(f);
    end
    write_reg(0, 4, 32'd8);
    wait_quiet(5000.0, "gating");
    check_credits("gating");
  endtask

  // --------------------------------------------------------------------------
  // A full queue drained while writes come every other cycle
  // --------------------------------------------------------------------------

  // Each port in turn sends single messages to the agent, one at a time and
  // spread over its classes, so that every announcement is alone in its
  // cycle and grows its entry. Growth stops at the window, at the reserve
  // above the share and at an empty pool below it. With the reset window
  // the queue therefore ends full once the partners' credits are spent.
  task automatic fill_stalled(int agent);
    for (int p = 0; p < PORTS; p++) begin
      int  cls;
      real last;
      cls = 0;
      last = $realtime;
      while ($realtime - last < 300.0) begin
        Frame f;
        int   pick;
        real  t0;
        pick = -1;
        for (int k = 0; k < CLASSES && pick < 0; k++)
          if (links[p].avail(3 * agent + (cls + k) % CLASSES) > 0) pick = (cls + k) % CLASSES;
        if (pick < 0) begin
          @(negedge core_clk);
          continue;
        end
        f = one_msg(p, 1, pick, agent, 0);
        f.timed = 1;
        links[p].push_directed(f);
        t0 = $realtime;
        while (!links[p].eop_time.exists(f.id) && $realtime - t0 < 3000.0) @(negedge core_clk);
        if (!links[p].eop_time.exists(f.id)) begin
          sb.fail($sformatf("port %0d: fill message to agent %0d never sent", p, agent));
          return;
        end
        repeat (4) @(negedge core_clk);
        cls = (pick + 1) % CLASSES;
        last = $realtime;
      end
    end
  endtask

  task automatic run_queue();
    int     backlog;
    int     held;
    longint base;
    int     cycles;
    all_ready();
    agent_mode[2] = 2;
    fill_stalled(2);
    backlog = sb.must_left_agent(2);
    $display("FIGURE queue_fill %0d", backlog);

    // the flits queued and the credits still held never exceed the queue
    held = 0;
    for (int p = 0; p < PORTS; p++) for (int c = 0; c < CLASSES; c++) held += links[p].free_now(3 * 2 + c);
    $display("INFO stalled queue: %0d flits queued, %0d credits held by the partners", backlog, held);
    if (backlog + held > QDEPTH) sb.fail($sformatf("%0d flits queued and %0d credits held exceed %0d entries", backlog, held, QDEPTH));
    if (backlog + held < QDEPTH)
      sb.fail($sformatf("the paced fill left %0d of %0d entries unused (%0d flits queued, %0d credits held)",
                        QDEPTH - backlog - held, QDEPTH, backlog, held));

    // writes about every other cycle from port 0 while agent 2 drains the backlog
    links[0].mix = MIX_EIGHT;
    links[0].pay_min = 96;
    links[0].pay_max = 128;
    for (int a = 0; a < AGENTS; a++) links[0].agent_weight[a] = 1;
    links[0].agent_weight[2] = 5;
    traffic(0, 1);
    wait_ns(200.0);
    base = sb.delivered_agent[2];
    agent_mode[2] = 0;
    cycles = 0;
    while (sb.must_left_agent(2) > 24 && cycles < 4000) begin
      @(negedge core_clk);
      cycles++;
    end
    $display("FIGURE drain_flits_per_cycle %0.3f", real'(sb.delivered_agent[2] - base) / real'(cycles));
    if (real'(sb.delivered_agent[2] - base) < 0.95 * real'(cycles))
      sb.fail($sformatf("the full queue drained %0d flits in %0d cycles", sb.delivered_agent[2] - base, cycles));
    quiet_traffic();
    wait_quiet(20000.0, "queue");
    check_credits("queue");
  endtask

  // --------------------------------------------------------------------------
  // Frames at every DW position of the window
  // --------------------------------------------------------------------------

  // Configuration frame at DW start whose last pair writes AGT_ENABLE. The
  // odd DW after the pairs also names AGT_ENABLE, so a walk that took it
  // for a pair would write the LCRC DW there. The reserved header DWs are
  // drawn again until the LCRC's low bits differ from the mask then due.
  function automatic Frame position_cfg(int p, int start, int pairs, logic [5:0] value);
    Frame f;
    for (int tries = 0; tries < 64; tries++) begin
      f = new();
      f.start(links[p].next_seq, KIND_CFG, rng);
      for (int i = 0; i < pairs - 1; i++) begin
        f.dw.push_back({16'h0, 16'h0010 + 16'(4 * i)});
        f.dw.push_back(rng.next());
      end
      if (pairs > 0) begin
        f.dw.push_back(32'h0);
        f.dw.push_back({26'h0, value});
      end
      f.dw.push_back(32'h0);
      f.finish();
      if (f.dw[f.dw.size() - 1][5:0] != value) break;
    end
    f.start_dw = start;
    return f;
  endfunction

  // one message to each agent from port p, delivered where enabled
  task automatic probe_agents(int p, int cls, string what);
    Frame f;
    Frame group [$];
    int   lens [] = '{1, 1, 1, 1, 1, 1};
    int   classes [] = '{0, 0, 0, 0, 0, 0};
    int   agents [] = '{0, 1, 2, 3, 4, 5};
    foreach (classes[i]) classes[i] = cls;
    f = msg_frame(p, AGENTS, lens, classes, agents, 0);
    group.push_back(f);
    send_frames(p, group);
    wait_quiet(3000.0, what, 4);
  endtask

  // Every start DW, with the pairs in the start beat and beyond it, and the
  // odd DW before an LCRC at every DW of its beat. Each frame moves the
  // disabled agent on by one, and a probe from the same port checks it. A
  // frame of another vendor packed behind half of them moves the end beat
  // on while the walk is still on the pairs.
  task automatic config_positions();
    int step;
    step = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < BEAT_DW; s++) begin
        for (int v = 0; v < 5; v++) begin
          Frame       f;
          int         pairs;
          logic [5:0] value;
          if (v == 0 && s > 1) continue;
          // odd DW alone, one pair and the odd DW, or 8 to 15 pairs
          pairs = (v == 0) ? 0 : (v < 3) ? 1 : 8 + s % 8;
          value = (pairs == 0) ? reg_enable : 6'h3F & ~(6'h01 << (step % AGENTS));
          f = position_cfg(p, s, pairs, value);
          enable_frame(p, f, value, (v == 2 || v == 4) ? skipped_frame(p, 1, 4 + s) : null);
          probe_agents(p, step % CLASSES, $sformatf("configuration frame at DW %0d, port %0d, %0d pairs", s, p, pairs));
          step++;
          if (sb.errors > 0) return;
        end
      end
    end
    enable_write(0, 6'h3F);
    $display("INFO %0d configuration frames at every start DW", step);
  endtask

  // coherence frame of messages filling payload DWs, to agents from first on
  function automatic Frame fill_frame(int p, int payload, int first, bit timed);
    int lens [$];
    int classes [$];
    int agents [$];
    int left;
    int lens_a [];
    int classes_a [];
    int agents_a [];
    left = payload;
    while (left > 0) begin
      int len;
      len = left > 8 ? 1 + rng.range(0, 7) : left;
      lens.push_back(len);
      classes.push_back(lens.size() % 3);
      agents.push_back((first + lens.size()) % AGENTS);
      left -= len;
    end
    lens_a = new [lens.size()];
    classes_a = new [lens.size()];
    agents_a = new [lens.size()];
    foreach (lens[i]) begin
      lens_a[i] = lens[i];
      classes_a[i] = classes[i];
      agents_a[i] = agents[i];
    end
    return msg_frame(p, lens.size(), lens_a, classes_a, agents_a, timed);
  endfunction

  // A frame whose payload is not walked, of 2 to 9 beats: another TLP type,
  // another vendor, or messages ended by padding with junk behind it.
  function automatic Frame skipped_frame(int p, int kind, int payload);
    Frame f;
    if (kind == 2) begin
      int lens [] = '{2, 1};
      int classes [] = '{0, 2};
      int agents [] = '{0, 0};
      agents[0] = p;
      agents[1] = (p + 3) % AGENTS;
      f = new();
      links[p].frame_ids++;
      f.id = (p << 28) | links[p].frame_ids;
      f.start(0, KIND_COH, rng);
      for (int i = 0; i < 2; i++) links[p].add_msg(f, lens[i], classes[i], agents[i], 1, 3 * agents[i] + classes[i]);
      links[p].add_msg(f, 1, 3, 0, 0, -1);
      while (f.payload_dw() < payload) f.dw.push_back(rng.next());
    end else begin
      f = new();
      links[p].frame_ids++;
      f.id = (p << 28) | links[p].frame_ids;
      f.start(0, KIND_OTHER, rng);
      if (kind == 0) begin
        f.dw[1][31:24] = 8'h70;
        f.dw[2][15:0] = COH_VENDOR;
      end else begin
        f.dw[1][31:24] = 8'h74;
        f.dw[2][15:0] = 16'h1E2D;
      end
      // message headers to every agent, which the walk must not read
      while (f.payload_dw() < payload) f.dw.push_back(msg_header(1 + f.payload_dw() % 8, 0, f.payload_dw() % AGENTS, 0));
    end
    f.finish();
    return f;
  endfunction

  // A skipped frame starting at every DW, packed behind a frame that ends one
  // or three DWs before it, and a frame of messages packed behind. The walk
  // waits beyond the window for the end of the skipped frame, which is in
  // the next beat or several beats on.
  task automatic skip_positions();
    int groups;
    groups = 0;
    for (int k = 0; k < 3 * BEAT_DW; k++) begin
      int start;
      int gap;
      start = k % BEAT_DW;
      gap = (k >= BEAT_DW && k < 2 * BEAT_DW) ? 3 : 1;
      if (gap == 3 && start < 3) continue;
      for (int p = 0; p < PORTS; p++) begin
        Frame group [$];
        Frame lead;
        Frame skipped;
        int   lead_end;
        lead_end = (start - gap + BEAT_DW) % BEAT_DW;
        // the lead frame starts at DW 0 and ends at lead_end of its second beat
        lead = fill_frame(p, lead_end + BEAT_DW + 1 - 6, k, 0);
        lead.start_dw = 0;
        // two beats in the first two rounds, up to nine in the third
        if (k < 2 * BEAT_DW) begin
          int payload;
          payload = (BEAT_DW - start) + (5 * k + 3 * p) % BEAT_DW + 1 - 6;
          if (payload < 4) payload += BEAT_DW;
          skipped = skipped_frame(p, (k + p) % 3, payload);
        end else begin
          skipped = skipped_frame(p, (k + p) % 3, 40 + 11 * ((3 * k + p) % 8));
        end
        skipped.start_dw = start;
        group.push_back(lead);
        group.push_back(skipped);
        group.push_back(fill_frame(p, 3 + (k + p) % 9, k + 2, 0));
        send_frames(p, group);
        groups++;
      end
      wait_quiet(5000.0, $sformatf("skipped frames at DW %0d, %0d DWs after an end", start, gap), 4);
      if (sb.errors > 0) return;
    end
    $display("INFO %0d skipped frames after an end at every DW", groups);
  endtask

  task automatic run_walk();
    all_ready();
    skip_positions();
    config_positions();
    check_credits("walk");
  endtask

  // --------------------------------------------------------------------------
  // Lane cap and gate holdoff, seen at the agent ports
  // --------------------------------------------------------------------------

  // A port alone wins every queue it has flits for and keeps two grants a
  // cycle, the first L counted from a start agent that moves on by one in
  // each capped cycle and stays in the others. The walk announces two
  // messages a cycle. In the first form six requests to agent 0 build a
  // backlog and the rest go round the other agents, so that almost every
  // cycle is capped. In the second one pair to one agent leaves a backlog of
  // one, and random pairs of two agents follow, so that capped cycles and
  // cycles with two winners mix. With every agent ready, each grant shows as
  // a new flit a fixed time later, so no cycle of the burst is without one.
  task automatic lane_cap_burst(int p, int number, bit mixed);
    Frame   group [$];
    int     lens [];
    int     classes [];
    int     agents [];
    int     sent [AGENTS];
    int     need [PAIRS];
    int     next;
    int     gaps;
    int     span;
    int     seen;
    lens = new [72];
    classes = new [72];
    agents = new [72];
    foreach (sent[a]) sent[a] = 0;
    next = 0;
    // four messages of each class to each agent
    if (mixed) begin
      int left [AGENTS];
      foreach (left[a]) left[a] = 12;
      agents[0] = p;
      agents[1] = p;
      left[p] = 10;
      for (int i = 2; i < 72; i += 2) begin
        int first;
        int second;
        first = pick_left(left, -1);
        left[first]--;
        second = pick_left(left, first);
        left[second]--;
        agents[i] = first;
        agents[i + 1] = second;
      end
    end else begin
      for (int i = 0; i < 72; i++) begin
        if (i < 6 || (i - 6) % 11 == 10) begin
          agents[i] = 0;
        end else begin
          agents[i] = 1 + next % 5;
          next++;
        end
      end
    end
    for (int i = 0; i < 72; i++) begin
      lens[i] = 1;
      classes[i] = sent[agents[i]] % 3;
      sent[agents[i]]++;
    end
    group.push_back(msg_frame(p, 72, lens, classes, agents, 0));

    // earned before the burst is watched, as the port's own traffic would show in it
    group_need(group, need);
    if (credits_short(p, need)) earn_credits(p, need);
    burst_cycles.delete();
    burst_port = p;
    send_frames(p, group);
    wait_quiet(5000.0, $sformatf("lane cap burst %0d, port %0d", number, p), 4);
    burst_port = -1;
    gaps = 0;
    span = 0;
    seen = 0;
    foreach (burst_cycles[c]) seen += burst_cycles[c];
    if (seen != 72) begin
      sb.fail($sformatf("lane cap burst %0d, port %0d: %0d flits seen of 72", number, p, seen));
    end else begin
      longint first;
      longint last;
      void'(burst_cycles.first(first));
      void'(burst_cycles.last(last));
      span = int'(last - first) + 1;
      for (longint c = first; c <= last; c++) if (!burst_cycles.exists(c)) gaps++;
      if (gaps > 0 || span > 36 + 4)
        sb.fail($sformatf("lane cap burst %0d, port %0d: 72 flits over %0d cycles with %0d cycles of none, two grants a cycle give 36",
                          number, p, span, gaps));
    end
    $display("INFO lane cap burst %0d, port %0d: 72 flits over %0d cycles, %0d cycles without one", number, p, span, gaps);
  endtask

  // a random agent with messages left, other than one already taken; the
  // agent with the most left is taken when the draw would leave too few
  function automatic int pick_left(ref int left [AGENTS], input int other);
    int most;
    int total;
    most = -1;
    total = 0;
    for (int a = 0; a < AGENTS; a++) begin
      if (a == other) continue;
      total += left[a];
      if (most < 0 || left[a] > left[most]) most = a;
    end
    if (2 * left[most] >= total) return most;
    for (int tries = 0; tries < 100; tries++) begin
      int a;
      a = rng.range(0, AGENTS - 1);
      if (a != other && left[a] > 0) return a;
    end
    return most;
  endfunction

  // latency of frame B sent gap core cycles after the LCRC beat of frame A,
  // both one message from port p; the gate is closed before A arrives
  task automatic gap_latency(int p, int gap, int holdoff, output real lat);
    Frame a;
    Frame b;
    real  t0;
    real  t;
    a = one_msg(p, 2, gap % 3, p, 1);
    links[p].push_directed(a);
    t0 = $realtime;
    while (!links[p].eop_time.exists(a.id) && $realtime - t0 < 3000.0) @(negedge core_clk);
    t = links[p].eop_time[a.id] + real'(gap) * core_period;
    if (t > $realtime) wait_ns(t - $realtime);
    b = one_msg(p, 2, (gap + 1) % 3, (p + 3) % AGENTS, 1);
    links[p].push_directed(b);
    sb.lat_last = 0.0;
    wait_quiet(3000.0, $sformatf("holdoff %0d, port %0d, gap %0d", holdoff, p, gap), 2);
    lat = sb.lat_last;
    repeat (holdoff + 40) @(negedge core_clk);
  endtask

  // The partition gate closes once the port has been idle for the larger of
  // 1 and GATE_HOLDOFF cycles, and a frame that finds it closed reaches its
  // agent about two core cycles later than one that finds it open. The
  // closing point is found at one holdoff and must move with the holdoff
  // cycle for cycle; six cycles either side of it are checked.
  task automatic holdoff_close(int p);
    int  holdoffs [] = '{0, 1, 12, 24, 44, 76, 140, 255};
    real open_worst;
    real closed_best;
    real threshold;
    real lat;
    int  offset;
    open_worst = 0.0;
    closed_best = 1.0e6;
    lat_bound = 1.0e6;

    // latency with the gate open and closed, over a spread of clock phases
    write_reg((p + 1) % PORTS, 4, 255, 4);
    for (int k = 0; k < 8; k++) begin
      gap_latency(p, 20 + k, 255, lat);
      if (lat > open_worst) open_worst = lat;
    end
    write_reg((p + 1) % PORTS, 4, 0, 4);
    for (int k = 0; k < 8; k++) begin
      gap_latency(p, 20 + k, 0, lat);
      if (lat < closed_best) closed_best = lat;
    end
    threshold = (open_worst + closed_best) / 2.0;
    if (closed_best - open_worst < 0.3)
      sb.fail($sformatf("port %0d: latency %0.3f ns at worst with the gate open, %0.3f ns at best closed",
                        p, open_worst, closed_best));

    // closing point at a holdoff of 24
    write_reg((p + 1) % PORTS, 4, 24, 4);
    offset = -1;
    for (int d = 24; d < 24 + 40 && offset < 0; d++) begin
      gap_latency(p, d, 24, lat);
      if (lat > threshold) offset = d - 24;
    end
    if (offset < 4 || offset > 24) sb.fail($sformatf("port %0d: the gate closes %0d cycles after the holdoff", p, offset));

    foreach (holdoffs[i]) begin
      int h;
      real early;
      real late;
      h = holdoffs[i] < 1 ? 1 : holdoffs[i];
      write_reg((p + 1) % PORTS, 4, holdoffs[i], 4);
      gap_latency(p, h + offset - 6, holdoffs[i], early);
      gap_latency(p, h + offset + 6, holdoffs[i], late);
      if (early > threshold || late < threshold)
        sb.fail($sformatf("port %0d holdoff %0d: latency %0.3f ns %0d cycles after the last frame, %0.3f ns %0d cycles after, closing point %0d + %0d",
                          p, holdoffs[i], early, h + offset - 6, late, h + offset + 6, h, offset));
    end
    $display("INFO port %0d: gate open %0.3f ns at worst, closed %0.3f ns at best, closes %0d cycles after the holdoff", p,
             open_worst, closed_best, offset);
    lat_bound = 5.0 * lnk_period + 17.0 * core_period;
  endtask

  task automatic run_timing();
    all_ready();
    for (int p = 0; p < PORTS; p++) begin
      lane_cap_burst(p, 0, 0);
      for (int k = 1; k < 6; k++) lane_cap_burst(p, k, 1);

      // A port at rest keeps the credits that were on their way back when it
      // stopped, nearly its whole window after the bursts, so the last port
      // would find too few free entries to earn its own. The link reset
      // returns the grown entries to the pool.
      link_reset(p, LINK_RESET_CYCLES);
      wait_link_up(p);
    end
    for (int p = 0; p < PORTS; p++) holdoff_close(p);
    write_reg(0, 4, 8);
    check_credits("timing");
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    models_ready = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 200000.0;
    crc_init();
    rng = new(longint'(seed) * 31 + 5);
    agent_rng = new(longint'(seed) * 131 + 17);
    sb = new();
    for (int p = 0; p < PORTS; p++) links[p] = new(p, longint'(seed), sb);
    for (int a = 0; a < AGENTS; a++) begin
      agent_mode[a] = 0;
      agent_pct[a] = 100;
      agent_burst[a] = 0;
    end
    reg_enable = 6'h3F;
    window_max = int'(CRD_WINDOW_RESET);
    #(0.01);
    lnk_period = 1.28;
    // latency bound from the LCRC beat to agt_valid
    lat_bound = 5.0 * lnk_period + 17.0 * core_period;
    models_ready = 1;
    $display("INFO test %s seed %0d core period %0.3f ns", test, seed, core_period);

    reset_all();

    case (test)
      "workload":   run_workload();
      "port":       run_port(MIX_9B, "port");
      "port18":     run_port(MIX_18B, "port18");
      "linerate":   run_linerate();
      "linelate":   run_linelate();
      "linefollow": run_linefollow();
      "lineafter2": run_lineafter2();
      "lineafter4": run_lineafter4();
      "linelight":  run_linelight();
      "resets":     run_resets();
      "errors":     run_errors();
      "cases":      run_cases();
      "drops":      run_drops();
      "order":      run_order();
      "gating":     run_gating();
      "queue":      run_queue();
      "walk":       run_walk();
      "timing":     run_timing();
      default:      sb.fail($sformatf("unknown test %s", test));
    endcase

    report_probes();

    if (sb.errors == 0) begin
      $display("INFO %0d messages delivered, %0d core cycles", sb.delivered, core_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", sb.errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #(1.0);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
