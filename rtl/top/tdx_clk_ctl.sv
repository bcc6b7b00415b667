// ==========================================================================
// tdx_clk_ctl.sv: clock gate enables for partitions and queues
// ==========================================================================

module tdx_clk_ctl import tdx_pkg::*; (
  input  logic                      clk,
  input  logic [PORTS+AGENTS-1:0]   region_rst_n,
  input  logic [7:0]                holdoff,

  // partitions
  input  logic [PORTS-1:0]          part_idle,
  input  logic [PORTS-1:0]          part_wake,
  input  logic [PORTS-1:0]          part_flush_next,
  output logic [PORTS-1:0]          part_enable,
  output logic [PORTS-1:0]          part_fresh,
  output logic [PORTS-1:0]          edge_fresh,

  // queues
  input  logic [AGENTS-1:0]         queue_empty,
  input  logic [AGENTS-1:0]         grant_any_q,
  input  logic [AGENTS-1:0]         write_valid,
  output logic [AGENTS-1:0]         queue_enable
);

  localparam int REGIONS = PORTS + AGENTS;

  logic [REGIONS-1:0] enable;

  assign part_enable  = enable[PORTS-1:0];
  assign queue_enable = enable[REGIONS-1:PORTS];

  // Each region's registers stay in its own scope, because the layout puts
  // them beside that region's gate.
  for (genvar r = 0; r < REGIONS; r++) begin : g_region

    logic idle;
    logic wake;
    logic force_next;

    // ------------------------------------------------------------------------
    // Partition wake and idle
    // ------------------------------------------------------------------------

    if (r < PORTS) begin : g_part
      logic wake_sync;

      tdx_sync #(.WIDTH(1)) u_wake_sync (
        .clk (clk),
        .d   (part_wake[r]),
        .q   (wake_sync)
      );

      assign idle       = part_idle[r] && !wake_sync;
      assign wake       = wake_sync;
      assign force_next = part_flush_next[r];

    // ------------------------------------------------------------------------
    // Queue grants in flight
    // ------------------------------------------------------------------------

    end else begin : g_queue
      localparam int A = r - PORTS;

      logic [2:0] in_flight_q;
      logic [2:0] in_flight_next;
      logic       queue_wake_q;

      assign in_flight_next = in_flight_q + 3'(grant_any_q[A]) - 3'(write_valid[A]);

      always_ff @(posedge clk) begin
        if (!region_rst_n[r]) begin
          in_flight_q  <= '0;
          queue_wake_q <= 1'b0;
        end else begin
          in_flight_q  <= in_flight_next;
          queue_wake_q <= in_flight_next != '0;
        end
      end

      assign idle       = queue_empty[A] && in_flight_q == '0 && !grant_any_q[A];
      assign wake       = queue_wake_q;
      assign force_next = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Holdoff and enable registers
    // ------------------------------------------------------------------------

    // GATE_HOLDOFF is copied into each region a cycle late, so the compare
    // sees only local registers. The value only decides when a gate closes.
    logic [7:0] holdoff_q;
    logic [7:0] idle_count_q;
    logic [7:0] idle_count_up;
    logic       stays_open;
    logic       open_q;
    logic       force_q;

    always_ff @(posedge clk) begin
      holdoff_q <= holdoff;
    end

    // The idle term comes late from the centre for a queue, so both next
    // values are formed from registers and idle only picks one.
    assign idle_count_up = (idle_count_q != 8'hFF) ? idle_count_q + 1'b1 : idle_count_q;
    assign stays_open    = (9'(idle_count_q) + 9'd1) < 9'(holdoff_q);

    always_ff @(posedge clk) begin
      if (!region_rst_n[r]) begin
        idle_count_q <= '0;
        open_q       <= 1'b1;
        force_q      <= 1'b1;
      end else begin
        force_q      <= force_next;
        idle_count_q <= idle ? idle_count_up : '0;
        open_q       <= !idle || stays_open;
      end
    end

    // Kept to one gate after the registers, because the gate is clocked well
    // ahead of the flops that launch its enable.
    assign enable[r] = open_q | wake | force_q;

    // ------------------------------------------------------------------------
    // Partition outputs are new only after a clock edge
    // ------------------------------------------------------------------------

    // One copy stays at the gate for the configuration decode beside the
    // partition's pins, and one goes toward the allocator.
    if (r < PORTS) begin : g_fresh
      logic fresh_q;
      logic edge_fresh_q;

      always_ff @(posedge clk) begin
        if (!region_rst_n[r]) begin
          fresh_q      <= 1'b0;
          edge_fresh_q <= 1'b0;
        end else begin
          fresh_q      <= enable[r];
          edge_fresh_q <= enable[r];
        end
      end

      assign part_fresh[r] = fresh_q;
      assign edge_fresh[r] = edge_fresh_q;
    end

  end

endmodule
