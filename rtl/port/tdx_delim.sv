// ==========================================================================
// tdx_delim.sv: message delimiter of the port partition
// ==========================================================================

module tdx_delim import tdx_pkg::*; #(
  parameter int SLICES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              flush,

  input  logic                              rb_avail,
  output logic                              rb_read,
  input  logic [511:0]                      rb_data,
  input  logic [9:0]                        rb_meta,

  input  logic [5:0]                        agt_enable,
  input  logic [LANES-1:0]                  gnt_valid,

  output logic [LANES-1:0]                  ann_valid,
  output logic [LANES-1:0][2:0]             ann_agent,
  output logic [LANES-1:0][1:0]             ann_class,
  output logic [LANES-1:0]                  ann_drop,

  output logic [2:0][511:0]                 window_data,
  output logic [SLICES-1:0]                 window_high,
  output logic [LANES-1:0]                  lane_need,
  output logic [SLICES-1:0][LANES-1:0][4:0] lane_offset,
  output logic [LANES-1:0][2:0]             lane_last,
  output logic                              cfg_take,

  output logic                              quiet
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam int POS_W   = 21;
  localparam int HI      = 16;
  localparam int SKIP    = 20;
  localparam int ENTRY_W = 63;

  // table entry fields, as packed by the next-start table
  localparam int E_N1         = 0;
  localparam int E_N2         = 21;
  localparam int E_FLAGS      = 42;
  localparam int E_NEXT_FLAGS = 47;
  localparam int E_NEXT_HDR   = 52;
  localparam int E_SKIP_SEL   = 61;
  localparam int LEVELS  = (LANES + 1) / 2;
  localparam int SLOT_W  = $clog2(SLOTS + 1);
  localparam int LANE_W  = $clog2(LANES + 1);

  typedef logic [POS_W-1:0]   pos_t;
  typedef logic [ENTRY_W-1:0] entry_t;

  // one table entry as the walk sees it
  typedef struct packed {
    logic [1:0] skip_sel;
    logic [8:0] next_hdr;
    logic       next_cfgemit;
    logic       next_ann;
    logic       next_cfg;
    logic       next_take_low;
    logic       next_take_high;
    logic [8:0] hdr;
    logic       cfgemit;
    logic       ann;
    logic       cfg;
    logic       take_low;
    logic       take_high;
    pos_t       n2;
    pos_t       n1;
  } view_t;

  function automatic pos_t pos_at(input logic [5:0] value);
    pos_t result;
    result = '0;
    result[value[3:0]] = 1'b1;
    result[HI + value[5:4]] = 1'b1;
    return result;
  endfunction

  // Moving a position by one beat only rotates its predecoded beat field.
  function automatic pos_t pos_up(input pos_t value);
    return {value[SKIP], value[HI+2:HI], 1'b0, value[15:0]};
  endfunction

  function automatic pos_t pos_down(input pos_t value);
    return {value[SKIP], 1'b0, value[HI+3:HI+1], value[15:0]};
  endfunction

  function automatic entry_t entry_up(input entry_t value);
    entry_t result;
    result = value;
    result[E_N1 +: POS_W] = pos_up(value[E_N1 +: POS_W]);
    result[E_N2 +: POS_W] = pos_up(value[E_N2 +: POS_W]);
    return result;
  endfunction

  // Entries of X are only walked from X, where every message ends within
  // the pair, so both take flags become the one for the whole pair.
  function automatic entry_t entry_down(input entry_t value);
    entry_t result;
    result = value;
    result[E_N1 +: POS_W]     = pos_down(value[E_N1 +: POS_W]);
    result[E_N2 +: POS_W]     = pos_down(value[E_N2 +: POS_W]);
    result[E_FLAGS + 1]      = value[E_FLAGS];
    result[E_NEXT_FLAGS + 1] = value[E_NEXT_FLAGS];
    return result;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] result;
    result = '0;
    for (int b = 0; b < 16; b++) begin
      result |= onehot[b] ? b[3:0] : 4'd0;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Beat queue behind the receive buffer
  // --------------------------------------------------------------------------

  logic [2:0]            queue_valid;
  logic [2:0][511:0]     queue_data;
  logic [2:0][9:0]       queue_meta;
  logic                  read_pending;
  logic                  shift;

  // Three entries let a beat be read every cycle while the window moves
  // every cycle, because a read is only known to land two cycles later.
  // Flush is left out on purpose: it arrives late, the receive buffer gives
  // rb_flush priority over rb_read, and the beat in flight is dropped here.
  assign rb_read = rb_avail && !queue_valid[2] && !(queue_valid[1] && read_pending);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rb_read;
    end
  end

  logic [2:0] queue_keep;
  logic [2:0] queue_fill;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      queue_keep[i] = shift ? (i < 2 ? queue_valid[(i + 1) % 3] : 1'b0) : queue_valid[i];
    end
    for (int i = 0; i < 3; i++) begin
      queue_fill[i] = read_pending && !queue_keep[i] && (i == 0 || queue_keep[(i + 2) % 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_keep | queue_fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (queue_fill[i]) begin
        queue_data[i] <= rb_data;
        queue_meta[i] <= rb_meta;
      end else if (shift && i < 2) begin
        queue_data[i] <= queue_data[(i + 1) % 3];
        queue_meta[i] <= queue_meta[(i + 1) % 3];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window: beats X, Y, Z, with table halves for X and for the pair Y, Z
  // --------------------------------------------------------------------------

  logic [511:0]          beat_x;
  logic [511:0]          beat_y;
  logic [511:0]          beat_z;
  logic [9:0]            meta_z;
  logic                  ctx_open;
  logic [2:0]            ctx_first;
  logic [1:0]            ctx_kind;
  entry_t [15:0]         table_x;
  entry_t [31:0]         table_yz;
  pos_t [1:0]            land_x;
  pos_t [1:0]            land_yz;

  logic [31:0][62:0]     next_entry;
  pos_t [1:0]            next_land;
  pos_t                  next_entry_land;
  logic                  next_open;
  logic [2:0]            next_first;
  logic [1:0]            next_kind;

  tdx_next_table u_table (
    .older_data (beat_z),
    .older_meta (meta_z),
    .newer_data (queue_data[0]),
    .newer_meta (queue_meta[0]),
    .ctx_open   (ctx_open),
    .ctx_first  (ctx_first),
    .ctx_kind   (ctx_kind),
    .entry      (next_entry),
    .land_older (next_land[0]),
    .land_newer (next_land[1]),
    .land_entry (next_entry_land),
    .next_open  (next_open),
    .next_first (next_first),
    .next_kind  (next_kind)
  );

  always_ff @(posedge clk) begin
    if (shift) begin
      beat_x <= beat_y;
      beat_y <= beat_z;
      beat_z <= queue_data[0];
      for (int i = 0; i < 16; i++) begin
        table_x[i] <= entry_down(table_yz[i]);
      end
      for (int i = 0; i < 32; i++) begin
        table_yz[i] <= entry_up(next_entry[i]);
      end
      land_x[0]  <= pos_down(land_yz[0]);
      land_x[1]  <= pos_down(land_yz[1]);
      land_yz[0] <= pos_up(next_land[0]);
      land_yz[1] <= pos_up(next_land[1]);
    end
  end

  // Only the frame markers of Z and the context need a reset: the walk
  // reads no table entry until the first beat has moved in behind them.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      meta_z    <= '0;
      ctx_open  <= 1'b0;
      ctx_first <= '0;
      ctx_kind  <= '0;
    end else if (shift) begin
      meta_z    <= queue_meta[0];
      ctx_open  <= next_open;
      ctx_first <= next_first;
      ctx_kind  <= next_kind;
    end
  end

  assign window_data = {beat_z, beat_y, beat_x};

  // --------------------------------------------------------------------------
  // Free lane-buffer slots
  // --------------------------------------------------------------------------

  logic [SLOT_W-1:0] free_slots;
  logic [SLOT_W-1:0] avail_slots;
  logic [LANE_W-1:0] needs_last;
  logic [LANE_W-1:0] grants_now;
  logic [LANES-1:0]  limit;

  always_comb begin
    needs_last = '0;
    grants_now = '0;
    for (int k = 0; k < LANES; k++) begin
      needs_last += LANE_W'(lane_need[k]);
      grants_now += LANE_W'(gnt_valid[k]);
    end
  end

  // The needs of the last walk are not yet in free_slots, so they are
  // taken off here from registers, ahead of the walk.
  assign avail_slots = free_slots - SLOT_W'(needs_last);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      limit[k] = avail_slots > SLOT_W'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free_slots <= SLOT_W'(SLOTS);
    end else begin
      free_slots <= avail_slots + SLOT_W'(grants_now);
    end
  end

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------

  pos_t  walk_pos;
  logic  high_mode;

  assign high_mode = !walk_pos[HI];
  assign shift     = high_mode && queue_valid[0];

  view_t [47:0] view;

  function automatic logic enabled(input logic [2:0] agent);
    logic result;
    result = 1'b0;
    for (int a = 0; a < AGENTS; a++) begin
      result |= agt_enable[a] && agent == a[2:0];
    end
    return result;
  endfunction

  always_comb begin
    for (int e = 0; e < 48; e++) begin
      entry_t raw;
      raw = (e < 16) ? table_x[e % 16] : table_yz[(e + 16) % 32];

      view[e].n1             = raw[E_N1 +: POS_W];
      view[e].n2             = raw[E_N2 +: POS_W];
      view[e].take_high      = raw[E_FLAGS];
      view[e].take_low       = raw[E_FLAGS + 1];
      view[e].cfg            = raw[E_FLAGS + 2];
      view[e].ann            = raw[E_FLAGS + 3];
      view[e].cfgemit        = raw[E_FLAGS + 4];
      view[e].next_take_high = raw[E_NEXT_FLAGS];
      view[e].next_take_low  = raw[E_NEXT_FLAGS + 1];
      view[e].next_cfg       = raw[E_NEXT_FLAGS + 2];
      view[e].next_ann       = raw[E_NEXT_FLAGS + 3];
      view[e].next_cfgemit   = raw[E_NEXT_FLAGS + 4];
      view[e].next_hdr       = raw[E_NEXT_HDR +: 9];
      view[e].skip_sel       = raw[E_SKIP_SEL +: 2];
      view[e].hdr            = window_data[e / 16][32 * (e % 16) +: 9];
    end
  end

  function automatic view_t lookup(input pos_t where);
    view_t result;
    result = '0;
    for (int e = 0; e < 48; e++) begin
      logic hit;
      hit = where[e % 16] && where[HI + e / 16];
      result |= view[e] & {$bits(view_t){hit}};
    end
    return result;
  endfunction

  // chain of message starts: level m looks up s[2m] and yields s[2m+1], s[2m+2]
  pos_t       [2*LEVELS:0]   start;
  logic       [2*LEVELS-1:0] take_flag;
  logic       [2*LEVELS-1:0] cfg_flag;
  logic       [2*LEVELS-1:0] ann_flag;
  logic       [2*LEVELS-1:0] cfgemit_flag;
  logic [2*LEVELS-1:0][8:0]  hdr;
  logic [1:0]                skip_sel;

  always_comb begin
    pos_t where;
    where    = walk_pos;
    start[0] = walk_pos;
    skip_sel = '0;
    for (int m = 0; m < LEVELS; m++) begin
      view_t hit;
      hit = lookup(where);
      if (m == 0) begin
        skip_sel = hit.skip_sel;
      end
      // A skip marker is not a message start. Its flag is cleared after the
      // lookup, where the marker bit has long arrived, not on the select.
      take_flag[2*m]      = (high_mode ? hit.take_high : hit.take_low) && !(m > 0 && where[SKIP]);
      cfg_flag[2*m]       = hit.cfg;
      ann_flag[2*m]       = hit.ann;
      cfgemit_flag[2*m]   = hit.cfgemit;
      hdr[2*m]            = hit.hdr;
      take_flag[2*m+1]    = high_mode ? hit.next_take_high : hit.next_take_low;
      cfg_flag[2*m+1]     = hit.next_cfg;
      ann_flag[2*m+1]     = hit.next_ann;
      cfgemit_flag[2*m+1] = hit.next_cfgemit;
      hdr[2*m+1]          = hit.next_hdr;
      start[2*m+1]        = hit.n1;
      start[2*m+2]        = hit.n2;
      where               = hit.n2;
    end
  end

  // lanes taken this cycle
  logic [LANES-1:0] accept;
  logic [LANES-1:0] taken;

  // A configuration pair is only taken first and ends the group, so that
  // one pair at most reaches the configuration output per cycle.
  always_comb begin
    logic run;
    accept[0] = !walk_pos[SKIP] && take_flag[0] && limit[0];
    run       = accept[0];
    taken[0]  = run;
    for (int k = 1; k < LANES; k++) begin
      accept[k] = take_flag[k] && !cfg_flag[k] && !cfg_flag[0] && limit[k];
      run       = run && accept[k];
      taken[k]  = run;
    end
  end

  // next position
  pos_t skip_next;
  pos_t walk_next;
  logic enter;

  // A walk waiting on DW 0 of the beat behind the window lands on the
  // beat's entry point as the beat moves in.
  assign enter = walk_pos[HI+3] && walk_pos[0] && !walk_pos[SKIP] && shift;

  always_comb begin
    if (skip_sel[0]) begin
      skip_next = high_mode ? land_yz[0] : land_x[0];
    end else if (skip_sel[1]) begin
      skip_next = high_mode ? land_yz[1] : land_x[1];
    end else begin
      skip_next = high_mode ? pos_at(6'd47) : pos_at(6'd31);
      skip_next[SKIP] = 1'b1;
    end
  end

  // The walk stops at the first start it does not take. The window shift is
  // known early, so every candidate is moved before the late selection.
  always_comb begin
    logic [LANES:0] pick;
    pick[0] = !walk_pos[SKIP] && !accept[0] && !enter;
    for (int k = 1; k < LANES; k++) begin
      pick[k] = taken[k-1] && !accept[k];
    end
    pick[LANES] = taken[LANES-1];

    walk_next = walk_pos[SKIP] ? (shift ? pos_down(skip_next) : skip_next) : '0;
    walk_next |= pos_up(next_entry_land) & {POS_W{enter}};
    for (int k = 0; k <= LANES; k++) begin
      walk_next |= (shift ? pos_down(start[k]) : start[k]) & {POS_W{pick[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      walk_pos <= pos_at(6'd48);
    end else begin
      walk_pos <= walk_next;
    end
  end

  // --------------------------------------------------------------------------
  // Announcements and crossbar controls (registered at the end of the walk)
  // --------------------------------------------------------------------------

  // The partition's pins have a copy of their own, free to sit at the edge,
  // while the walk's copy stays beside the slot count that reads it.
  logic [LANES-1:0] ann_taken;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ann_taken <= '0;
      ann_valid <= '0;
      cfg_take  <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        ann_taken[k] <= taken[k] && ann_flag[k];
        ann_valid[k] <= taken[k] && ann_flag[k];
      end
      cfg_take <= taken[0] && cfgemit_flag[0];
    end
  end

  // The crossbar selects are kept once per bit slice of the crossbar, so
  // synthesis must not merge these copies.
  always_ff @(posedge clk) begin
    for (int c = 0; c < SLICES; c++) begin
      window_high[c] <= high_mode && !shift;
      for (int k = 0; k < LANES; k++) begin
        lane_offset[c][k] <= {high_mode ? start[k][HI+2] : start[k][HI+1], encode16(start[k][15:0])};
      end
    end
    for (int k = 0; k < LANES; k++) begin
      ann_agent[k] <= hdr[k][8:6];
      ann_class[k] <= hdr[k][4:3];
      ann_drop[k]  <= !enabled(hdr[k][8:6]);
      lane_last[k] <= (k == 0 && cfgemit_flag[0]) ? 3'd1 : hdr[k][2:0];
    end
  end

  // The enable mask arrives late, so it only meets the decoded agent in the
  // last gate before the drop register, and a kept message's slot need is
  // formed after the registers, out of the walk's loop.
  assign lane_need = ann_taken & ~ann_drop;

  // --------------------------------------------------------------------------
  // Quiet: the walk would repeat its last cycle exactly
  // --------------------------------------------------------------------------

  pos_t walk_prev;
  logic walk_moved;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      walk_moved <= 1'b1;
    end else begin
      walk_moved <= shift || taken[0] || !limit[LANES-1];
    end
    walk_prev <= walk_pos;
  end

  assign quiet = !walk_moved && walk_prev == walk_pos && !read_pending && !queue_valid[0];

endmodule
