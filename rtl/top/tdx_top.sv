// ==========================================================================
// tdx_top.sv: Silverside-TDX top level
// ==========================================================================

module tdx_top import tdx_pkg::*; (
  input  logic                 core_clk,
  input  logic                 lnk_clk0,
  input  logic                 lnk_clk1,
  input  logic                 lnk_clk2,
  input  logic                 lnk_clk3,
  input  logic                 scan_clk,
  input  logic                 core_rst_n,
  input  logic                 lnk_rst_n0,
  input  logic                 lnk_rst_n1,
  input  logic                 lnk_rst_n2,
  input  logic                 lnk_rst_n3,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [SCAN-1:0]      scan_in,
  output logic [SCAN-1:0]      scan_out,

  // port 0
  input  logic                 rx0_valid,
  input  logic                 rx0_sop,
  input  logic                 rx0_eop,
  input  logic [3:0]           rx0_start,
  input  logic [3:0]           rx0_end,
  input  logic [511:0]         rx0_data,
  output logic                 ack0_valid,
  output logic                 ack0_nak,
  output logic [11:0]          ack0_seq,
  output logic [6:0]           crd0_beat,
  output logic [CRD_WIDTH-1:0] crd0_msg,

  // port 1
  input  logic                 rx1_valid,
  input  logic                 rx1_sop,
  input  logic                 rx1_eop,
  input  logic [3:0]           rx1_start,
  input  logic [3:0]           rx1_end,
  input  logic [511:0]         rx1_data,
  output logic                 ack1_valid,
  output logic                 ack1_nak,
  output logic [11:0]          ack1_seq,
  output logic [6:0]           crd1_beat,
  output logic [CRD_WIDTH-1:0] crd1_msg,

  // port 2
  input  logic                 rx2_valid,
  input  logic                 rx2_sop,
  input  logic                 rx2_eop,
  input  logic [3:0]           rx2_start,
  input  logic [3:0]           rx2_end,
  input  logic [511:0]         rx2_data,
  output logic                 ack2_valid,
  output logic                 ack2_nak,
  output logic [11:0]          ack2_seq,
  output logic [6:0]           crd2_beat,
  output logic [CRD_WIDTH-1:0] crd2_msg,

  // port 3
  input  logic                 rx3_valid,
  input  logic                 rx3_sop,
  input  logic                 rx3_eop,
  input  logic [3:0]           rx3_start,
  input  logic [3:0]           rx3_end,
  input  logic [511:0]         rx3_data,
  output logic                 ack3_valid,
  output logic                 ack3_nak,
  output logic [11:0]          ack3_seq,
  output logic [6:0]           crd3_beat,
  output logic [CRD_WIDTH-1:0] crd3_msg,

  // agent 0
  output logic                 agt0_valid,
  input  logic                 agt0_ready,
  output logic [255:0]         agt0_flit,
  output logic [23:0]          agt0_tag,

  // agent 1
  output logic                 agt1_valid,
  input  logic                 agt1_ready,
  output logic [255:0]         agt1_flit,
  output logic [23:0]          agt1_tag,

  // agent 2
  output logic                 agt2_valid,
  input  logic                 agt2_ready,
  output logic [255:0]         agt2_flit,
  output logic [23:0]          agt2_tag,

  // agent 3
  output logic                 agt3_valid,
  input  logic                 agt3_ready,
  output logic [255:0]         agt3_flit,
  output logic [23:0]          agt3_tag,

  // agent 4
  output logic                 agt4_valid,
  input  logic                 agt4_ready,
  output logic [255:0]         agt4_flit,
  output logic [23:0]          agt4_tag,

  // agent 5
  output logic                 agt5_valid,
  input  logic                 agt5_ready,
  output logic [255:0]         agt5_flit,
  output logic [23:0]          agt5_tag
);

  // --------------------------------------------------------------------------
  // Clock trunk, core reset and gates
  // --------------------------------------------------------------------------

  logic              clk;
  logic              rst_n;
  logic [PORTS-1:0]  part_clk;
  logic [PORTS-1:0]  lnk_clk_pin;
  logic [PORTS-1:0]  part_lnk_clk;
  logic [AGENTS-1:0] queue_clk;
  logic [PORTS-1:0]  part_enable;
  logic [AGENTS-1:0] queue_enable;

  tdx_clk_mux u_clk_mux (
    .clk0 (core_clk),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (clk)
  );

  tdx_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // --------------------------------------------------------------------------
  // Core reset copies
  // --------------------------------------------------------------------------

  // The synchronized reset reaches every region through one register copy,
  // which the layout places in that region: one at each partition's edge
  // (the partition's core_rst_n and the top's logic there), one for each
  // port's logic at the end of the top region on its side, one at each
  // queue and one at the centre. Every region thus leaves reset in the same
  // cycle, one cycle after the synchronizer.
  logic [PORTS-1:0]  part_rst_q;
  logic [PORTS-1:0]  inner_rst_q;
  logic [AGENTS-1:0] queue_rst_q;
  logic              centre_rst_q;
  logic [PORTS-1:0]  part_rst_n;
  logic [PORTS-1:0]  inner_rst_n;
  logic [AGENTS-1:0] queue_rst_n;
  logic              centre_rst_n;

  always_ff @(posedge clk) begin
    part_rst_q   <= {PORTS{rst_n}};
    inner_rst_q  <= {PORTS{rst_n}};
    queue_rst_q  <= {AGENTS{rst_n}};
    centre_rst_q <= rst_n;
  end

  // Scan mode holds the copies released too, as it does the synchronizer
  assign part_rst_n   = part_rst_q | {PORTS{scan_mode}};
  assign inner_rst_n  = inner_rst_q | {PORTS{scan_mode}};
  assign queue_rst_n  = queue_rst_q | {AGENTS{scan_mode}};
  assign centre_rst_n = centre_rst_q | scan_mode;

  // A partition's gate also clocks the partition's link side in scan mode,
  // through a clock mux in front of its lnk_clk pin. The gate passes
  // scan_clk then, so both sides of a partition shift on one tree, and one
  // timing view of the partition serves both modes.
  assign lnk_clk_pin = {lnk_clk3, lnk_clk2, lnk_clk1, lnk_clk0};

  for (genvar p = 0; p < PORTS; p++) begin : g_part_gate
    tdx_clk_gate u_gate (
      .clk     (clk),
      .en      (part_enable[p]),
      .test_en (scan_mode),
      .gclk    (part_clk[p])
    );

    tdx_clk_mux u_link_mux (
      .clk0 (lnk_clk_pin[p]),
      .clk1 (part_clk[p]),
      .sel  (scan_mode),
      .clk  (part_lnk_clk[p])
    );
  end

  for (genvar a = 0; a < AGENTS; a++) begin : g_queue_gate
    tdx_clk_gate u_gate (
      .clk     (clk),
      .en      (queue_enable[a]),
      .test_en (scan_mode),
      .gclk    (queue_clk[a])
    );
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains of the top's own flops are stitched after synthesis.
  assign scan_out[TSCAN-1:0] = '0;

  // --------------------------------------------------------------------------
  // Port control
  // --------------------------------------------------------------------------

  logic [PORTS-1:0] lnk_rst_pin_n;
  logic [PORTS-1:0] flush_request_next;
  logic [PORTS-1:0] flush_turn_next;
  logic [PORTS-1:0] port_stop;
  logic [PORTS-1:0] flush_next;
  logic [PORTS-1:0] port_flush;
  logic [PORTS-1:0] part_flush;
  logic [PORTS-1:0] flush_start;
  logic [PORTS-1:0] part_lnk_rst_n;

  assign lnk_rst_pin_n[0] = lnk_rst_n0;
  assign lnk_rst_pin_n[1] = lnk_rst_n1;
  assign lnk_rst_pin_n[2] = lnk_rst_n2;
  assign lnk_rst_pin_n[3] = lnk_rst_n3;

  // One credit flush per cycle, lowest port first, decided a cycle ahead
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      flush_turn_next[p] = flush_request_next[p];
      for (int k = 0; k < p; k++) begin
        flush_turn_next[p] = flush_turn_next[p] & !flush_request_next[k];
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_ctl
    tdx_port_ctl u_port_ctl (
      .clk                (clk),
      .rst_n              (centre_rst_n),
      .inner_rst_n        (inner_rst_n[p]),
      .lnk_rst_n          (lnk_rst_pin_n[p]),
      .scan_mode          (scan_mode),
      .flush_request_next (flush_request_next[p]),
      .flush_turn_next    (flush_turn_next[p]),
      .stop               (port_stop[p]),
      .flush_next         (flush_next[p]),
      .flush_q            (port_flush[p]),
      .flush_start_q      (flush_start[p]),
      .part_flush         (part_flush[p]),
      .part_lnk_rst_n     (part_lnk_rst_n[p])
    );
  end

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][CRD_WIDTH-1:0]   crd_gray;
  logic [5:0]                        agt_enable;
  logic [PORTS-1:0][LANES-1:0]       ann_valid;
  logic [PORTS-1:0][LANES-1:0][2:0]  ann_agent;
  logic [PORTS-1:0][LANES-1:0][1:0]  ann_class;
  logic [PORTS-1:0][LANES-1:0]       ann_drop;
  logic [PORTS-1:0][LANES-1:0]       gnt_valid;
  logic [PORTS-1:0][LANES-1:0][2:0]  gnt_agent;
  logic [PORTS-1:0][LANES-1:0][255:0] lane_flit;
  logic [PORTS-1:0]                  cfg_valid;
  logic [PORTS-1:0][15:0]            cfg_addr;
  logic [PORTS-1:0][31:0]            cfg_data;
  logic [PORTS-1:0]                  part_idle;
  logic [PORTS-1:0]                  part_wake;
  logic [PORTS-1:0]                  part_fresh;
  logic [PORTS-1:0]                  edge_fresh;

  // --------------------------------------------------------------------------
  // Agent enable mask at the partition edges
  // --------------------------------------------------------------------------

  // The mask is carried to each partition by a register on the top region's
  // side of the far partitions' crossing and one at the partition's edge, so
  // it applies two cycles later than in the top, at every port alike.
  logic [PORTS-1:0][5:0] part_agt_enable;

  for (genvar p = 0; p < PORTS; p++) begin : g_edge
    logic [5:0] inner_enable_q;
    logic [5:0] agt_enable_q;

    always_ff @(posedge clk) begin
      if (!inner_rst_n[p]) begin
        inner_enable_q <= AGT_ENABLE_RESET;
      end else begin
        inner_enable_q <= agt_enable;
      end
    end

    // The edge copy follows the reset inner copy, so it needs no reset
    always_ff @(posedge clk) begin
      agt_enable_q <= inner_enable_q;
    end

    assign part_agt_enable[p] = agt_enable_q;
  end

  tdx_port u_port0 (
    .core_clk   (part_clk[0]),
    .lnk_clk    (part_lnk_clk[0]),
    .core_rst_n (part_rst_n[0]),
    .lnk_rst_n  (part_lnk_rst_n[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TSCAN+PSCAN*0 +: PSCAN]),
    .scan_out   (scan_out[TSCAN+PSCAN*0 +: PSCAN]),
    .rx_valid   (rx0_valid),
    .rx_sop     (rx0_sop),
    .rx_eop     (rx0_eop),
    .rx_start   (rx0_start),
    .rx_end     (rx0_end),
    .rx_data    (rx0_data),
    .ack_valid  (ack0_valid),
    .ack_nak    (ack0_nak),
    .ack_seq    (ack0_seq),
    .crd_beat   (crd0_beat),
    .crd_msg    (crd0_msg),
    .crd_gray   (crd_gray[0]),
    .flush      (part_flush[0]),
    .agt_enable (part_agt_enable[0]),
    .ann_valid  (ann_valid[0]),
    .ann_agent  (ann_agent[0]),
    .ann_class  (ann_class[0]),
    .ann_drop   (ann_drop[0]),
    .gnt_valid  (gnt_valid[0]),
    .gnt_agent  (gnt_agent[0]),
    .lane_flit  (lane_flit[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .idle       (part_idle[0]),
    .wake       (part_wake[0])
  );

  tdx_port u_port1 (
    .core_clk   (part_clk[1]),
    .lnk_clk    (part_lnk_clk[1]),
    .core_rst_n (part_rst_n[1]),
    .lnk_rst_n  (part_lnk_rst_n[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TSCAN+PSCAN*1 +: PSCAN]),
    .scan_out   (scan_out[TSCAN+PSCAN*1 +: PSCAN]),
    .rx_valid   (rx1_valid),
    .rx_sop     (rx1_sop),
    .rx_eop     (rx1_eop),
    .rx_start   (rx1_start),
    .rx_end     (rx1_end),
    .rx_data    (rx1_data),
    .ack_valid  (ack1_valid),
    .ack_nak    (ack1_nak),
    .ack_seq    (ack1_seq),
    .crd_beat   (crd1_beat),
    .crd_msg    (crd1_msg),
    .crd_gray   (crd_gray[1]),
    .flush      (part_flush[1]),
    .agt_enable (part_agt_enable[1]),
    .ann_valid  (ann_valid[1]),
    .ann_agent  (ann_agent[1]),
    .ann_class  (ann_class[1]),
    .ann_drop   (ann_drop[1]),
    .gnt_valid  (gnt_valid[1]),
    .gnt_agent  (gnt_agent[1]),
    .lane_flit  (lane_flit[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .idle       (part_idle[1]),
    .wake       (part_wake[1])
  );

  tdx_port u_port2 (
    .core_clk   (part_clk[2]),
    .lnk_clk    (part_lnk_clk[2]),
    .core_rst_n (part_rst_n[2]),
    .lnk_rst_n  (part_lnk_rst_n[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TSCAN+PSCAN*2 +: PSCAN]),
    .scan_out   (scan_out[TSCAN+PSCAN*2 +: PSCAN]),
    .rx_valid   (rx2_valid),
    .rx_sop     (rx2_sop),
    .rx_eop     (rx2_eop),
    .rx_start   (rx2_start),
    .rx_end     (rx2_end),
    .rx_data    (rx2_data),
    .ack_valid  (ack2_valid),
    .ack_nak    (ack2_nak),
    .ack_seq    (ack2_seq),
    .crd_beat   (crd2_beat),
    .crd_msg    (crd2_msg),
    .crd_gray   (crd_gray[2]),
    .flush      (part_flush[2]),
    .agt_enable (part_agt_enable[2]),
    .ann_valid  (ann_valid[2]),
    .ann_agent  (ann_agent[2]),
    .ann_class  (ann_class[2]),
    .ann_drop   (ann_drop[2]),
    .gnt_valid  (gnt_valid[2]),
    .gnt_agent  (gnt_agent[2]),
    .lane_flit  (lane_flit[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .idle       (part_idle[2]),
    .wake       (part_wake[2])
  );

  tdx_port u_port3 (
    .core_clk   (part_clk[3]),
    .lnk_clk    (part_lnk_clk[3]),
    .core_rst_n (part_rst_n[3]),
    .lnk_rst_n  (part_lnk_rst_n[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TSCAN+PSCAN*3 +: PSCAN]),
    .scan_out   (scan_out[TSCAN+PSCAN*3 +: PSCAN]),
    .rx_valid   (rx3_valid),
    .rx_sop     (rx3_sop),
    .rx_eop     (rx3_eop),
    .rx_start   (rx3_start),
    .rx_end     (rx3_end),
    .rx_data    (rx3_data),
    .ack_valid  (ack3_valid),
    .ack_nak    (ack3_nak),
    .ack_seq    (ack3_seq),
    .crd_beat   (crd3_beat),
    .crd_msg    (crd3_msg),
    .crd_gray   (crd_gray[3]),
    .flush      (part_flush[3]),
    .agt_enable (part_agt_enable[3]),
    .ann_valid  (ann_valid[3]),
    .ann_agent  (ann_agent[3]),
    .ann_class  (ann_class[3]),
    .ann_drop   (ann_drop[3]),
    .gnt_valid  (gnt_valid[3]),
    .gnt_agent  (gnt_agent[3]),
    .lane_flit  (lane_flit[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .idle       (part_idle[3]),
    .wake       (part_wake[3])
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [7:0] gate_holdoff;
  logic [7:0] crd_window;
  logic [7:0] crd_reclaim;

  tdx_cfg_regs u_cfg_regs (
    .clk          (clk),
    .rst_n        (centre_rst_n),
    .port_rst_n   (inner_rst_n),
    .cfg_fresh    (edge_fresh),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .agt_enable   (agt_enable),
    .gate_holdoff (gate_holdoff),
    .crd_window   (crd_window),
    .crd_reclaim  (crd_reclaim)
  );

  // --------------------------------------------------------------------------
  // Allocator
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][LANES-1:0]      ann_q_valid;
  logic [PORTS-1:0][LANES-1:0][2:0] ann_q_agent;
  logic [PORTS-1:0][LANES-1:0][1:0] ann_q_class;
  logic [PORTS-1:0][LANES-1:0]      ann_q_drop;
  logic [PORTS-1:0][AGENTS-1:0]     grant_q;
  logic [AGENTS-1:0]                grant_any_q;
  logic [AGENTS-1:0][1:0]           grant_port_q;

  tdx_alloc u_alloc (
    .clk          (clk),
    .rst_n        (centre_rst_n),
    .ann_fresh    (part_fresh),
    .ann_valid    (ann_valid),
    .ann_agent    (ann_agent),
    .ann_class    (ann_class),
    .ann_drop     (ann_drop),
    .port_stop    (port_stop),
    .port_flush   (port_flush),
    .ann_q_valid  (ann_q_valid),
    .ann_q_agent  (ann_q_agent),
    .ann_q_class  (ann_q_class),
    .ann_q_drop   (ann_q_drop),
    .grant_q      (grant_q),
    .grant_any_q  (grant_any_q),
    .grant_port_q (grant_port_q)
  );

  // --------------------------------------------------------------------------
  // Switch
  // --------------------------------------------------------------------------

  logic [AGENTS-1:0]        write_valid;
  logic [AGENTS-1:0][255:0] write_flit;
  logic [AGENTS-1:0][1:0]   write_port;
  logic [AGENTS-1:0][1:0]   write_class;

  tdx_switch u_switch (
    .clk          (clk),
    .rst_n        (centre_rst_n),
    .grant_q      (grant_q),
    .grant_any_q  (grant_any_q),
    .grant_port_q (grant_port_q),
    .gnt_valid    (gnt_valid),
    .gnt_agent    (gnt_agent),
    .lane_flit    (lane_flit),
    .write_flit   (write_flit),
    .write_valid  (write_valid),
    .write_port   (write_port),
    .write_class  (write_class)
  );

  // --------------------------------------------------------------------------
  // Agent queues
  // --------------------------------------------------------------------------

  logic [AGENTS-1:0]        queue_valid;
  logic [AGENTS-1:0]        queue_ready;
  logic [AGENTS-1:0][255:0] queue_flit;
  logic [AGENTS-1:0][23:0]  queue_tag;
  logic [AGENTS-1:0]        queue_empty;
  logic [AGENTS-1:0]        take_valid;
  logic [AGENTS-1:0][1:0]   take_port;
  logic [AGENTS-1:0][1:0]   take_class;

  assign queue_ready[0] = agt0_ready;
  assign queue_ready[1] = agt1_ready;
  assign queue_ready[2] = agt2_ready;
  assign queue_ready[3] = agt3_ready;
  assign queue_ready[4] = agt4_ready;
  assign queue_ready[5] = agt5_ready;

  for (genvar a = 0; a < AGENTS; a++) begin : g_queue
    logic agt_rst_n;

    // Each agent output has a reset synchronizer of its own beside it, so
    // that agt_valid falls with core_rst_n and sees no reset tree.
    tdx_rst_sync u_agt_rst_sync (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (agt_rst_n)
    );

    tdx_queue u_queue (
      .clk          (clk),
      .gclk         (queue_clk[a]),
      .rst_n        (queue_rst_n[a]),
      .agt_rst_n    (agt_rst_n),
      .write_valid  (write_valid[a]),
      .write_port   (write_port[a]),
      .write_flit   (write_flit[a]),
      .agt_valid    (queue_valid[a]),
      .agt_ready    (queue_ready[a]),
      .agt_flit     (queue_flit[a]),
      .agt_tag      (queue_tag[a]),
      .empty        (queue_empty[a]),
      .take_q       (take_valid[a]),
      .take_port_q  (take_port[a]),
      .take_class_q (take_class[a])
    );
  end

  assign agt0_valid = queue_valid[0];
  assign agt0_flit  = queue_flit[0];
  assign agt0_tag   = queue_tag[0];
  assign agt1_valid = queue_valid[1];
  assign agt1_flit  = queue_flit[1];
  assign agt1_tag   = queue_tag[1];
  assign agt2_valid = queue_valid[2];
  assign agt2_flit  = queue_flit[2];
  assign agt2_tag   = queue_tag[2];
  assign agt3_valid = queue_valid[3];
  assign agt3_flit  = queue_flit[3];
  assign agt3_tag   = queue_tag[3];
  assign agt4_valid = queue_valid[4];
  assign agt4_flit  = queue_flit[4];
  assign agt4_tag   = queue_tag[4];
  assign agt5_valid = queue_valid[5];
  assign agt5_flit  = queue_flit[5];
  assign agt5_tag   = queue_tag[5];

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  tdx_credit u_credit (
    .clk         (clk),
    .rst_n       (centre_rst_n),
    .inner_rst_n (inner_rst_n),
    .edge_rst_n  (part_rst_n),
    .ann_valid   (ann_q_valid),
    .ann_agent   (ann_q_agent),
    .ann_class   (ann_q_class),
    .ann_drop    (ann_q_drop),
    .write_valid (write_valid),
    .write_port  (write_port),
    .write_class (write_class),
    .take_valid  (take_valid),
    .take_port   (take_port),
    .take_class  (take_class),
    .flush_start (flush_start),
    .window      (crd_window),
    .reclaim     (crd_reclaim),
    .crd_gray    (crd_gray)
  );

  // --------------------------------------------------------------------------
  // Clock gate enables
  // --------------------------------------------------------------------------

  tdx_clk_ctl u_clk_ctl (
    .clk             (clk),
    .region_rst_n    ({queue_rst_n, part_rst_n}),
    .holdoff         (gate_holdoff),
    .part_idle       (part_idle),
    .part_wake       (part_wake),
    .part_flush_next (flush_next),
    .part_enable     (part_enable),
    .part_fresh      (part_fresh),
    .edge_fresh      (edge_fresh),
    .queue_empty     (queue_empty),
    .grant_any_q     (grant_any_q),
    .write_valid     (write_valid),
    .queue_enable    (queue_enable)
  );

endmodule
