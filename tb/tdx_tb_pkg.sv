// ==========================================================================
// tdx_tb_pkg.sv: link partner, agent and scoreboard models
// ==========================================================================

`timescale 1ns/1ps

package tdx_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and formats
  // --------------------------------------------------------------------------

  localparam int PORTS     = 4;
  localparam int AGENTS    = 6;
  localparam int CLASSES   = 3;
  localparam int PAIRS     = AGENTS * CLASSES;
  localparam int FLOOR     = 2;
  localparam int QDEPTH    = 128;
  localparam int BEAT_DW   = 16;
  localparam int MAX_DW    = 134;
  localparam int MAX_PAY   = 128;
  localparam int LANES     = 2;
  localparam int LOOP_CYC  = 40;             // 50 ns partner loop in 1.28 ns cycles, rounded up

  localparam logic [7:0] CRD_WINDOW_RESET  = 8'd14;
  localparam logic [7:0] CRD_RECLAIM_RESET = 8'd0;

  localparam logic [15:0] COH_VENDOR = 16'h1E2C;
  localparam logic [15:0] CFG_VENDOR = 16'h7D5A;

  localparam int KIND_COH   = 0;
  localparam int KIND_CFG   = 1;
  localparam int KIND_OTHER = 2;

  // scoreboard entry states
  localparam int MUST  = 0;
  localparam int MAY   = 1;
  localparam int NEVER = 2;

  // first-transmission faults
  localparam int INJ_NONE    = 0;
  localparam int INJ_CORRUPT = 1;
  localparam int INJ_SKIP    = 2;
  localparam int INJ_NOEND   = 3;
  localparam int INJ_STALE   = 4;
  localparam int INJ_ALT     = 5;

  // message length mixes
  localparam int MIX_24B = 0;
  localparam int MIX_9B  = 1;
  localparam int MIX_ANY = 2;
  localparam int MIX_ONE = 3;
  localparam int MIX_EIGHT = 4;
  localparam int MIX_18B = 5;

  typedef struct packed {
    logic [255:0] flit;
    logic [2:0]   len1;
    logic [1:0]   cls;
    logic [1:0]   state;
    logic [31:0]  frame;
    logic         timed;
  } exp_t;

  // --------------------------------------------------------------------------
  // Random numbers (xorshift64, identical in every simulator)
  // --------------------------------------------------------------------------

  class Rng;
    logic [63:0] s;

    function new(longint unsigned seed);
      s = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (s == 0) s = 64'h1;
      void'(next());
    endfunction

    function int unsigned next();
      s = s ^ (s << 13);
      s = s ^ (s >> 7);
      s = s ^ (s << 17);
      return s[63:32];
    endfunction

    function int range(int lo, int hi);
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int per_mille);
      return (next() % 1000) < per_mille;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // LCRC: CRC-32, polynomial 04C11DB7, initial 0, MSB first, no inversion
  // --------------------------------------------------------------------------

  logic [31:0] crc_table [256];
  bit          crc_ready = 0;

  function automatic void crc_init();
    for (int i = 0; i < 256; i++) begin
      logic [31:0] r;
      r = 32'(i) << 24;
      for (int b = 0; b < 8; b++) r = r[31] ? ((r << 1) ^ 32'h04C1_1DB7) : (r << 1);
      crc_table[i] = r;
    end
    crc_ready = 1;
  endfunction

  function automatic logic [31:0] crc_dw(logic [31:0] crc, logic [31:0] dw);
    for (int k = 3; k >= 0; k--) begin
      logic [7:0] idx;
      idx = crc[31:24] ^ dw[8*k +: 8];
      crc = (crc << 8) ^ crc_table[idx];
    end
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Message header and flit helpers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] msg_header(int len, int cls, int agent, int bits);
    logic [31:0] h;
    h = '0;
    h[2:0] = 3'(len - 1);
    h[5:3] = 3'(cls);
    h[8:6] = 3'(agent);
    h[31:9] = 23'(bits);
    return h;
  endfunction

  // --------------------------------------------------------------------------
  // Frame: F0, four header DWs, payload, LCRC
  // --------------------------------------------------------------------------

  class Frame;
    int          seq;
    int          kind;
    logic [31:0] dw [$];
    logic [31:0] alt [$];             // first transmission of an INJ_ALT frame
    real         extra_ns;            // latency allowance beyond the bound
    int          inject;
    int          inject_at;
    logic [31:0] inject_mask;
    bit          sent_once;
    bit          pause_after;
    int          start_dw;            // first DW in its beat, -1 for the next free one
    int          id;
    // messages registered when the frame is first sent
    exp_t        msgs [$];
    int          msg_agent [$];
    int          msg_credit [$];       // pair index 3a+c, or -1 for none
    bit          timed;
    // coherence payload while it is drawn
    int          target;
    int          ended;               // 1 after padding, 2 after a truncation
    bit          drawing;             // messages still drawn as its beats go out
    bit          paid;                // credit spent at each draw
    int          told;                // messages of a paid frame registered so far
    int          msg_limit;           // most messages it may carry, 0 for no limit
    bit          beyond;              // first copy sent past the beat credits but for its end beat
    int          copies;              // transmissions so far

    function new();
      seq = 0;
      kind = KIND_COH;
      inject = INJ_NONE;
      inject_at = 0;
      inject_mask = 32'h1;
      sent_once = 0;
      pause_after = 0;
      start_dw = -1;
      id = 0;
      timed = 0;
      extra_ns = 0.0;
      target = 0;
      ended = 0;
      drawing = 0;
      paid = 0;
      told = 0;
      msg_limit = 0;
      beyond = 0;
      copies = 0;
    endfunction

    function int wire_len(bit first);
      if (first && inject == INJ_ALT) return alt.size();
      return dw.size();
    endfunction

    function int length();
      return dw.size();
    endfunction

    // header for the given kind, F0 from seq, random reserved bits
    function void start(int s, int k, Rng rng);
      logic [31:0] h0, h1;
      seq = s & 12'hFFF;
      kind = k;
      dw.delete();
      dw.push_back(32'(seq));
      h0 = rng.next();
      h1 = rng.next();
      case (k)
        KIND_COH: begin
          h0[31:24] = 8'h74;
          h1[15:0] = COH_VENDOR;
        end
        KIND_CFG: begin
          h0[31:24] = 8'h74;
          h1[15:0] = CFG_VENDOR;
        end
        default: begin
          if (rng.chance(500)) begin
            h0[31:24] = 8'h70 + 8'(rng.range(0, 3));
            h1[15:0] = COH_VENDOR;
          end else begin
            h0[31:24] = 8'h74;
            h1[15:0] = 16'h1E2D + 16'(rng.range(0, 100));
          end
        end
      endcase
      dw.push_back(h0);
      dw.push_back(h1);
      dw.push_back(rng.next());
      dw.push_back(rng.next());
    endfunction

    function int payload_dw();
      return dw.size() - 5;
    endfunction

    function void finish();
      logic [31:0] c;
      c = '0;
      foreach (dw[i]) c = crc_dw(c, dw[i]);
      dw.push_back(c);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard: per port and agent, messages in order
  // --------------------------------------------------------------------------

  // Each queue is an object, because pushes into an array of bare queues made
  // inside loops are lost or copied in Verilator 5.
  class MsgQueue;
    exp_t q [$];

    function void push(exp_t e);
      q.push_back(e);
    endfunction

    function int size();
      return q.size();
    endfunction

    function exp_t front();
      return q[0];
    endfunction

    function void pop();
      void'(q.pop_front());
    endfunction

    function int must();
      int n;
      n = 0;
      foreach (q[i]) if (q[i].state == MUST) n++;
      return n;
    endfunction

    function void loosen(bit all);
      foreach (q[i]) if (q[i].state == MUST || (all && q[i].state == NEVER)) q[i].state = 2'(MAY);
    endfunction

    function void clear();
      q.delete();
    endfunction

    function int find(logic [255:0] flit);
      foreach (q[i]) if (q[i].flit == flit) return i;
      return -1;
    endfunction

    function exp_t at(int i);
      return q[i];
    endfunction
  endclass

  class Scoreboard;
    MsgQueue q [PORTS][AGENTS];
    int      count [PORTS][AGENTS];
    int      errors;
    longint  delivered;
    longint  delivered_agent [AGENTS];
    real     last_take_ns;
    real     lat_worst;
    real     lat_last;
    real     lat_sum;
    int      lat_count;
    int      agent_view [AGENTS];     // state given to new messages: MUST, MAY or NEVER

    function new();
      errors = 0;
      delivered = 0;
      lat_worst = 0.0;
      lat_last = 0.0;
      lat_sum = 0.0;
      lat_count = 0;
      last_take_ns = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a < AGENTS; a++) begin
          q[p][a] = new();
          count[p][a] = 0;
        end
      end
      for (int a = 0; a < AGENTS; a++) begin
        delivered_agent[a] = 0;
        agent_view[a] = MUST;
      end
    endfunction

    function void fail(string s);
      errors++;
      if (errors <= 20) $display("BENCH FAIL at %0.3f ns: %s", $realtime, s);
    endfunction

    function void expect_msg(int p, int a, exp_t e);
      q[p][a].push(e);
    endfunction

    function int must_left();
      int n;
      n = 0;
      for (int p = 0; p < PORTS; p++) for (int a = 0; a < AGENTS; a++) n += q[p][a].must();
      return n;
    endfunction

    function int must_left_port(int p);
      int n;
      n = 0;
      for (int a = 0; a < AGENTS; a++) n += q[p][a].must();
      return n;
    endfunction

    function int must_left_agent(int a);
      int n;
      n = 0;
      for (int p = 0; p < PORTS; p++) n += q[p][a].must();
      return n;
    endfunction

    // every undelivered message of port p becomes optional (link reset)
    function void loosen_port(int p);
      for (int a = 0; a < AGENTS; a++) q[p][a].loosen(0);
    endfunction

    // undelivered messages to agent a may go either way (enable change)
    function void loosen_agent(int a);
      for (int p = 0; p < PORTS; p++) q[p][a].loosen(1);
    endfunction

    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a < AGENTS; a++) begin
          q[p][a].clear();
          count[p][a] = 0;
        end
      end
    endfunction

    // a flit taken by agent a; returns the matching entry's timed flag
    function bit take(int a, logic [255:0] flit, logic [23:0] tag, output logic [31:0] frame_id);
      int      p;
      bit      found;
      int      idx;
      exp_t    e;
      MsgQueue mq;
      found = 0;
      frame_id = '0;
      if ($isunknown(tag) || $isunknown(flit)) begin
        fail($sformatf("agent %0d: unknown bits in flit or tag %h", a, tag));
        return 0;
      end
      p = int'(tag[22:21]);
      mq = q[p][a];
      if (tag[23] !== 1'b0) fail($sformatf("agent %0d: tag bit 23 set (%h)", a, tag));
      if (tag[15:0] !== 16'(count[p][a]))
        fail($sformatf("agent %0d port %0d: tag count %0d, expected %0d", a, p, tag[15:0], count[p][a] & 16'hFFFF));
      // the flit must be the oldest message still owed, optional ones may be skipped
      idx = mq.find(flit);
      if (idx >= 0) begin
        int skipped;
        skipped = 0;
        for (int i = 0; i < idx; i++) if (mq.at(i).state == MUST) skipped++;
        if (skipped > 0)
          fail($sformatf("agent %0d port %0d: flit %h delivered ahead of %0d older messages (next owed %h)",
                         a, p, flit[63:0], skipped, mq.front().flit[63:0]));
        for (int i = 0; i < idx; i++) mq.pop();
        e = mq.front();
        mq.pop();
        if (e.state == NEVER) fail($sformatf("agent %0d port %0d: dropped message delivered (flit %h)", a, p, flit[63:0]));
        found = 1;
      end
      if (!found) begin
        fail($sformatf("agent %0d port %0d: flit %h tag %h was never sent or was delivered before (next owed %h)",
                       a, p, flit[63:0], tag, mq.size() > 0 ? mq.front().flit[63:0] : 64'h0));
      end else begin
        if (tag[18:16] !== e.len1) fail($sformatf("agent %0d port %0d: tag length %0d, expected %0d", a, p, tag[18:16], e.len1));
        if (tag[20:19] !== e.cls) fail($sformatf("agent %0d port %0d: tag class %0d, expected %0d", a, p, tag[20:19], e.cls));
        frame_id = e.frame;
      end
      count[p][a] = count[p][a] + 1;
      delivered++;
      delivered_agent[a]++;
      last_take_ns = $realtime;
      return found && e.timed;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Pipeline probes: receive buffer reads and queue writes in the RTL
  // --------------------------------------------------------------------------

  class ReadLog;
    logic [511:0] data [$];
    real          at [$];

    function void push(logic [511:0] d, real t);
      data.push_back(d);
      at.push_back(t);
      if (data.size() > 64) begin
        void'(data.pop_front());
        void'(at.pop_front());
      end
    endfunction
  endclass

  // A queue write is traced back to the read of the beat that holds the
  // message's last DW by the message's own DWs, which may start in the beat
  // read before it. The header DW carries the port and a serial number, so a
  // message matches only where it was read.
  class PipeProbe;
    ReadLog      readers [$];
    int          writer_units;
    int          gate_units;
    longint      gate_checks;
    int          errors;
    real         write_at [logic [31:0]];
    real         read_at [logic [31:0]];
    int          last_pos [logic [31:0]];

    function new();
      writer_units = 0;
      gate_units = 0;
      gate_checks = 0;
      errors = 0;
    endfunction

    function int add_reader();
      ReadLog r;
      r = new();
      readers.push_back(r);
      return readers.size() - 1;
    endfunction

    function int add_writer();
      writer_units++;
      return writer_units;
    endfunction

    // both ends are RTL
    function bit active();
      return readers.size() > 0 && writer_units > 0;
    endfunction

    function void fail(string s);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, s);
    endfunction

    function void read(int unit, logic [511:0] d, real t);
      readers[unit].push(d, t);
    endfunction

    function void write(logic [255:0] flit, real t);
      int          len;
      logic [31:0] last;
      if (!active() || $isunknown(flit[31:0])) return;
      len = int'(flit[2:0]) + 1;
      last = flit[32 * (len - 1) +: 32];
      foreach (readers[u]) begin
        ReadLog r;
        r = readers[u];
        for (int b = r.data.size() - 1; b >= 0; b--) begin
          for (int j = BEAT_DW - 1; j >= 0; j--) begin
            bit same;
            if (r.data[b][32 * j +: 32] !== last) continue;
            same = 1;
            for (int k = 1; k < len && same; k++) begin
              int at_dw;
              at_dw = j - k;
              if (at_dw >= 0) same = r.data[b][32 * at_dw +: 32] === flit[32 * (len - 1 - k) +: 32];
              else if (b > 0) same = r.data[b - 1][32 * (at_dw + BEAT_DW) +: 32] === flit[32 * (len - 1 - k) +: 32];
              else same = 0;
            end
            if (same) begin
              write_at[flit[31:0]] = t;
              read_at[flit[31:0]] = r.at[b];
              last_pos[flit[31:0]] = j;
              return;
            end
          end
        end
      end
    endfunction
  endclass

  PipeProbe pipe;

  function automatic PipeProbe pipe_probe();
    if (pipe == null) pipe = new();
    return pipe;
  endfunction

  // --------------------------------------------------------------------------
  // Link partner of one port (lnk_clk domain)
  // --------------------------------------------------------------------------

  class Link;
    int          port;
    Rng          rng;
    Scoreboard   sb;

    // traffic settings
    int          mode;           // 0 directed frames only, 1 random stream as well
    int          mix;
    int          pay_min;
    int          pay_max;
    int          err_corrupt;    // per mille of new frames
    int          err_skip;
    int          err_noend;
    int          err_stale;
    int          err_odd;        // odd messages: bad agent, reserved class, truncation, padding
    int          err_kinds;      // non-coherence and configuration TLPs
    int          gap_chance;     // idle DWs between frames
    int          agent_weight [AGENTS];
    int          agent_mask;
    int          idle_after_stale;
    bit          draw_by_credit; // pairs drawn in proportion to their credit
    int          frame_msgs;     // messages per frame drawn from 1 to this, 0 to fill the payload
    int          spacing_min;    // core cycles from one frame's start to the next
    int          spacing_max;
    real         spacing_cycle;  // core period in ns
    real         next_open_ns;

    // link state
    bit          up;
    int          up_cycles;
    int          next_seq;
    int          beats_sent;
    int          spent [PAIRS];
    int          held [PAIRS];        // credit used by the frame being built whole
    int          serial;
    Frame        unacked [$];
    int          tx_idx;
    Frame        directed [$];
    Frame        acked_hist [$];
    Frame        cur;
    int          cur_pos;
    int          cur_len;
    bit          cur_first;
    int          idle_left;
    bit          wait_pause;

    // delayed view of ack and credits
    logic [6:0]   d_beat [LOOP_CYC];
    logic [143:0] d_msg [LOOP_CYC];
    logic         d_ack [LOOP_CYC];
    logic         d_nak [LOOP_CYC];
    logic [11:0]  d_seq [LOOP_CYC];
    int           d_ptr;
    int           d_fill;
    logic [6:0]   seen_beat;
    logic [143:0] seen_msg;
    bit           seen_ok;

    // current outputs
    logic [6:0]   now_beat;
    logic [143:0] now_msg;
    logic [6:0]   prev_beat;
    logic [143:0] prev_msg;
    bit           prev_ok;

    // shadow of the receiver, expected responses
    int          sh_exp;
    bit          sh_nak;
    int          resp_q [$];
    int          file_q [$];          // replies the reference model expects
    bit          beat_in_reset;       // drive a frame while the port is in reset
    bit          overrun;             // send beyond the beat credits, replies unknown
    bit          exact_credit;        // with overrun, only frames marked beyond pass the undelayed credit
    longint      cycle;

    // throughput and latency bookkeeping
    bit          window_on;
    longint      window_dw;
    longint      window_frames;
    longint      frames_good_first;
    longint      frames_sent;
    longint      replays;
    longint      naks;
    longint      acks;
    real         eop_time [int];
    Frame        msg_home [logic [31:0]];   // frame of each message, by header DW
    int          frame_ids;
    int          first_access;       // 1: first beat in the first cycle that crd_beat allows
    real         first_sent_ns;
    int          reset_cycles;
    real         ack_time [int];
    real         nak_ns;

    // beat outputs
    logic         o_valid;
    logic         o_sop;
    logic         o_eop;
    logic [3:0]   o_start;
    logic [3:0]   o_end;
    logic [511:0] o_data;

    function new(int p, longint unsigned seed, Scoreboard s);
      port = p;
      rng = new(seed * 7 + longint'(p) * 1000003);
      sb = s;
      mode = 0;
      mix = MIX_ANY;
      pay_min = 16;
      pay_max = 128;
      err_corrupt = 0;
      err_skip = 0;
      err_noend = 0;
      err_stale = 0;
      err_odd = 0;
      err_kinds = 0;
      gap_chance = 0;
      foreach (agent_weight[a]) agent_weight[a] = 1;
      agent_mask = 6'h3F;
      draw_by_credit = 0;
      frame_msgs = 0;
      spacing_min = 0;
      spacing_max = 0;
      spacing_cycle = 0.0;
      next_open_ns = 0.0;
      idle_after_stale = 6;
      overrun = 0;
      exact_credit = 0;
      serial = 0;
      frame_ids = 0;
      first_access = 0;
      first_sent_ns = 0.0;
      nak_ns = 0.0;
      reset_cycles = 0;
      window_on = 0;
      window_dw = 0;
      window_frames = 0;
      frames_good_first = 0;
      frames_sent = 0;
      replays = 0;
      naks = 0;
      acks = 0;
      cycle = 0;
      reset_state();
    endfunction

    function void reset_state();
      up = 0;
      up_cycles = 0;
      next_seq = 0;
      beats_sent = 0;
      foreach (spent[i]) spent[i] = 0;
      unacked.delete();
      acked_hist.delete();
      tx_idx = 0;
      cur = null;
      cur_pos = 0;
      cur_len = 0;
      idle_left = 0;
      wait_pause = 0;
      d_ptr = 0;
      d_fill = 0;
      seen_ok = 0;
      seen_beat = '0;
      seen_msg = '0;
      prev_ok = 0;
      sh_exp = 0;
      sh_nak = 0;
      resp_q.delete();
      o_valid = 0;
      o_sop = 0;
      o_eop = 0;
      o_start = '0;
      o_end = '0;
      o_data = '0;
    endfunction

    function int avail(int pair);
      if (!seen_ok) return 0;
      return int'((seen_msg[8*pair +: 8] - 8'(spent[pair])) & 8'hFF);
    endfunction

    function int free_now(int pair);
      return int'((now_msg[8*pair +: 8] - 8'(spent[pair])) & 8'hFF);
    endfunction

    function void push_directed(Frame f);
      directed.push_back(f);
    endfunction

    // DW at which the next frame must start, from a directed frame that asks for one
    function int next_start();
      if (tx_idx < unacked.size() || wait_pause || directed.size() == 0) return 0;
      return directed[0].start_dw < 0 ? 0 : directed[0].start_dw;
    endfunction

    function bit idle();
      return (cur == null) && (unacked.size() == 0) && (directed.size() == 0) && (resp_q.size() == 0);
    endfunction

    // ------------------------------------------------------------------
    // Frame generation
    // ------------------------------------------------------------------

    function int pick_len();
      int r;
      case (mix)
        MIX_24B: return rng.range(4, 8);
        MIX_9B: begin
          r = rng.range(0, 7);
          if (r < 2) return 1;
          if (r < 5) return 2;
          if (r < 7) return 3;
          return 4;
        end
        MIX_ONE: return 1;
        MIX_EIGHT: return 8;
        MIX_18B: return rng.range(1, 8);
        default: return rng.range(1, 8);
      endcase
    endfunction

    function int pick_pair();
      int tot, r, a, c, start;
      tot = 0;
      foreach (agent_weight[i]) if (agent_mask[i]) tot += agent_weight[i];
      if (tot == 0) return -1;
      r = rng.range(0, tot - 1);
      a = 0;
      for (int i = 0; i < AGENTS; i++) begin
        if (agent_mask[i]) begin
          if (r < agent_weight[i]) begin
            a = i;
            break;
          end
          r -= agent_weight[i];
        end
      end
      c = rng.range(0, 2);
      if (avail(3 * a + c) > 0) return 3 * a + c;
      // the drawn pair has no credit: take the next one that has
      start = rng.range(0, PAIRS - 1);
      for (int k = 0; k < PAIRS; k++) begin
        int pr;
        pr = (start + k) % PAIRS;
        if (agent_mask[pr / 3] && agent_weight[pr / 3] > 0 && avail(pr) > 0) return pr;
      end
      return -1;
    endfunction

    // pair weighted by the credit it has left, -1 when none has any
    function int draw_pair();
      int left [PAIRS];
      int total, r;
      total = 0;
      for (int pr = 0; pr < PAIRS; pr++) begin
        left[pr] = 0;
        if (agent_mask[pr / 3] && avail(pr) > 0) left[pr] = avail(pr) * agent_weight[pr / 3];
        total += left[pr];
      end
      if (total == 0) return -1;
      r = rng.range(0, total - 1);
      for (int pr = 0; pr < PAIRS; pr++) begin
        if (r < left[pr]) return pr;
        r -= left[pr];
      end
      return -1;
    endfunction

    // append one message for pair pr
    function void add_msg(Frame f, int len, int cls, int agent, bit deliver, int credit_pair);
      exp_t e;
      logic [31:0] d;
      int base;
      base = f.dw.size();
      serial = serial + 1;
      d = msg_header(len, cls, agent, (port << 21) | (serial & 32'h1F_FFFF));
      f.dw.push_back(d);
      msg_home[d] = f;
      e.flit = '0;
      e.flit[31:0] = d;
      for (int i = 1; i < len; i++) begin
        d = rng.next();
        f.dw.push_back(d);
        e.flit[32*i +: 32] = d;
      end
      e.len1 = 3'(len - 1);
      e.cls = 2'(cls);
      e.state = 2'(MUST);
      e.frame = 32'(f.id);
      e.timed = 0;
      if (deliver) begin
        f.msgs.push_back(e);
        f.msg_agent.push_back(agent);
      end
      f.msg_credit.push_back(credit_pair);
    endfunction

    // An odd message (bad agent, reserved class, padding or truncation). Returns 1
    // after padding, which junk may follow, and 2 after a truncation, which ends the payload.
    function int add_odd(Frame f, int room);
      int r, len;
      r = rng.range(0, 3);
      len = rng.range(1, room < 8 ? room : 8);
      case (r)
        0: add_msg(f, len, rng.range(0, 2), rng.range(6, 7), 0, -1);
        1: add_msg(f, len, rng.range(4, 7), rng.range(0, 7), 0, -1);
        2: begin
          // padding ends the walk: fill the rest of the payload with junk
          add_msg(f, len, 3, rng.range(0, 7), 0, -1);
          return 1;
        end
        default: begin
          // truncated: the header claims more than the payload holds
          int claim;
          claim = rng.range(2, 8);
          if (room < claim && room >= 1) begin
            logic [31:0] d;
            d = msg_header(claim, rng.range(0, 2), rng.range(0, 5), rng.next());
            f.dw.push_back(d);
            for (int i = 1; i < room; i++) f.dw.push_back(rng.next());
            return 2;
          end
          add_msg(f, len, rng.range(0, 2), rng.range(6, 7), 0, -1);
        end
      endcase
      return 0;
    endfunction

    function Frame new_frame();
      Frame f;
      f = new();
      frame_ids++;
      f.id = (port << 28) | frame_ids;
      return f;
    endfunction

    // configuration or other TLP of at least min_dw DWs
    function Frame other_frame(Frame f, int min_dw);
      int len;
      f.start(next_seq, rng.chance(500) ? KIND_CFG : KIND_OTHER, rng);
      len = rng.range(0, 12);
      for (int i = 0; i < len; i++) begin
        logic [31:0] d;
        d = rng.next();
        // configuration: harmless addresses only (CRD_RECLAIM to its reset value, or unmapped)
        if (f.kind == KIND_CFG && (i % 2) == 0) d = rng.chance(300) ? 32'h0000_000C : {16'h0, 16'h0010 + 16'(4 * rng.range(0, 1000))};
        if (f.kind == KIND_CFG && (i % 2) == 1 && f.dw[f.dw.size() - 1] == 32'h0000_000C) d = 32'(CRD_RECLAIM_RESET);
        f.dw.push_back(d);
      end
      while (f.dw.size() + 1 < min_dw) f.dw.push_back(rng.next() & 32'hFFFF_0000 | 32'h0010);
      f.finish();
      return f;
    endfunction

    // coherence header and payload target
    function void start_coherence(Frame f, int min_dw);
      f.start(next_seq, KIND_COH, rng);
      foreach (held[i]) held[i] = 0;
      f.target = rng.range(pay_min, pay_max);
      if (frame_msgs > 0) begin
        f.msg_limit = rng.range(1, frame_msgs);
        f.target = 8 * f.msg_limit;
      end
      if (f.target < min_dw - 6) f.target = min_dw - 6;
      if (f.target > MAX_PAY) f.target = MAX_PAY;
      f.ended = 0;
      f.paid = draw_by_credit;
    endfunction

    // Adds the next message, or an odd one, and returns 0 once the payload is
    // complete. A message longer than the room left stretches the target when
    // it fits within MAX_PAY. A paid frame spends the credit at the draw.
    function bit draw_msg(Frame f);
      int room, len, pr;
      if (f.ended != 0 || f.payload_dw() >= f.target) return 0;
      if (f.msg_limit > 0 && f.msg_credit.size() >= f.msg_limit) return 0;
      room = f.target - f.payload_dw();
      if (err_odd > 0 && rng.chance(err_odd)) begin
        f.ended = add_odd(f, room);
        return 1;
      end
      len = pick_len();
      if (len > room) begin
        if ((MAX_PAY - f.payload_dw()) < len) return 0;
        f.target = f.payload_dw() + len;
      end
      if (f.paid) begin
        pr = draw_pair();
        if (pr < 0) return 0;
        spent[pr] = (spent[pr] + 1) & 255;
      end else begin
        pr = -1;
        for (int tries = 0; tries < 4 && pr < 0; tries++) begin
          pr = pick_pair();
          if (pr >= 0 && avail(pr) - held[pr] <= 0) pr = -1;
        end
        if (pr < 0) return 0;
        held[pr]++;
      end
      add_msg(f, len, pr % 3, pr / 3, 1, pr);
      return 1;
    endfunction

    // padding: DWs after a PAD message are junk that the walk never reads
    function void pad(Frame f);
      int extra;
      if (f.ended != 1) return;
      extra = rng.range(0, 6);
      for (int i = 0; i < extra && f.payload_dw() < MAX_PAY; i++) f.dw.push_back(rng.next());
    endfunction

    // builds a new coherence frame of at least min_dw DWs, or returns null
    function Frame make_frame(int min_dw);
      Frame f;
      f = new_frame();
      if (err_kinds > 0 && rng.chance(err_kinds)) return other_frame(f, min_dw);
      start_coherence(f, min_dw);
      while (draw_msg(f)) ;
      if (f.msgs.size() == 0 && f.ended == 0 && f.payload_dw() == 0) return null;
      pad(f);
      if (f.dw.size() + 1 < min_dw) return null;
      f.finish();
      return f;
    endfunction

    // Starts a coherence frame whose messages are drawn as its beats go out.
    // Enough is drawn now for min_dw DWs with the LCRC. When the credit runs
    // out before that, the frame is dropped and its credit given back.
    function Frame open_frame(int min_dw);
      Frame f;
      bit   more;
      f = new_frame();
      if (err_kinds > 0 && rng.chance(err_kinds)) return other_frame(f, min_dw);
      start_coherence(f, min_dw);
      more = 1;
      while (more && (f.payload_dw() <= 0 || f.length() + 1 < min_dw)) more = draw_msg(f);
      if (f.msgs.size() == 0 && f.ended == 0 && f.payload_dw() == 0) return null;
      if (more) begin
        f.drawing = 1;
        return f;
      end
      pad(f);
      if (f.dw.size() + 1 < min_dw) begin
        foreach (f.msg_credit[i]) if (f.msg_credit[i] >= 0) spent[f.msg_credit[i]] = (spent[f.msg_credit[i]] - 1) & 255;
        return null;
      end
      f.finish();
      return f;
    endfunction

    function void close_frame(Frame f);
      pad(f);
      f.finish();
      f.drawing = 0;
      // a bit error aimed beyond a frame that ended early hits its LCRC
      if (f.inject == INJ_CORRUPT && f.inject_at >= f.length()) f.inject_at = f.length() - 1;
    endfunction

    // draws the open frame on to n DWs or to its end
    function void draw_until(Frame f, int n);
      if (!f.drawing) return;
      while (f.drawing && f.length() < n) begin
        if (!draw_msg(f)) close_frame(f);
      end
      register(f);
    endfunction

    // Spends the credits and registers the expected deliveries of a new frame.
    // A paid frame has spent its credit already and registers the messages
    // drawn since the last call.
    function void register(Frame f);
      if (!f.paid) foreach (f.msg_credit[i]) if (f.msg_credit[i] >= 0) spent[f.msg_credit[i]] = (spent[f.msg_credit[i]] + 1) & 255;
      for (int i = f.told; i < f.msgs.size(); i++) begin
        exp_t e;
        e = f.msgs[i];
        if (e.state == MUST) e.state = 2'(sb.agent_view[f.msg_agent[i]]);
        sb.expect_msg(port, f.msg_agent[i], e);
      end
      if (f.paid) f.told = f.msgs.size();
    endfunction

    // the next frame to put on the wire, or null
    function Frame next_frame(int min_dw);
      Frame f;
      if (tx_idx < unacked.size()) begin
        f = unacked[tx_idx];
        if (f.length() < min_dw) return null;
        tx_idx++;
        return f;
      end
      if (wait_pause) return null;
      if (directed.size() > 0) begin
        f = directed[0];
        if (f.inject != INJ_STALE && f.seq != next_seq) begin
          // directed frames take the running sequence number
          f.dw[0] = 32'(next_seq);
          f.seq = next_seq;
          void'(f.dw.pop_back());
          f.finish();
        end
        if (f.wire_len(!f.sent_once) < min_dw && f.inject != INJ_NOEND) return null;
        void'(directed.pop_front());
        if (f.inject == INJ_STALE) return f;
        register(f);
        next_seq = (next_seq + 1) & 12'hFFF;
        unacked.push_back(f);
        tx_idx = unacked.size();
        return f;
      end
      if (mode != 1) return null;
      if (err_stale > 0 && acked_hist.size() > 0 && rng.chance(err_stale)) begin
        Frame old;
        old = acked_hist[rng.range(0, acked_hist.size() - 1)];
        if (old.length() >= min_dw) begin
          f = new();
          f.seq = old.seq;
          f.kind = old.kind;
          f.dw = old.dw;
          f.inject = INJ_STALE;
          f.id = old.id;
          return f;
        end
      end
      if (frame_msgs > 0 && $realtime < next_open_ns) return null;
      f = draw_by_credit ? open_frame(min_dw) : make_frame(min_dw);
      if (f == null) return null;
      if (frame_msgs > 0) next_open_ns = $realtime + spacing_cycle * real'(rng.range(spacing_min, spacing_max));
      if (err_corrupt > 0 && rng.chance(err_corrupt)) begin
        f.inject = INJ_CORRUPT;
        f.inject_at = rng.range(0, f.drawing ? f.target + 5 : f.length() - 1);
        f.inject_mask = 32'h1 << rng.range(0, 31);
      end else if (err_skip > 0 && rng.chance(err_skip)) begin
        f.inject = INJ_SKIP;
      end else if (err_noend > 0 && rng.chance(err_noend)) begin
        f.inject = INJ_NOEND;
      end
      register(f);
      // a frame lost on the wire is drawn whole now, for its replay
      if (f.inject == INJ_SKIP) draw_until(f, MAX_DW + 1);
      next_seq = (next_seq + 1) & 12'hFFF;
      unacked.push_back(f);
      tx_idx = unacked.size();
      return f;
    endfunction

    // ------------------------------------------------------------------
    // Shadow receiver: the response each resolved frame must produce
    // ------------------------------------------------------------------

    function void shadow(Frame f, bit bad);
      int d;
      // which beats find the buffer full is not known here
      if (overrun) return;
      d = (sh_exp - f.seq) & 12'hFFF;
      if (bad) begin
        if (!sh_nak) resp_q.push_back(32'h1000 | ((sh_exp - 1) & 12'hFFF));
        sh_nak = 1;
      end else if (d == 0) begin
        resp_q.push_back(f.seq);
        sh_exp = (sh_exp + 1) & 12'hFFF;
        sh_nak = 0;
      end else if (d >= 1 && d <= 2048) begin
        resp_q.push_back((sh_exp - 1) & 12'hFFF);
      end else begin
        if (!sh_nak) resp_q.push_back(32'h1000 | ((sh_exp - 1) & 12'hFFF));
        sh_nak = 1;
      end
    endfunction

    // ------------------------------------------------------------------
    // One lnk_clk cycle: observe outputs, then build the next beat
    // ------------------------------------------------------------------

    function void observe(logic ack_v, logic ack_n, logic [11:0] ack_s, logic [6:0] cb, logic [143:0] cm, bit in_reset);
      int slot;
      now_beat = cb;
      now_msg = cm;
      if (in_reset) begin
        // outputs are held at zero from the first edge of the reset on
        reset_cycles++;
        if (reset_cycles > 2 && (ack_v !== 1'b0 || cb !== '0 || cm !== '0))
          sb.fail($sformatf("port %0d: ack_valid %b, crd_beat %h or crd_msg not zero during reset", port, ack_v, cb));
        return;
      end
      reset_cycles = 0;
      if (!up) return;
      up_cycles++;
      // undelayed checks
      if (up_cycles > 24) begin
        if ($isunknown({ack_v, cb, cm})) sb.fail($sformatf("port %0d: unknown ack or credit output", port));
        if (ack_v === 1'b1 && $isunknown({ack_n, ack_s})) sb.fail($sformatf("port %0d: unknown ack fields", port));
        if (!overrun && ((cb - 7'(beats_sent)) & 7'h7F) > 64)
          sb.fail($sformatf("port %0d: beat credit %0d exceeds 64 beats beyond %0d sent", port, cb, beats_sent & 127));
        if (prev_ok) begin
          if (((cb - prev_beat) & 7'h7F) > 64) sb.fail($sformatf("port %0d: crd_beat went back from %0d to %0d", port, prev_beat, cb));
          for (int i = 0; i < PAIRS; i++) begin
            logic [7:0] dlt;
            dlt = cm[8*i +: 8] - prev_msg[8*i +: 8];
            if (dlt > 8'd3) sb.fail($sformatf("port %0d: crd_msg[%0d] stepped by %0d (from %0d to %0d)", port, i, dlt, prev_msg[8*i +: 8], cm[8*i +: 8]));
          end
        end
        prev_beat = cb;
        prev_msg = cm;
        prev_ok = 1;
      end
      if (ack_v === 1'b1) begin
        int got;
        got = (ack_n ? 32'h1000 : 0) | int'(ack_s);
        if (!ack_n) ack_time[int'(ack_s)] = $realtime;
        else nak_ns = $realtime;
        if (resp_q.size() == 0) begin
          if (!overrun) sb.fail($sformatf("port %0d: unexpected %s %0d", port, ack_n ? "nak" : "ack", ack_s));
        end else begin
          int want;
          want = resp_q.pop_front();
          if (want != got)
            sb.fail($sformatf("port %0d: got %s %0d, expected %s %0d", port, ack_n ? "nak" : "ack", ack_s,
                              (want & 32'h1000) ? "nak" : "ack", want & 12'hFFF));
        end
        if (file_q.size() > 0) begin
          int want;
          want = file_q.pop_front();
          if (want != got)
            sb.fail($sformatf("port %0d: got %s %0d, the reference model expects %s %0d", port, ack_n ? "nak" : "ack", ack_s,
                              (want & 32'h1000) ? "nak" : "ack", want & 12'hFFF));
        end
        if (ack_n) naks++;
        else acks++;
      end
      // delay line
      slot = d_ptr;
      d_beat[slot] = cb;
      d_msg[slot] = cm;
      d_ack[slot] = ack_v === 1'b1;
      d_nak[slot] = ack_n;
      d_seq[slot] = ack_s;
      d_ptr = (d_ptr + 1) % LOOP_CYC;
      if (d_fill < LOOP_CYC) d_fill++;
      if (d_fill == LOOP_CYC) begin
        // d_ptr now indexes the oldest sample, LOOP_CYC cycles back
        slot = d_ptr;
        seen_beat = d_beat[slot];
        seen_msg = d_msg[slot];
        seen_ok = !$isunknown({seen_beat, seen_msg});
        if (d_ack[slot]) react(d_nak[slot], int'(d_seq[slot]));
      end
    endfunction

    function void react(bit nak, int s);
      int removed;
      removed = 0;
      while (unacked.size() > 0 && ((s - unacked[0].seq) & 12'hFFF) < 2048 && unacked[0].sent_once) begin
        acked_hist.push_back(unacked[0]);
        if (acked_hist.size() > 8) void'(acked_hist.pop_front());
        void'(unacked.pop_front());
        removed++;
      end
      tx_idx = (tx_idx > removed) ? tx_idx - removed : 0;
      if (nak) tx_idx = 0;
    endfunction

    // a difference above 64 is a sample from before the partner's own latest beats
    function bit credit_ok();
      int c;
      if (exact_credit) begin
        if ($isunknown(now_beat)) return 0;
        c = int'((now_beat - 7'(beats_sent)) & 7'h7F);
      end else begin
        if (!seen_ok) return 0;
        c = int'((seen_beat - 7'(beats_sent)) & 7'h7F);
      end
      return c != 0 && c <= 64;
    endfunction

    // The end beat of a frame marked beyond waits for a credit, so it finds
    // room in the buffer whatever its earlier beats found.
    function bit blind_beat();
      if (!overrun) return 0;
      if (!exact_credit) return 1;
      return cur != null && cur.beyond && cur_first && cur_len - cur_pos > BEAT_DW;
    endfunction

    function void copy_dw(int slot, logic [31:0] d);
      o_data[32*slot +: 32] = d;
    endfunction

    // word i of the frame on the wire, with the first-transmission fault applied
    function logic [31:0] wire_dw(Frame f, int i, bit first);
      if (first && f.inject == INJ_ALT) return f.alt[i];
      if (i >= f.length()) return rng.next();
      if (first && f.inject == INJ_CORRUPT && i == f.inject_at) return f.dw[i] ^ f.inject_mask;
      return f.dw[i];
    endfunction

    function void end_frame(Frame f, bit first);
      bit bad;
      bad = first && (f.inject == INJ_CORRUPT || f.inject == INJ_NOEND || f.inject == INJ_ALT);
      if (f.inject == INJ_STALE) begin
        shadow(f, 0);
        idle_left = idle_after_stale;
      end else begin
        if (first && !bad && f.seq == sh_exp && !sh_nak) begin
          frames_good_first++;
        end
        if (window_on && first && f.inject == INJ_NONE) window_frames++;
        if (!first) replays++;
        shadow(f, bad);
        f.sent_once = 1;
      end
      frames_sent++;
      f.copies++;
      if (f.timed) eop_time[f.id] = $realtime + f.extra_ns;
      if (f.pause_after) wait_pause = 1;
    endfunction

    // Draws the frame on the wire on to n DWs. An open frame counts one DW
    // beyond those drawn, so that no beat takes its end too early.
    function void draw_cur(int n);
      if (!cur.drawing) return;
      draw_until(cur, n);
      if (cur_first && cur.inject == INJ_NOEND) return;
      cur_len = cur.drawing ? cur.length() + 1 : cur.wire_len(cur_first);
    endfunction

    // a new frame starts at DW pos of the beat
    function void begin_frame(Frame f, int pos, bit after_end);
      bit first;
      first = !f.sent_once && f.inject != INJ_STALE;
      if (f.inject == INJ_STALE) first = 0;
      cur = f;
      cur_first = !f.sent_once;
      cur_pos = 0;
      cur_len = f.drawing ? f.length() + 1 : f.wire_len(cur_first);
      // a frame without its end runs well past 134 DWs and stops at a beat boundary
      if (cur_first && f.inject == INJ_NOEND) cur_len = 150 + ((BEAT_DW - ((pos + 150) % BEAT_DW)) % BEAT_DW);
      o_sop = 1;
      o_start = 4'(pos);
    endfunction

    function void step();
      int pos;
      bit ended_here;
      cycle++;
      o_valid = 0;
      o_sop = 0;
      o_eop = 0;
      o_start = '0;
      o_end = '0;
      o_data = '0;
      if (!up) return;

      if (wait_pause && resp_q.size() == 0 && tx_idx >= unacked.size() && cur == null) begin
        if (unacked.size() == 0) wait_pause = 0;
      end

      if (idle_left > 0) begin
        idle_left--;
        return;
      end
      if (first_access == 1 && cur == null) begin
        // first beat in the first cycle in which the undelayed crd_beat is not 0
        if (now_beat === '0 || $isunknown(now_beat)) return;
        first_access = 0;
        first_sent_ns = $realtime;
        seen_beat = now_beat;
        seen_ok = 1;
      end else if (!credit_ok() && !blind_beat()) begin
        return;
      end

      pos = 0;
      ended_here = 0;
      if (cur != null) begin
        int take;
        draw_cur(cur_pos + BEAT_DW);
        take = cur_len - cur_pos;
        if (take > BEAT_DW) take = BEAT_DW;
        for (int i = 0; i < take; i++) copy_dw(i, wire_dw(cur, cur_pos + i, cur_first));
        if (window_on && cur_first && cur.inject == INJ_NONE) window_dw += take;
        cur_pos += take;
        if (cur_pos == cur_len) begin
          if (cur_first && cur.inject == INJ_NOEND) begin
            end_frame(cur, 1);
            cur = null;
            pos = BEAT_DW;
          end else begin
            o_eop = 1;
            o_end = 4'(take - 1);
            end_frame(cur, cur_first);
            cur = null;
            pos = take;
            ended_here = 1;
          end
        end else begin
          pos = BEAT_DW;
        end
        o_valid = 1;
      end

      if (pos < BEAT_DW && cur == null && idle_left == 0) begin
        Frame f;
        int min_dw;
        // a frame starting after an end in this beat must not end in it too
        min_dw = ended_here ? (BEAT_DW - pos + 1) : 0;
        if (gap_chance > 0 && rng.chance(gap_chance)) begin
          int skip;
          skip = rng.range(1, 6);
          pos += skip;
          if (pos >= BEAT_DW) pos = BEAT_DW;
          min_dw = ended_here ? (BEAT_DW - pos + 1) : 0;
        end
        if (next_start() > pos) begin
          pos = next_start();
          min_dw = ended_here ? (BEAT_DW - pos + 1) : 0;
        end
        if (pos < BEAT_DW) begin
          f = next_frame(min_dw);
          while (f != null && f.inject == INJ_SKIP && !f.sent_once) begin
            // the first transmission of this frame is lost on the wire
            f.sent_once = 1;
            f = next_frame(min_dw);
          end
        end else begin
          f = null;
        end
        if (f != null) begin
          int take, len;
          begin_frame(f, pos, ended_here);
          draw_cur(BEAT_DW - pos);
          len = cur_len;
          if (!ended_here && pos + len <= BEAT_DW) begin
            // whole frame in this beat
            for (int i = 0; i < len; i++) copy_dw(pos + i, wire_dw(f, i, cur_first));
            if (window_on && cur_first && f.inject == INJ_NONE) window_dw += len;
            o_eop = 1;
            o_end = 4'(pos + len - 1);
            end_frame(f, cur_first);
            cur = null;
          end else begin
            take = BEAT_DW - pos;
            for (int i = 0; i < take; i++) copy_dw(pos + i, wire_dw(f, i, cur_first));
            if (window_on && cur_first && f.inject == INJ_NONE) window_dw += take;
            cur_pos = take;
          end
          o_valid = 1;
        end
      end

      if (o_valid) beats_sent = (beats_sent + 1) & 127;
    endfunction
  endclass

endpackage
