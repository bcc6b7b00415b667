// ==========================================================================
// tdx_rst_sync.sv: reset synchronizer, asynchronous assert
// ==========================================================================

module tdx_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Scan shifts through every flop, so the reset stays released in scan mode
  assign rst_n_out = stage_q[1] | scan_mode;

endmodule
