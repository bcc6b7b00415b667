// ==========================================================================
// tdx_port_ctl.sv: link reset sequencing and flush of one port
// ==========================================================================

module tdx_port_ctl (
  input  logic clk,
  input  logic rst_n,

  // core reset copy on the top region's side of the partition's edge, and
  // the block's link reset pin
  input  logic inner_rst_n,
  input  logic lnk_rst_n,
  input  logic scan_mode,

  // credit flush turn, one port per cycle, arbitrated a cycle ahead
  output logic flush_request_next,
  input  logic flush_turn_next,

  // to the allocator, credits, clock control and partition
  output logic stop,
  output logic flush_next,
  output logic flush_q,
  output logic flush_start_q,
  output logic part_flush,
  output logic part_lnk_rst_n
);

  // The last grant issued before STOP is written five cycles later and
  // counted as queued one cycle after that, so the credit flush waits six.
  localparam int STOP_WAIT = 6;

  // The partition leaves link reset a few cycles after the credit counts
  // restart, so that its synchronizers pass the new counts first. Two of
  // the cycles cover the counts' way to the partition's edge.
  localparam int WAIT_MIN = 6;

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
  logic       turn_q;
  logic       flush_first_q;
  logic       flush_grant;

  // The flush turn and the first flush cycle are decided a cycle ahead into
  // registers, so the flush and force copies at the partition's edge see one
  // gate from here. The request for the turn is written out from the
  // registers, because it crosses to the other ports.
  assign flush_request_next = state_q == STOP &&
                              (count_q == 3'(STOP_WAIT - 2) || (count_q == 3'(STOP_WAIT - 1) && !turn_q));
  assign flush_grant        = turn_q;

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

  assign flush_next = turn_q || flush_first_q;

  // The hold drops only where the sequence returns to IDLE, which is
  // written out so that its copy at the edge sees few gates.
  logic hold_next;

  assign hold_next = !((state_q == IDLE || (state_q == WAIT && count_q == 3'(WAIT_MIN - 1))) && !request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= WAIT;
      count_q       <= 3'(WAIT_MIN - 1);
      hold_q        <= 1'b1;
      turn_q        <= 1'b0;
      flush_first_q <= 1'b0;
      flush_q       <= 1'b0;
      flush_start_q <= 1'b0;
    end else begin
      state_q       <= state_next;
      count_q       <= count_next;
      hold_q        <= hold_next;
      turn_q        <= flush_turn_next;
      flush_first_q <= state_next == FLUSH && count_next == '0;
      flush_q       <= flush_next;
      flush_start_q <= turn_q;
    end
  end

  assign stop = hold_q;

  // --------------------------------------------------------------------------
  // Copies toward the partition
  // --------------------------------------------------------------------------

  // The partition's flush comes from a copy at its edge, and a copy of the
  // hold sits on the top region's side of the far partitions' crossing, far
  // from the allocator and credit logic that read the originals. The flush
  // copy follows the reset sequence registers, so it needs no reset.
  logic edge_flush_q;
  logic inner_hold_q;

  always_ff @(posedge clk) begin
    edge_flush_q <= flush_next;
  end

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      inner_hold_q <= 1'b1;
    end else begin
      inner_hold_q <= hold_next;
    end
  end

  assign part_flush = edge_flush_q;

  // The core reset term is a reset copy, which asserts one core edge after
  // the pin, like every other region of the block.
  assign part_lnk_rst_n = lnk_rst_n & inner_rst_n & !inner_hold_q;

endmodule
