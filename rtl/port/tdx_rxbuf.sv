// ==========================================================================
// tdx_rxbuf.sv: receive buffer between link and core clocks
// ==========================================================================

module tdx_rxbuf import tdx_pkg::*; (
  // link side
  input  logic         lnk_clk,
  input  logic         full_rst_n,
  input  logic         link_rst_late_n,
  input  logic         write_en,
  input  logic [5:0]   write_addr,
  input  logic [511:0] write_data,
  input  logic [9:0]   write_meta,
  input  logic         clear_en,
  input  logic [5:0]   clear_addr,
  input  logic [6:0]   commit_target,
  output logic [6:0]   commit_ptr,
  output logic [6:0]   read_ptr,
  output logic         wake,

  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         rb_avail,
  input  logic         rb_read,
  output logic [511:0] rb_data,
  output logic [9:0]   rb_meta,
  input  logic         rb_flush
);

  localparam int BANKS = 512 / 64;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Beat storage
  // --------------------------------------------------------------------------

  logic [6:0] read_ptr_q;

  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    tdx_rf64x64 u_rf (
      .wclk  (lnk_clk),
      .we    (write_en),
      .waddr (write_addr),
      .wdata (write_data[64*m +: 64]),
      .rclk  (core_clk),
      .re    (rb_read),
      .raddr (read_ptr_q[5:0]),
      .rdata (rb_data[64*m +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Beat metadata (link clock)
  // --------------------------------------------------------------------------

  logic [RXBEATS-1:0][9:0] meta_q;

  always_ff @(posedge lnk_clk) begin
    if (!full_rst_n) begin
      meta_q <= '0;
    end else begin
      if (write_en) begin
        meta_q[write_addr] <= write_meta;
      end
      if (clear_en) begin
        meta_q[clear_addr][9] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit pointer, one step per cycle toward the target
  // --------------------------------------------------------------------------

  logic [6:0] commit_ptr_q;
  logic [6:0] commit_gray_q;
  logic [6:0] commit_next;

  // A link reset freezes the pointer, so no committed beat appears behind
  // the core side's flush, whose credits the top has already returned
  assign commit_next = commit_ptr_q + 7'(link_rst_late_n && commit_ptr_q != commit_target);
  assign commit_ptr  = commit_ptr_q;

  always_ff @(posedge lnk_clk) begin
    if (!full_rst_n) begin
      commit_ptr_q  <= '0;
      commit_gray_q <= '0;
    end else begin
      commit_ptr_q  <= commit_next;
      commit_gray_q <= to_gray(commit_next);
    end
  end

  // --------------------------------------------------------------------------
  // Read pointer back to the link clock
  // --------------------------------------------------------------------------

  logic [6:0] read_gray_q;
  logic [6:0] read_gray_lnk;
  logic [6:0] read_ptr_lnk_q;

  tdx_sync #(.WIDTH(7)) u_read_sync (
    .clk (lnk_clk),
    .d   (read_gray_q),
    .q   (read_gray_lnk)
  );

  // Wake is formed from the next commit pointer, so it rises with the Gray
  // pointer and not a link cycle later. This takes a link cycle off the
  // latency of a beat that finds the partition's gate closed.
  always_ff @(posedge lnk_clk) begin
    if (!full_rst_n) begin
      read_ptr_lnk_q <= '0;
      wake           <= 1'b0;
    end else begin
      read_ptr_lnk_q <= from_gray(read_gray_lnk);
      wake           <= (to_gray(commit_next) != read_gray_lnk);
    end
  end

  assign read_ptr = read_ptr_lnk_q;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic [6:0] commit_gray_core;
  logic [6:0] read_next;

  tdx_sync #(.WIDTH(7)) u_commit_sync (
    .clk (core_clk),
    .d   (commit_gray_q),
    .q   (commit_gray_core)
  );

  assign rb_avail = (read_gray_q != commit_gray_core);

  always_comb begin
    if (rb_flush) begin
      read_next = from_gray(commit_gray_core);
    end else begin
      read_next = read_ptr_q + 7'(rb_read);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_ptr_q  <= '0;
      read_gray_q <= '0;
    end else begin
      read_ptr_q  <= read_next;
      read_gray_q <= to_gray(read_next);
    end
  end

  // Metadata of a committed beat no longer changes, so it is read here
  // without a synchronizer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rb_meta <= '0;
    end else if (rb_read) begin
      rb_meta <= meta_q[read_ptr_q[5:0]];
    end
  end

endmodule
