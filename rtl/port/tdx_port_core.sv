// ==========================================================================
// tdx_port_core.sv: core-clock side of the port partition
// ==========================================================================

module tdx_port_core import tdx_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,

  input  logic                    rb_avail,
  output logic                    rb_read,
  input  logic [511:0]            rb_data,
  input  logic [9:0]              rb_meta,
  output logic                    rb_flush,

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
  output logic                    idle
);

  localparam int SLICES = 4;

  assign rb_flush = flush;

  // --------------------------------------------------------------------------
  // Delimiter: cycles 1 to 3
  // --------------------------------------------------------------------------

  logic [2:0][511:0]                  window_data;
  logic [SLICES-1:0]                  window_high;
  logic [LANES-1:0]                   lane_need;
  logic [SLICES-1:0][LANES-1:0][4:0]  lane_offset;
  logic [LANES-1:0][2:0]              lane_last;
  logic                    cfg_take;
  logic                    quiet;

  tdx_delim #(.SLICES(SLICES)) u_delim (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .rb_avail    (rb_avail),
    .rb_read     (rb_read),
    .rb_data     (rb_data),
    .rb_meta     (rb_meta),
    .agt_enable  (agt_enable),
    .gnt_valid   (gnt_valid),
    .ann_valid   (ann_valid),
    .ann_agent   (ann_agent),
    .ann_class   (ann_class),
    .ann_drop    (ann_drop),
    .window_data (window_data),
    .window_high (window_high),
    .lane_need   (lane_need),
    .lane_offset (lane_offset),
    .lane_last   (lane_last),
    .cfg_take    (cfg_take),
    .quiet       (quiet)
  );

  // --------------------------------------------------------------------------
  // Crossbar and configuration output: cycle 4
  // --------------------------------------------------------------------------

  logic [LANES-1:0][255:0] xbar_flit;

  tdx_xbar #(.SLICES(SLICES)) u_xbar (
    .window_data (window_data),
    .window_high (window_high),
    .lane_offset (lane_offset),
    .lane_last   (lane_last),
    .lane_flit   (xbar_flit)
  );

  tdx_cfg_out u_cfg_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .cfg_take  (cfg_take),
    .pair_flit (xbar_flit[0]),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data)
  );

  // --------------------------------------------------------------------------
  // Lane buffer: cycles 4 to 7
  // --------------------------------------------------------------------------

  logic lanebuf_empty;

  tdx_lanebuf u_lanebuf (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .write_need  (lane_need),
    .write_agent (ann_agent),
    .write_flit  (xbar_flit),
    .gnt_valid   (gnt_valid),
    .gnt_agent   (gnt_agent),
    .lane_flit   (lane_flit),
    .empty       (lanebuf_empty)
  );

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      idle <= 1'b0;
    end else begin
      idle <= !rb_avail && quiet && ann_valid == '0 && lane_need == '0 && !cfg_take && !cfg_valid && lanebuf_empty;
    end
  end

endmodule
