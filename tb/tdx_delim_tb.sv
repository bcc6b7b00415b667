// ==========================================================================
// tdx_delim_tb.sv: delimiter unit bench, quiet after reset and flush
// ==========================================================================

`timescale 1ns/1ps

module tdx_delim_tb;

  import tdx_pkg::*;

  localparam real PERIOD = 0.709;

  // --------------------------------------------------------------------------
  // Delimiter
  // --------------------------------------------------------------------------

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     flush;
  logic                     rb_avail;
  logic                     rb_read;
  logic [511:0]             rb_data;
  logic [9:0]               rb_meta;
  logic [LANES-1:0]         ann_valid;
  logic [LANES-1:0][2:0]    ann_agent;
  logic [LANES-1:0][1:0]    ann_class;
  logic [LANES-1:0]         ann_drop;
  logic [2:0][511:0]        window_data;
  logic [3:0]               window_high;
  logic [LANES-1:0]         lane_need;
  logic [3:0][LANES-1:0][4:0] lane_offset;
  logic [LANES-1:0][2:0]    lane_last;
  logic                     cfg_take;
  logic                     quiet;

  always #(PERIOD / 2.0) clk = !clk;

  tdx_delim dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .rb_avail    (rb_avail),
    .rb_read     (rb_read),
    .rb_data     (rb_data),
    .rb_meta     (rb_meta),
    .agt_enable  (6'h3f),
    .gnt_valid   ('0),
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
  // Checks
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic expect_quiet(input logic value, input string when);
    if (quiet !== value) begin
      $display("ERROR quiet is %b %s, expected %b", quiet, when, value);
      errors++;
    end
  endtask

  // The walk's last position is not reset, so quiet must stay low in the
  // first cycle after a reset or a flush, whatever that position held.
  task automatic check_release(input string what);
    @(negedge clk);
    expect_quiet(1'b0, {"in the first cycle after ", what});
    @(negedge clk);
    expect_quiet(1'b1, {"in the second cycle after ", what});
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n    = 1'b0;
    flush    = 1'b0;
    rb_avail = 1'b0;
    rb_data  = '0;
    rb_meta  = '0;

    // core reset
    repeat (9) @(posedge clk);
    #(PERIOD / 4.0) rst_n = 1'b1;
    check_release("the core reset");

    // one idle beat, read and walked over
    @(negedge clk) rb_avail = 1'b1;
    @(negedge clk) rb_avail = 1'b0;
    expect_quiet(1'b0, "with a beat read");
    repeat (8) @(negedge clk);
    expect_quiet(1'b1, "after the idle beat");

    // flush of two cycles, as the port control gives it
    @(negedge clk) flush = 1'b1;
    repeat (2) @(negedge clk);
    flush = 1'b0;
    expect_quiet(1'b0, "in the first cycle after the flush");
    @(negedge clk);
    expect_quiet(1'b1, "in the second cycle after the flush");

    // core reset again, with the walk at rest before it
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (9) @(posedge clk);
    #(PERIOD / 4.0) rst_n = 1'b1;
    check_release("the second core reset");

    if (errors == 0) begin
      $display("DELIM PASS");
    end else begin
      $error("DELIM FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000;
    $error("DELIM FAIL watchdog");
    $finish;
  end

endmodule
