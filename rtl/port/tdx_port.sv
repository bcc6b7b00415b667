// ==========================================================================
// tdx_port.sv: port partition, link side and core side
// ==========================================================================

module tdx_port import tdx_pkg::*; (
  input  logic                    core_clk,
  input  logic                    lnk_clk,
  input  logic                    core_rst_n,
  input  logic                    lnk_rst_n,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [PSCAN-1:0]        scan_in,
  output logic [PSCAN-1:0]        scan_out,

  // receive stream
  input  logic                    rx_valid,
  input  logic                    rx_sop,
  input  logic                    rx_eop,
  input  logic [3:0]              rx_start,
  input  logic [3:0]              rx_end,
  input  logic [511:0]            rx_data,

  // ack and credits
  output logic                    ack_valid,
  output logic                    ack_nak,
  output logic [11:0]             ack_seq,
  output logic [6:0]              crd_beat,
  output logic [143:0]            crd_msg,
  input  logic [143:0]            crd_gray,

  // top interface
  input  logic                    flush,
  input  logic [5:0]              agt_enable,
  output logic [LANES-1:0]        ann_valid,
  output logic [LANES-1:0][2:0]   ann_agent,
  output logic [LANES-1:0][1:0]   ann_class,
  output logic [LANES-1:0]        ann_drop,
  input  logic [LANES-1:0]        gnt_valid,
  input  logic [LANES-1:0][2:0]   gnt_agent,
  output logic [LANES-1:0][255:0] lane_flit,
  output logic                    cfg_valid,
  output logic [15:0]             cfg_addr,
  output logic [31:0]             cfg_data,
  output logic                    idle,
  output logic                    wake
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Link resets
  // --------------------------------------------------------------------------

  logic link_only_rst_n;
  logic full_rst_n;
  logic link_rst_n;

  tdx_rst_sync u_link_rst_sync (
    .clk       (lnk_clk),
    .rst_n_in  (lnk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_only_rst_n)
  );

  tdx_rst_sync u_full_rst_sync (
    .clk       (lnk_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (full_rst_n)
  );

  assign link_rst_n = link_only_rst_n & full_rst_n;

  // The synchronizer asserts between lnk_clk edges, so a register that the
  // link reset does not reset would capture a mix of its two next values.
  // Such registers take the link reset from this copy instead.
  logic link_rst_late_n;

  always_ff @(posedge lnk_clk) begin
    link_rst_late_n <= link_rst_n;
  end

  // --------------------------------------------------------------------------
  // Link receive
  // --------------------------------------------------------------------------

  logic         write_en;
  logic [5:0]   write_addr;
  logic [511:0] write_data;
  logic [9:0]   write_meta;
  logic         clear_en;
  logic [5:0]   clear_addr;
  logic [6:0]   write_ptr;
  logic [6:0]   commit_target;
  logic [6:0]   commit_ptr;
  logic [6:0]   beats_received;
  logic [6:0]   read_ptr;

  tdx_lnk_rx u_lnk_rx (
    .clk            (lnk_clk),
    .link_rst_n     (link_rst_n),
    .link_rst_late_n(link_rst_late_n),
    .full_rst_n     (full_rst_n),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .rx_start       (rx_start),
    .rx_end         (rx_end),
    .rx_data        (rx_data),
    .read_ptr       (read_ptr),
    .commit_ptr     (commit_ptr),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_meta     (write_meta),
    .clear_en       (clear_en),
    .clear_addr     (clear_addr),
    .write_ptr      (write_ptr),
    .commit_target  (commit_target),
    .beats_received (beats_received),
    .ack_valid      (ack_valid),
    .ack_nak        (ack_nak),
    .ack_seq        (ack_seq)
  );

  tdx_crd_ret u_crd_ret (
    .clk            (lnk_clk),
    .link_rst_n     (link_rst_n),
    .beats_received (beats_received),
    .write_ptr      (write_ptr),
    .read_ptr       (read_ptr),
    .crd_gray       (crd_gray),
    .crd_beat       (crd_beat),
    .crd_msg        (crd_msg)
  );

  // --------------------------------------------------------------------------
  // Receive buffer
  // --------------------------------------------------------------------------

  logic         rb_avail;
  logic         rb_read;
  logic [511:0] rb_data;
  logic [9:0]   rb_meta;
  logic         rb_flush;

  tdx_rxbuf u_rxbuf (
    .lnk_clk       (lnk_clk),
    .full_rst_n    (full_rst_n),
    .link_rst_late_n(link_rst_late_n),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_meta    (write_meta),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .commit_target (commit_target),
    .commit_ptr    (commit_ptr),
    .read_ptr      (read_ptr),
    .wake          (wake),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rb_avail      (rb_avail),
    .rb_read       (rb_read),
    .rb_data       (rb_data),
    .rb_meta       (rb_meta),
    .rb_flush      (rb_flush)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  tdx_port_core u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .flush      (flush),
    .rb_avail   (rb_avail),
    .rb_read    (rb_read),
    .rb_data    (rb_data),
    .rb_meta    (rb_meta),
    .rb_flush   (rb_flush),
    .agt_enable (agt_enable),
    .ann_valid  (ann_valid),
    .ann_agent  (ann_agent),
    .ann_class  (ann_class),
    .ann_drop   (ann_drop),
    .gnt_valid  (gnt_valid),
    .gnt_agent  (gnt_agent),
    .lane_flit  (lane_flit),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .idle       (idle)
  );

endmodule
