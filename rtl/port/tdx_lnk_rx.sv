// ==========================================================================
// tdx_lnk_rx.sv: link receive, frame check, ack and commit
// ==========================================================================

module tdx_lnk_rx import tdx_pkg::*; (
  input  logic                     clk,
  input  logic                     link_rst_n,
  input  logic                     link_rst_late_n,
  input  logic                     full_rst_n,

  // receive stream
  input  logic                     rx_valid,
  input  logic                     rx_sop,
  input  logic                     rx_eop,
  input  logic [3:0]               rx_start,
  input  logic [3:0]               rx_end,
  input  logic [511:0]             rx_data,

  // receive buffer write side
  input  logic [6:0]               read_ptr,
  input  logic [6:0]               commit_ptr,
  output logic                     write_en,
  output logic [5:0]               write_addr,
  output logic [511:0]             write_data,
  output logic [9:0]               write_meta,
  output logic                     clear_en,
  output logic [5:0]               clear_addr,
  output logic [6:0]               write_ptr,
  output logic [6:0]               commit_target,
  output logic [6:0]               beats_received,

  // ack and nak
  output logic                     ack_valid,
  output logic                     ack_nak,
  output logic [11:0]              ack_seq
);

  localparam logic [7:0] MAX_DW = 8'(FRAME_MAX_DW);
  localparam logic [7:0] MIN_DW = 8'(FRAME_MIN_DW);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic                     rx_valid_q;
  logic                     rx_sop_q;
  logic                     rx_eop_q;
  logic [3:0]               rx_start_q;
  logic [3:0]               rx_end_q;
  logic [BEAT_DW-1:0][31:0] rx_data_q;

  always_ff @(posedge clk) begin
    rx_valid_q <= rx_valid & link_rst_late_n;
    rx_sop_q   <= rx_sop;
    rx_eop_q   <= rx_eop;
    rx_start_q <= rx_start;
    rx_end_q   <= rx_end;
    rx_data_q  <= rx_data;
  end

  // --------------------------------------------------------------------------
  // Stage 1: frame tracking
  // --------------------------------------------------------------------------

  logic               open_q;
  logic [7:0]         open_count_q;
  logic [11:0]        open_seq_q;

  logic               order_ok;
  logic               whole;
  logic               live_end;
  logic               early_start;
  logic               overrun;
  logic               end_event;
  logic               end_fail;
  logic               open_new;
  logic               open_cont;
  logic [7:0]         count_after;
  logic [7:0]         end_length;
  logic [11:0]        start_seq;
  logic [11:0]        end_seq;
  logic [BEAT_DW-1:0] end_mask;
  logic [BEAT_DW-1:0] open_mask;

  assign order_ok    = (rx_start_q <= rx_end_q);
  assign start_seq   = rx_data_q[rx_start_q][11:0];
  assign count_after = open_count_q + 8'(BEAT_DW);

  // A start in an open frame aborts it unless that frame ends first
  assign whole       = rx_valid_q & !open_q & rx_sop_q & rx_eop_q & order_ok;
  assign live_end    = rx_valid_q & open_q & rx_eop_q;
  assign early_start = rx_valid_q & open_q & rx_sop_q & (!rx_eop_q | order_ok);
  assign overrun     = rx_valid_q & open_q & !rx_eop_q & !rx_sop_q & (count_after >= MAX_DW);
  assign end_event   = whole | live_end | early_start | overrun;

  assign end_length = whole ? 8'(rx_end_q) - 8'(rx_start_q) + 8'd1
                            : open_count_q + 8'(rx_end_q) + 8'd1;
  assign end_fail   = early_start | overrun | (end_length < MIN_DW) | (end_length > MAX_DW);
  assign end_seq    = whole ? start_seq : open_seq_q;

  // A whole frame arriving while a frame is open means an end marker was
  // lost, so both frames are dropped
  always_comb begin
    if (open_q) begin
      open_new = rx_valid_q & rx_sop_q & (!rx_eop_q | !order_ok);
    end else begin
      open_new = rx_valid_q & rx_sop_q & !(rx_eop_q & order_ok);
    end
  end

  assign open_cont = rx_valid_q & open_q & !end_event;

  always_comb begin
    for (int j = 0; j < BEAT_DW; j++) begin
      if (whole) begin
        end_mask[j] = (4'(j) >= rx_start_q) && (4'(j) <= rx_end_q);
      end else begin
        end_mask[j] = live_end && (4'(j) <= rx_end_q);
      end
      open_mask[j] = open_cont || (open_new && (4'(j) >= rx_start_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      open_q <= 1'b0;
    end else if (rx_valid_q) begin
      open_q <= open_new | open_cont;
    end
  end

  always_ff @(posedge clk) begin
    if (open_new) begin
      open_count_q <= 8'(BEAT_DW) - 8'(rx_start_q);
      open_seq_q   <= start_seq;
    end else if (open_cont) begin
      open_count_q <= count_after;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: beat and frame events beside the LCRC pipeline
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        end_event;
    logic        end_whole;
    logic        end_fail;
    logic [11:0] end_seq;
    logic        open_new;
    logic        open_cont;
    logic [3:0]  start_dw;
    logic [3:0]  end_dw;
  } beat_info_t;

  beat_info_t               info_s1;
  beat_info_t               info_s2;
  beat_info_t               info_s3;
  logic                     valid_s2;
  logic                     valid_s3;
  logic [511:0]             data_s2;
  logic [511:0]             data_s3;

  assign info_s1 = '{
    end_event: end_event,
    end_whole: whole,
    end_fail:  end_fail,
    end_seq:   end_seq,
    open_new:  open_new,
    open_cont: open_cont,
    start_dw:  rx_start_q,
    end_dw:    rx_end_q
  };

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s2 <= rx_valid_q;
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    info_s2 <= info_s1;
    info_s3 <= info_s2;
    data_s2 <= rx_data_q;
    data_s3 <= data_s2;
  end

  logic crc_ok;

  tdx_lcrc u_lcrc (
    .clk       (clk),
    .data      (rx_data_q),
    .end_mask  (end_mask),
    .open_mask (open_mask),
    .step      (valid_s3),
    .end_whole (info_s3.end_whole),
    .open_new  (info_s3.open_new),
    .open_cont (info_s3.open_cont),
    .crc_ok    (crc_ok)
  );

  // --------------------------------------------------------------------------
  // Stage 3: resolve the ending frame and write the beat
  // --------------------------------------------------------------------------

  // A beat is written only after the frame ending in it is resolved. A failed
  // frame then never takes a later frame with it, which would also drop the
  // first frame of the partner's replay.

  logic [6:0]  write_ptr_q;
  logic [6:0]  commit_target_q;
  logic [6:0]  first_ptr_q;
  logic        first_shared_q;
  logic        frame_open_q;
  logic        lost_q;
  logic [11:0] expected_q;
  logic        nak_sent_q;
  logic [6:0]  received_q;

  logic        full_now;
  logic        frame_lost;
  logic        good;
  logic [11:0] seq_gap;
  logic        commit;
  logic        duplicate;
  logic        drop;
  logic        nak;
  logic [6:0]  rollback_ptr;
  logic [6:0]  target_ptr;
  logic        full_target;
  logic        write_beat;

  // A beat that finds the buffer full fails its frame
  assign full_now   = ((write_ptr_q - read_ptr) == 7'd64);
  assign frame_lost = lost_q & !info_s3.end_whole;
  assign good       = valid_s3 & info_s3.end_event & !info_s3.end_fail & crc_ok & !frame_lost & !full_now;
  assign seq_gap    = expected_q - info_s3.end_seq;
  assign commit     = good & (seq_gap == 12'd0);
  assign duplicate  = good & (seq_gap != 12'd0) & (seq_gap <= 12'd2048);
  assign drop       = valid_s3 & info_s3.end_event & !commit;
  assign nak        = drop & !duplicate & !nak_sent_q;

  // A failed frame whose first beat also ends a committed frame keeps that beat
  assign rollback_ptr = info_s3.end_whole ? write_ptr_q : first_ptr_q + 7'(first_shared_q);
  assign target_ptr   = drop ? rollback_ptr : write_ptr_q;
  assign full_target  = ((target_ptr - read_ptr) == 7'd64);
  assign write_beat   = valid_s3 & (info_s3.open_new | info_s3.open_cont | commit) & !full_target;

  assign write_en   = write_beat;
  assign write_addr = target_ptr[5:0];
  assign write_data = data_s3;
  assign write_meta = {info_s3.open_new | (info_s3.end_whole & commit), info_s3.start_dw,
                       commit, info_s3.end_dw};

  // Link reset drops the open frame exactly as a failed frame
  always_comb begin
    if (!link_rst_late_n) begin
      clear_en = frame_open_q & first_shared_q;
    end else begin
      clear_en = drop & !info_s3.end_whole & first_shared_q;
    end
  end

  assign clear_addr = first_ptr_q[5:0];

  // Pointers
  always_ff @(posedge clk) begin
    if (!full_rst_n) begin
      write_ptr_q     <= '0;
      commit_target_q <= '0;
      first_ptr_q     <= '0;
      first_shared_q  <= 1'b0;
      frame_open_q    <= 1'b0;
      lost_q          <= 1'b0;
    end else if (!link_rst_late_n) begin
      // Beats not yet passed to the core side are dropped with the reset
      write_ptr_q     <= commit_ptr;
      commit_target_q <= commit_ptr;
      frame_open_q <= 1'b0;
      lost_q       <= 1'b0;
    end else if (valid_s3) begin
      write_ptr_q  <= target_ptr + 7'(write_beat);
      frame_open_q <= info_s3.open_new | info_s3.open_cont;
      if (commit) begin
        commit_target_q <= info_s3.open_new ? target_ptr : target_ptr + 7'd1;
      end else if (drop) begin
        commit_target_q <= rollback_ptr;
      end
      if (info_s3.open_new) begin
        first_ptr_q    <= target_ptr;
        first_shared_q <= commit;
        lost_q         <= full_target;
      end else if (info_s3.open_cont) begin
        lost_q <= lost_q | full_target;
      end
    end
  end

  // Sequence, ack and nak
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      expected_q <= '0;
      nak_sent_q <= 1'b0;
      ack_valid  <= 1'b0;
      ack_nak    <= 1'b0;
      ack_seq    <= '0;
      received_q <= '0;
    end else begin
      if (commit) begin
        expected_q <= expected_q + 12'd1;
        nak_sent_q <= 1'b0;
      end else if (nak) begin
        nak_sent_q <= 1'b1;
      end
      ack_valid <= commit | duplicate | nak;
      ack_nak   <= !(commit | duplicate);
      ack_seq   <= commit ? expected_q : expected_q - 12'd1;

      // Beats count as received as they leave the pipeline, so crd_beat
      // never offers the space of beats still in it
      if (valid_s3) begin
        received_q <= received_q + 7'd1;
      end
    end
  end

  assign write_ptr      = write_ptr_q;
  assign commit_target  = commit_target_q;
  assign beats_received = received_q;

endmodule
