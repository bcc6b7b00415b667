// ==========================================================================
// tdx_next_table.sv: next-start table of a two-beat window
// ==========================================================================

module tdx_next_table import tdx_pkg::*; (
  input  logic [511:0]      older_data,
  input  logic [9:0]        older_meta,
  input  logic [511:0]      newer_data,
  input  logic [9:0]        newer_meta,
  input  logic              ctx_open,
  input  logic [2:0]        ctx_first,
  input  logic [1:0]        ctx_kind,
  output logic [31:0][62:0] entry,
  output logic [20:0]       land_older,
  output logic [20:0]       land_newer,
  output logic [20:0]       land_entry,
  output logic              next_open,
  output logic [2:0]        next_first,
  output logic [1:0]        next_kind
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  // A position is predecoded as {skip, hi[3:0], lo[15:0]} so that the walk
  // selects table entries without a decoder in its loop.
  localparam int POS_W = 21;
  localparam int SKIP  = 20;

  localparam logic [1:0] KIND_OTHER = 2'd0;
  localparam logic [1:0] KIND_COH   = 2'd1;
  localparam logic [1:0] KIND_CFG   = 2'd2;

  // next-start targets
  localparam int T_LOCAL  = 0;
  localparam int T_PREV   = 1;
  localparam int T_OLDER  = 2;
  localparam int T_NEWER  = 3;
  localparam int T_BEYOND = 4;
  localparam int T_SKIP   = 5;

  // flag bits
  localparam int F_TAKE_HIGH = 0;
  localparam int F_TAKE_LOW  = 1;
  localparam int F_CFG       = 2;
  localparam int F_ANN       = 3;
  localparam int F_CFGEMIT   = 4;

  typedef logic [POS_W-1:0] pos_t;

  typedef struct packed {
    logic [8:0] hdr;
    logic [4:0] flags;
    pos_t       n1;
  } rec_t;

  function automatic pos_t pos_at(input logic [5:0] value);
    pos_t result;
    result = '0;
    result[value[3:0]] = 1'b1;
    result[16 + value[5:4]] = 1'b1;
    return result;
  endfunction

  function automatic logic [1:0] kind_of(input logic h0_vdm, input logic h1_coh, input logic h1_cfg);
    if (!h0_vdm) begin
      return KIND_OTHER;
    end
    if (h1_cfg) begin
      return KIND_CFG;
    end
    if (h1_coh) begin
      return KIND_COH;
    end
    return KIND_OTHER;
  endfunction

  // --------------------------------------------------------------------------
  // Metadata
  // --------------------------------------------------------------------------

  logic       o_sop;
  logic       o_eop;
  logic [5:0] o_start;
  logic [5:0] o_end;
  logic       n_sop;
  logic       n_eop;
  logic [5:0] n_start;
  logic [5:0] n_end;

  assign o_sop   = older_meta[9];
  assign o_start = {2'b00, older_meta[8:5]};
  assign o_eop   = older_meta[4];
  assign o_end   = {2'b00, older_meta[3:0]};
  assign n_sop   = newer_meta[9];
  assign n_start = 6'd16 + {2'b00, newer_meta[8:5]};
  assign n_eop   = newer_meta[4];
  assign n_end   = 6'd16 + {2'b00, newer_meta[3:0]};

  logic [5:0] o_first;
  logic [5:0] n_first;

  assign o_first = o_start + 6'd5;
  assign n_first = n_start + 6'd5;

  // --------------------------------------------------------------------------
  // Frame kinds
  // --------------------------------------------------------------------------

  logic [31:0][31:0] dw;
  logic [31:0]       is_vdm;
  logic [31:0]       is_coh;
  logic [31:0]       is_cfg;

  assign dw = {newer_data, older_data};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      is_vdm[j] = dw[j][31:24] == TLP_VDM;
      is_coh[j] = dw[j][15:0] == COH_VENDOR;
      is_cfg[j] = dw[j][15:0] == CFG_VENDOR;
    end
  end

  logic [1:0] older_kind;
  logic [1:0] newer_kind;

  // A frame starting in the newer beat after DW 13 has its H1 outside the
  // window. Its payload is outside too, so its kind is not needed here.
  always_comb begin
    older_kind = KIND_OTHER;
    for (int s = 0; s < 16; s++) begin
      if (older_meta[8:5] == s[3:0]) begin
        older_kind = kind_of(is_vdm[s+1], is_coh[s+2], is_cfg[s+2]);
      end
    end
    newer_kind = KIND_OTHER;
    for (int s = 0; s < 14; s++) begin
      if (newer_meta[8:5] == s[3:0]) begin
        newer_kind = kind_of(is_vdm[s+17], is_coh[s+18], is_cfg[s+18]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Landing points after a frame end
  // --------------------------------------------------------------------------

  logic [5:0] land_older_target;
  logic [5:0] land_newer_target;

  always_comb begin
    land_older_target = 6'd0;
    land_older_target[T_BEYOND] = 1'b1;
    if (o_sop && o_start > o_end) begin
      land_older_target = 6'd0;
      land_older_target[T_OLDER] = 1'b1;
    end else if (n_sop) begin
      land_older_target = 6'd0;
      land_older_target[T_NEWER] = 1'b1;
    end

    land_newer_target = 6'd0;
    land_newer_target[T_BEYOND] = 1'b1;
    if (n_sop && n_start > n_end) begin
      land_newer_target = 6'd0;
      land_newer_target[T_NEWER] = 1'b1;
    end
  end

  pos_t target_pos [6];

  always_comb begin
    target_pos[T_LOCAL]  = '0;
    target_pos[T_PREV]   = pos_at({3'b000, ctx_first});
    target_pos[T_OLDER]  = pos_at(o_first);
    target_pos[T_NEWER]  = pos_at(n_first);
    target_pos[T_BEYOND] = pos_at(6'd32);
    target_pos[T_SKIP]   = pos_at(6'd31);
    target_pos[T_SKIP][SKIP] = 1'b1;
  end

  always_comb begin
    land_older = '0;
    land_newer = '0;
    for (int t = T_PREV; t <= T_BEYOND; t++) begin
      land_older |= target_pos[t] & {POS_W{land_older_target[t]}};
      land_newer |= target_pos[t] & {POS_W{land_newer_target[t]}};
    end
  end

  // --------------------------------------------------------------------------
  // Per-DW roles and first pass of the table
  // --------------------------------------------------------------------------

  rec_t [31:0]       rec;
  logic [31:0][5:0]  target;
  logic [31:0][3:0]  step;
  logic [31:0][1:0]  skip_sel;
  logic              entry_passive;
  logic [5:0]        entry_target;

  always_comb begin
    entry_passive = 1'b0;
    entry_target  = 6'd0;
    for (int i = 0; i < 32; i++) begin
      logic       newer_owns;
      logic       older_owns;
      logic       prev_owns;
      logic       has_end;
      logic       end_in_older;
      logic [5:0] end_pos;
      logic [5:0] first;
      logic       in_frame;
      logic       lcrc;
      logic       payload;
      logic [1:0] kind;
      logic [5:0] own_target;
      logic [5:0] here_target;
      logic [5:0] end_target;
      logic [3:0] length;
      logic [2:0] class_code;
      logic [2:0] agent;
      logic       pad;
      logic       last;
      logic       trunc;
      logic       ok;
      logic       ends_early;
      logic [4:0] flags;

      // owning frame
      newer_owns = n_sop && n_start <= i[5:0];
      older_owns = !newer_owns && o_sop && o_start <= i[5:0];
      prev_owns  = !newer_owns && !older_owns && ctx_open;

      if (newer_owns) begin
        has_end      = n_eop && n_end >= n_start;
        end_in_older = 1'b0;
        first        = n_first;
        kind         = newer_kind;
      end else if (older_owns) begin
        has_end      = (o_eop && o_end >= o_start) || n_eop;
        end_in_older = o_eop && o_end >= o_start;
        first        = o_first;
        kind         = older_kind;
      end else begin
        has_end      = o_eop || n_eop;
        end_in_older = o_eop;
        first        = {3'b000, ctx_first};
        kind         = ctx_kind;
      end
      end_pos  = end_in_older ? o_end : n_end;
      in_frame = (newer_owns || older_owns || prev_owns) && (!has_end || i[5:0] <= end_pos);
      lcrc     = in_frame && has_end && i[5:0] == end_pos;
      payload  = in_frame && !lcrc && i[5:0] >= first;

      // targets that do not depend on the data
      own_target = 6'd0;
      if (newer_owns) begin
        own_target[T_NEWER] = 1'b1;
      end else if (older_owns) begin
        own_target[T_OLDER] = 1'b1;
      end else begin
        own_target[T_PREV] = 1'b1;
      end

      here_target = 6'd0;
      if (o_sop && o_start >= i[5:0]) begin
        here_target[T_OLDER] = 1'b1;
      end else if (n_sop && n_start >= i[5:0]) begin
        here_target[T_NEWER] = 1'b1;
      end else begin
        here_target[T_BEYOND] = 1'b1;
      end

      end_target = 6'd0;
      if (!has_end) begin
        end_target[T_SKIP] = 1'b1;
      end else if (end_in_older) begin
        end_target = land_older_target;
      end else begin
        end_target = land_newer_target;
      end

      skip_sel[i] = {in_frame && has_end && !end_in_older, in_frame && has_end && end_in_older};

      if (i == 16) begin
        entry_passive = !payload;
        entry_target  = (in_frame && !lcrc) ? own_target : here_target;
      end

      // message header fields
      length     = {1'b0, dw[i][2:0]} + 4'd1;
      class_code = dw[i][5:3];
      agent      = dw[i][8:6];
      pad        = class_code == CLASS_PAD;

      flags      = '0;
      step[i]    = 4'd0;
      target[i]  = 6'd0;
      last       = 1'b0;
      trunc      = 1'b0;
      ok         = 1'b1;
      ends_early = 1'b0;

      if (!payload) begin
        // idle, F0, header or LCRC DW
        target[i]  = (in_frame && !lcrc) ? own_target : here_target;
        ends_early = i < 16;
      end else if (kind == KIND_COH) begin
        last  = has_end && ({2'b00, i[5:0]} + {4'b0000, length}) >= {2'b00, end_pos};
        trunc = has_end && ({2'b00, i[5:0]} + {4'b0000, length}) > {2'b00, end_pos};
        ok    = pad || has_end || (i + length <= 32);
        flags[F_ANN] = !pad && class_code <= 3'd2 && agent <= 3'd5 && !trunc;
        if (pad || last) begin
          target[i] = end_target;
        end else begin
          target[i][T_LOCAL] = 1'b1;
          step[i] = length;
        end
        ends_early = flags[F_ANN] ? (i + length <= 16) : (i < 16);
      end else if (kind == KIND_CFG) begin
        last  = has_end && (i[5:0] + 6'd2) >= end_pos;
        trunc = has_end && (i[5:0] + 6'd2) > end_pos;
        ok    = has_end || (i + 2 <= 32);
        flags[F_CFG]     = 1'b1;
        flags[F_CFGEMIT] = !trunc;
        if (last) begin
          target[i] = end_target;
        end else begin
          target[i][T_LOCAL] = 1'b1;
          step[i] = 4'd2;
        end
        ends_early = i + 2 <= 16;
      end else begin
        // payload of a TLP that is not walked
        target[i]  = end_target;
        ends_early = i < 16;
      end

      flags[F_TAKE_HIGH] = ok;
      flags[F_TAKE_LOW]  = ok && ends_early;

      rec[i].hdr   = dw[i][8:0];
      rec[i].flags = flags;
      rec[i].n1    = '0;
      for (int l = 1; l <= 8; l++) begin
        if (step[i] == l[3:0]) begin
          rec[i].n1 = pos_at(i[5:0] + l[5:0]);
        end
      end
      for (int t = T_PREV; t <= T_SKIP; t++) begin
        rec[i].n1 |= target_pos[t] & {POS_W{target[i][t]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry point of the newer beat
  // --------------------------------------------------------------------------

  // A walk that waits beyond the window enters the newer beat here. The
  // jump over idle, F0, header and LCRC DWs is made now from the markers
  // alone, so that it does not take one of the walk's lanes.
  always_comb begin
    land_entry = pos_at(6'd16);
    if (entry_passive) begin
      land_entry = '0;
      for (int t = T_PREV; t <= T_BEYOND; t++) begin
        land_entry |= target_pos[t] & {POS_W{entry_target[t]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Second pass: records of each entry's successor
  // --------------------------------------------------------------------------

  rec_t at_prev;
  rec_t at_older;
  rec_t at_newer;

  always_comb begin
    at_prev  = '0;
    at_older = '0;
    at_newer = '0;
    for (int j = 0; j < 5; j++) begin
      if (ctx_first == j[2:0]) begin
        at_prev = rec[j];
      end
    end
    for (int j = 5; j < 21; j++) begin
      if (o_first == j[5:0]) begin
        at_older = rec[j];
      end
    end
    for (int j = 21; j < 32; j++) begin
      if (n_first == j[5:0]) begin
        at_newer = rec[j];
      end
    end
  end

  // A step inside a frame moves by at most eight DWs, so a successor is one
  // of eight neighbours or the first payload DW of a frame, never any DW.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rec_t successor;

      successor = '0;
      for (int l = 1; l <= 8; l++) begin
        if (i + l < 32) begin
          successor |= rec[(i + l) % 32] & {$bits(rec_t){target[i][T_LOCAL] && step[i] == l[3:0]}};
        end
      end
      successor |= at_prev  & {$bits(rec_t){target[i][T_PREV]}};
      successor |= at_older & {$bits(rec_t){target[i][T_OLDER]}};
      successor |= at_newer & {$bits(rec_t){target[i][T_NEWER]}};

      entry[i] = {skip_sel[i], successor.hdr, successor.flags, rec[i].flags, successor.n1, rec[i].n1};
    end
  end

  // --------------------------------------------------------------------------
  // Frame context at the start of the newer beat
  // --------------------------------------------------------------------------

  always_comb begin
    next_open  = 1'b0;
    next_first = 3'd0;
    next_kind  = KIND_OTHER;
    if (o_sop) begin
      next_open  = !(o_eop && o_end >= o_start);
      next_first = (o_first > 6'd16) ? 3'(o_first - 6'd16) : 3'd0;
      next_kind  = older_kind;
    end else if (ctx_open) begin
      next_open  = !o_eop;
      next_kind  = ctx_kind;
    end
  end

endmodule
