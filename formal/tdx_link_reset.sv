// ==========================================================================
// tdx_link_reset.sv: commit pointer across a link reset assertion
// ==========================================================================

module tdx_link_reset import tdx_pkg::*; (
  input logic                    clk,
  input logic                    lnk_rst_n,
  input logic                    rx_valid,
  input logic                    rx_sop,
  input logic                    rx_eop,
  input logic [3:0]              rx_start,
  input logic [3:0]              rx_end,
  input logic [511:0]            rx_data,
  input logic [143:0]            crd_gray,
  input logic                    flush,
  input logic [5:0]              agt_enable,
  input logic [LANES-1:0]        gnt_valid,
  input logic [LANES-1:0][2:0]   gnt_agent
);

  // full reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Partition with mixed capture
  // --------------------------------------------------------------------------

  logic       link_rst_n;
  logic       link_rst_mix;
  logic [6:0] commit_ptr;
  logic [6:0] commit_gray;

  tdx_port_mixed u_port (
    .core_clk     (clk),
    .lnk_clk      (clk),
    .core_rst_n   (started),
    .lnk_rst_n    (lnk_rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .rx_valid     (rx_valid),
    .rx_sop       (rx_sop),
    .rx_eop       (rx_eop),
    .rx_start     (rx_start),
    .rx_end       (rx_end),
    .rx_data      (rx_data),
    .crd_gray     (crd_gray),
    .flush        (flush),
    .agt_enable   (agt_enable),
    .gnt_valid    (gnt_valid),
    .gnt_agent    (gnt_agent),
    .link_rst_mix (link_rst_mix),
    .link_rst     (link_rst_n),
    .commit_ptr   (commit_ptr),
    .commit_gray  (commit_gray)
  );

  // The synchronizer's output falls within the cycle of the pin, so the
  // edge that ends the first low cycle captures each affected bit either way
  logic link_rst_prev = 1'b0;

  always_ff @(posedge clk) begin
    link_rst_prev <= link_rst_n;
  end

  assign link_rst_mix = link_rst_prev && !link_rst_n;

  // --------------------------------------------------------------------------
  // History
  // --------------------------------------------------------------------------

  logic [1:0] checked_q = 2'd0;
  logic [6:0] commit_ptr_prev;
  logic [6:0] commit_gray_prev;
  logic [1:0] edges_q = 2'd0;

  always_ff @(posedge clk) begin
    checked_q        <= (checked_q == 2'd2) ? 2'd2 : checked_q + 2'd1;
    commit_ptr_prev  <= commit_ptr;
    commit_gray_prev <= commit_gray;
  end

  // edges since the link reset asserted, while it stays asserted
  always_ff @(posedge clk) begin
    if (link_rst_n) begin
      edges_q <= 2'd0;
    end else if (link_rst_mix) begin
      edges_q <= 2'd1;
    end else if (edges_q != 2'd0 && edges_q != 2'd3) begin
      edges_q <= edges_q + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  logic [6:0] gray_step;
  logic [6:0] ptr_step;

  assign gray_step = commit_gray ^ commit_gray_prev;
  assign ptr_step  = commit_ptr - commit_ptr_prev;

  // The full reset clears the pointer at the first edge, so the pointer is
  // checked from cycle 1 and its steps from cycle 2
  always_comb begin
    if (checked_q != 2'd0) begin
      gray_of_ptr: assert (commit_gray == (commit_ptr ^ (commit_ptr >> 1)));
    end
    if (checked_q == 2'd2) begin
      gray_one_bit: assert ((gray_step & (gray_step - 7'd1)) == 7'd0);
      ptr_steps_by_one: assert (ptr_step == 7'd0 || ptr_step == 7'd1);
      frozen_from_third_edge: assert (edges_q != 2'd3 || ptr_step == 7'd0);

      step_at_assertion: cover (edges_q == 2'd1 && commit_ptr_prev == 7'd15 && commit_ptr == 7'd16);
      step_at_second_edge: cover (edges_q == 2'd2 && ptr_step == 7'd1);
      frozen_after_step: cover (edges_q == 2'd3 && commit_ptr == 7'd16);
    end
  end

endmodule
