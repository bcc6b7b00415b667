// ==========================================================================
// tdx_reset_tb.sv: four-state check of the block outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module tdx_reset_tb;

  import tdx_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 9;
  localparam int LINK_RESET_CYCLES = 4;

  localparam real CORE_PERIOD = 0.709;
  localparam real LINK_PERIOD = 1.28;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic lnk_clk [PORTS];

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #5.0 scan_clk = !scan_clk;

  for (genvar p = 0; p < PORTS; p++) begin : g_lnk_clock
    initial begin
      lnk_clk[p] = 1'b0;
      #(0.131 + 0.287 * p);
      forever #(LINK_PERIOD / 2.0) lnk_clk[p] = !lnk_clk[p];
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         core_rst_n;
  logic         lnk_rst_n [PORTS];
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
    .scan_in     ('x),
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
  // Output checks
  // --------------------------------------------------------------------------

  bit  checking = 0;
  int  unknowns = 0;
  int  agent_flits = 0;
  real last_seen [string];

  function automatic void report(string name, real at);
    string output_name;
    output_name = name.substr(0, name.len() - 1);
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == " ") begin
        output_name = name.substr(0, i - 1);
        break;
      end
    end
    last_seen[output_name] = at;
    unknowns++;
    if (unknowns <= 20) $display("RESET FAIL at %0.3f ns: %s", at, name);
  endfunction

  // Every output except the flit is control. A flit may be unknown while its
  // valid is low.
  always @(negedge core_clk) begin
    if (checking) begin
      for (int a = 0; a < AGENTS; a++) begin
        if ($isunknown(agt_valid[a])) report($sformatf("agt%0d_valid = %b", a, agt_valid[a]), $realtime);
        if ($isunknown(agt_tag[a])) report($sformatf("agt%0d_tag = %h", a, agt_tag[a]), $realtime);
        if (agt_valid[a] === 1'b1 && $isunknown(agt_flit[a])) report($sformatf("agt%0d_flit = %h with valid", a, agt_flit[a]), $realtime);
        if (agt_valid[a] === 1'b1 && agt_ready[a] === 1'b1) agent_flits++;
      end
      if ($isunknown(scan_out)) report($sformatf("scan_out = %h", scan_out), $realtime);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_link_check
    always @(negedge lnk_clk[p]) begin
      if (checking) begin
        if ($isunknown(ack_valid[p])) report($sformatf("ack%0d_valid = %b", p, ack_valid[p]), $realtime);
        if ($isunknown(ack_nak[p])) report($sformatf("ack%0d_nak = %b", p, ack_nak[p]), $realtime);
        if ($isunknown(ack_seq[p])) report($sformatf("ack%0d_seq = %h", p, ack_seq[p]), $realtime);
        if ($isunknown(crd_beat[p])) report($sformatf("crd%0d_beat = %h", p, crd_beat[p]), $realtime);
        if ($isunknown(crd_msg[p])) report($sformatf("crd%0d_msg = %h", p, crd_msg[p]), $realtime);
      end
    end
  end

  // --------------------------------------------------------------------------
  // One frame per port after reset
  // --------------------------------------------------------------------------

  // a coherence frame with sequence 0 and one message to each agent
  function automatic Frame first_frame(int p);
    Rng   rng;
    Frame f;
    rng = new(p + 1);
    f = new();
    f.start(0, KIND_COH, rng);
    for (int a = 0; a < AGENTS; a++) begin
      f.dw.push_back(msg_header(2, a % CLASSES, a, p));
      f.dw.push_back(rng.next());
    end
    f.finish();
    return f;
  endfunction

  task automatic send_frame(int p, Frame f);
    int pos;
    pos = 0;
    while (pos < f.length()) begin
      @(negedge lnk_clk[p]);
      rx_valid[p] = 1'b1;
      rx_sop[p] = pos == 0;
      rx_start[p] = '0;
      rx_data[p] = '0;
      for (int i = 0; i < BEAT_DW && pos + i < f.length(); i++) rx_data[p][32 * i +: 32] = f.dw[pos + i];
      rx_eop[p] = pos + BEAT_DW >= f.length();
      rx_end[p] = 4'(f.length() - pos - 1);
      pos += BEAT_DW;
    end
    @(negedge lnk_clk[p]);
    rx_valid[p] = 1'b0;
    rx_sop[p] = 1'b0;
    rx_eop[p] = 1'b0;
    rx_data[p] = 'x;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Inputs without a meaning while rx_valid is low are left unknown, and
  // every register starts unknown. The resets are held for their minimum
  // lengths from the start.
  initial begin
    crc_init();
    core_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      lnk_rst_n[p] = 1'b0;
      rx_valid[p] = 1'b0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_start[p] = 'x;
      rx_end[p] = 'x;
      rx_data[p] = 'x;
    end
    for (int a = 0; a < AGENTS; a++) agt_ready[a] = 1'b1;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      for (int p = 0; p < PORTS; p++) begin
        automatic int q = p;
        fork
          begin
            repeat (LINK_RESET_CYCLES) @(negedge lnk_clk[q]);
            lnk_rst_n[q] = 1'b1;
          end
        join_none
      end
    join
    wait (lnk_rst_n[0] && lnk_rst_n[1] && lnk_rst_n[2] && lnk_rst_n[3]);

    // from the end of every reset on, through an idle time and one frame per port
    checking = 1;
    repeat (400) @(negedge core_clk);
    fork
      send_frame(0, first_frame(0));
      send_frame(1, first_frame(1));
      send_frame(2, first_frame(2));
      send_frame(3, first_frame(3));
    join
    repeat (200) @(negedge core_clk);

    if (agent_flits != PORTS * AGENTS)
      $display("RESET FAIL: %0d flits taken of %0d", agent_flits, PORTS * AGENTS);
    if (unknowns == 0 && agent_flits == PORTS * AGENTS) begin
      $display("RESET PASS: no unknown control output in %0.1f ns after reset", $realtime);
    end else begin
      foreach (last_seen[name]) $display("RESET FAIL: %s unknown until %0.3f ns", name, last_seen[name]);
      $display("RESET FAIL: %0d unknown samples", unknowns);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
