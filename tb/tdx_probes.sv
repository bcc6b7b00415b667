// ==========================================================================
// tdx_probes.sv: pipeline and clock gate probes bound into the RTL
// ==========================================================================

`timescale 1ns/1ps

// Only the probe bench reads this file. The sign-off's bench keeps to the
// block's ports, because it also runs on netlists and mutants.

// --------------------------------------------------------------------------
// Receive buffer reads
// --------------------------------------------------------------------------

module tdx_read_probe (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         rb_read,
  input logic [511:0] rb_data
);

  import tdx_tb_pkg::*;

  int  unit;
  bit  pending;
  real read_at;

  initial begin
    unit = pipe_probe().add_reader();
    pending = 0;
  end

  always @(posedge core_clk) begin
    pending <= core_rst_n === 1'b1 && rb_read === 1'b1;
    read_at <= $realtime;
  end

  // the macro's read data is valid from the edge that takes the read
  always @(negedge core_clk) begin
    if (pending) pipe_probe().read(unit, rb_data, read_at);
  end

endmodule

// --------------------------------------------------------------------------
// Queue bank writes
// --------------------------------------------------------------------------

module tdx_write_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         write_valid,
  input logic [255:0] input_flit_q
);

  import tdx_tb_pkg::*;

  initial void'(pipe_probe().add_writer());

  // Sampled on the ungated clock, because a process on the gated clock can
  // run after the ungated registers of the same edge have changed
  always @(posedge clk) begin
    if (rst_n === 1'b1 && write_valid === 1'b1) pipe_probe().write(input_flit_q, $realtime);
  end

endmodule

// --------------------------------------------------------------------------
// Queue gates while grants are in flight
// --------------------------------------------------------------------------

// A grant is in flight from the cycle after it is registered until its bank
// write. The gate must then be open from its idle term alone, because the
// wake term is only margin on top of it.
module tdx_gate_probe (
  input logic       clk,
  input logic [5:0] region_rst_n,
  input logic [5:0] grant_any_q,
  input logic [5:0] write_valid,
  input logic [5:0] queue_enable,
  input logic [5:0] held_open
);

  import tdx_tb_pkg::*;

  int in_flight [6];

  initial begin
    pipe_probe().gate_units++;
    foreach (in_flight[a]) in_flight[a] = 0;
  end

  always @(posedge clk) begin
    for (int a = 0; a < 6; a++) begin
      if (region_rst_n[a] !== 1'b1) begin
        in_flight[a] = 0;
      end else begin
        if (in_flight[a] > 0) begin
          pipe_probe().gate_checks++;
          if (held_open[a] !== 1'b1)
            pipe_probe().fail($sformatf("queue %0d: gate closed from its idle term with %0d grants in flight",
                                        a, in_flight[a]));
        end
        if (write_valid[a] === 1'b1 && queue_enable[a] !== 1'b1)
          pipe_probe().fail($sformatf("queue %0d: bank write with the gate closed", a));
        in_flight[a] = in_flight[a] + int'(grant_any_q[a] === 1'b1) - int'(write_valid[a] === 1'b1);
        if (in_flight[a] < 0) begin
          pipe_probe().fail($sformatf("queue %0d: bank write without a grant", a));
          in_flight[a] = 0;
        end
      end
    end
  end

endmodule

// --------------------------------------------------------------------------
// Bindings
// --------------------------------------------------------------------------

bind tdx_rxbuf tdx_read_probe u_read_probe (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .rb_read    (rb_read),
  .rb_data    (rb_data)
);

bind tdx_queue tdx_write_probe u_write_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .write_valid  (write_valid),
  .input_flit_q (input_flit_q)
);

bind tdx_clk_ctl tdx_gate_probe u_gate_probe (
  .clk          (clk),
  .region_rst_n (region_rst_n[9:4]),
  .grant_any_q  (grant_any_q),
  .write_valid  (write_valid),
  .queue_enable (queue_enable),
  .held_open    ({g_region[9].open_q | g_region[9].force_q, g_region[8].open_q | g_region[8].force_q,
                  g_region[7].open_q | g_region[7].force_q, g_region[6].open_q | g_region[6].force_q,
                  g_region[5].open_q | g_region[5].force_q, g_region[4].open_q | g_region[4].force_q})
);
