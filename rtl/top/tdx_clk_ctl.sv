// ==========================================================================
// tdx_clk_ctl.sv: clock gate enables for partitions and queues
// ==========================================================================

module tdx_clk_ctl import tdx_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        holdoff,

  // partitions
  input  logic [PORTS-1:0]  part_idle,
  input  logic [PORTS-1:0]  part_wake,
  input  logic [PORTS-1:0]  part_flush_next,
  output logic [PORTS-1:0]  part_enable,
  output logic [PORTS-1:0]  part_fresh,

  // queues
  input  logic [AGENTS-1:0] queue_empty,
  input  logic [AGENTS-1:0] grant_any_q,
  input  logic [AGENTS-1:0] write_valid,
  output logic [AGENTS-1:0] queue_enable
);

  localparam int REGIONS = PORTS + AGENTS;

  // --------------------------------------------------------------------------
  // Partition wake, from the link clock
  // --------------------------------------------------------------------------

  logic [PORTS-1:0] part_wake_sync;

  tdx_sync #(.WIDTH(PORTS)) u_wake_sync (
    .clk (clk),
    .d   (part_wake),
    .q   (part_wake_sync)
  );

  // --------------------------------------------------------------------------
  // Queue grants in flight
  // --------------------------------------------------------------------------

  logic [AGENTS-1:0][2:0] in_flight_q;
  logic [AGENTS-1:0][2:0] in_flight_next;
  logic [AGENTS-1:0]      queue_wake_q;

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      in_flight_next[a] = in_flight_q[a] + 3'(grant_any_q[a]) - 3'(write_valid[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q  <= '0;
      queue_wake_q <= '0;
    end else begin
      in_flight_q <= in_flight_next;
      for (int a = 0; a < AGENTS; a++) begin
        queue_wake_q[a] <= in_flight_next[a] != '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Region state
  // --------------------------------------------------------------------------

  logic [REGIONS-1:0] idle;
  logic [REGIONS-1:0] wake;
  logic [REGIONS-1:0] force_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      idle[p]       = part_idle[p] && !part_wake_sync[p];
      wake[p]       = part_wake_sync[p];
      force_next[p] = part_flush_next[p];
    end
    for (int a = 0; a < AGENTS; a++) begin
      idle[PORTS+a]       = queue_empty[a] && in_flight_q[a] == '0 && !grant_any_q[a];
      wake[PORTS+a]       = queue_wake_q[a];
      force_next[PORTS+a] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Holdoff and enable registers
  // --------------------------------------------------------------------------

  logic [REGIONS-1:0][7:0] idle_count_q;
  logic [REGIONS-1:0]      open_q;
  logic [REGIONS-1:0]      force_q;
  logic [REGIONS-1:0]      enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count_q <= '0;
      open_q       <= '1;
      force_q      <= '1;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        force_q[r] <= force_next[r];
        if (idle[r]) begin
          if (idle_count_q[r] != 8'hFF) begin
            idle_count_q[r] <= idle_count_q[r] + 1'b1;
          end
          open_q[r] <= (9'(idle_count_q[r]) + 9'd1) < 9'(holdoff);
        end else begin
          idle_count_q[r] <= '0;
          open_q[r]       <= 1'b1;
        end
      end
    end
  end

  // Kept to one gate after the registers, because the gate is clocked well
  // ahead of the flops that launch its enable.
  assign enable       = open_q | wake | force_q;
  assign part_enable  = enable[PORTS-1:0];
  assign queue_enable = enable[REGIONS-1:PORTS];

  // --------------------------------------------------------------------------
  // Partition outputs are new only after a clock edge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_fresh <= '0;
    end else begin
      part_fresh <= part_enable;
    end
  end

endmodule
