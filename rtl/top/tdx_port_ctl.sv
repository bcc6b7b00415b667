// ==========================================================================
// tdx_port_ctl.sv: link reset sequencing and flush of one port
// ==========================================================================

module tdx_port_ctl (
  input  logic clk,
  input  logic rst_n,

  // reset inputs at the block pins
  input  logic core_rst_n,
  input  logic lnk_rst_n,
  input  logic scan_mode,

  // credit flush turn, one port per cycle
  output logic flush_request,
  input  logic flush_grant,

  // to the allocator, credits, clock control and partition
  output logic stop,
  output logic flush_next,
  output logic flush_q,
  output logic flush_start_q,
  output logic part_lnk_rst_n
);

  // The last grant issued before STOP is written five cycles later and
  // counted as queued one cycle after that, so the credit flush waits six.
  localparam int STOP_WAIT = 6;

  // The partition leaves link reset a few cycles after the credit counts
  // restart, so that its synchronizers pass the new counts first.
  localparam int WAIT_MIN = 4;

  typedef enum logic [1:0] {
    IDLE,
    STOP,
    FLUSH,
    WAIT
  } state_t;

  // --------------------------------------------------------------------------
  // Link reset request
  // --------------------------------------------------------------------------

  // A link reset pulse shorter than a core cycle still resets the partition,
  // so the pin first passes a reset synchronizer that holds it for two edges.
  logic pin_held_n;
  logic request;

  tdx_rst_sync u_request_hold (
    .clk       (clk),
    .rst_n_in  (lnk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pin_held_n)
  );

  tdx_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (!pin_held_n),
    .q   (request)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  state_t     state_q;
  state_t     state_next;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic       hold_q;

  assign flush_request = state_q == STOP && count_q == 3'(STOP_WAIT - 1);

  always_comb begin
    state_next = state_q;
    count_next = count_q;
    case (state_q)
      IDLE: begin
        count_next = '0;
        if (request) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (count_q != 3'(STOP_WAIT - 1)) begin
          count_next = count_q + 1'b1;
        end else if (flush_grant) begin
          state_next = FLUSH;
          count_next = '0;
        end
      end
      FLUSH: begin
        count_next = count_q + 1'b1;
        if (count_q == 3'd1) begin
          state_next = WAIT;
          count_next = '0;
        end
      end
      default: begin
        if (count_q != 3'(WAIT_MIN - 1)) begin
          count_next = count_q + 1'b1;
        end else if (!request) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign flush_next = state_next == FLUSH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= WAIT;
      count_q       <= 3'(WAIT_MIN - 1);
      hold_q        <= 1'b1;
      flush_q       <= 1'b0;
      flush_start_q <= 1'b0;
    end else begin
      state_q       <= state_next;
      count_q       <= count_next;
      hold_q        <= state_next != IDLE;
      flush_q       <= flush_next;
      flush_start_q <= flush_next && state_q == STOP;
    end
  end

  assign stop = hold_q;

  // --------------------------------------------------------------------------
  // Partition link reset
  // --------------------------------------------------------------------------

  assign part_lnk_rst_n = lnk_rst_n & core_rst_n & !hold_q;

endmodule
