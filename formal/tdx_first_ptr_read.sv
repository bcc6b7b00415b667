// ==========================================================================
// tdx_first_ptr_read.sv: first_ptr_q read only after its first write
// ==========================================================================

module tdx_first_ptr_read (
  input logic clk,
  input logic full_rst_n,
  input logic link_rst_late_n,
  input logic valid_s3,
  input logic open_new,
  input logic end_whole,
  input logic drop,
  input logic clear_en
);

  // The power-up state is free, so the check starts at the first full reset
  logic reset_seen = 1'b0;
  logic written;

  // First write after the full reset. The pointer block takes the link reset
  // from the registered copy, so the write does too.
  always_ff @(posedge clk) begin
    if (!full_rst_n) begin
      reset_seen <= 1'b1;
      written    <= 1'b0;
    end else if (link_rst_late_n && valid_s3 && open_new) begin
      written <= 1'b1;
    end
  end

  // readers of first_ptr_q
  always_comb begin
    if (reset_seen) begin
      assert (written || !(drop && !end_whole));
      assert (written || !clear_en);
      cover (written && drop && !end_whole);
      cover (written && clear_en);
    end
  end

endmodule

bind tdx_lnk_rx tdx_first_ptr_read u_first_ptr_read (
  .clk             (clk),
  .full_rst_n      (full_rst_n),
  .link_rst_late_n (link_rst_late_n),
  .valid_s3        (valid_s3),
  .open_new        (info_s3.open_new),
  .end_whole       (info_s3.end_whole),
  .drop            (drop),
  .clear_en        (clear_en)
);
