// ==========================================================================
// tdx_delim_top30.sv: walk never reads a table entry of mutant top30
// ==========================================================================

`ifndef TOP30_MIN_DW
`define TOP30_MIN_DW 6
`endif

module tdx_delim_top30 (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  flush,
  input logic                  shift,
  input logic [511:0]          older_data,
  input logic [9:0]            older_meta,
  input logic [511:0]          newer_data,
  input logic [9:0]            newer_meta,
  input logic                  ctx_open,
  input logic [2:0]            ctx_first,
  input logic [1:0]            ctx_kind,
  input logic [31:0][62:0]     next_entry,
  input logic [1:0][20:0]      next_land,
  input logic [20:0]           next_entry_land,
  input logic                  next_open,
  input logic [2:0]            next_first,
  input logic [1:0]            next_kind,
  input logic [15:0][62:0]     table_x,
  input logic [31:0][62:0]     table_yz,
  input logic [1:0][20:0]      land_x,
  input logic [1:0][20:0]      land_yz,
  input logic [20:0]           walk_pos
);

  localparam int MIN_DW = `TOP30_MIN_DW;

  // position and entry fields, as in the delimiter
  localparam int HI          = 16;
  localparam int SKIP        = 20;
  localparam int N1          = 0;
  localparam int N2          = 21;
  localparam int TAKE_HIGH   = 42;
  localparam int TAKE_LOW    = 43;
  localparam int N_TAKE_HIGH = 47;
  localparam int N_TAKE_LOW  = 48;

  // --------------------------------------------------------------------------
  // Committed stream at the delimiter
  // --------------------------------------------------------------------------

  // The beats are checked as each moves into Z, in the order they were read.
  // A beat still in the queue is checked when it moves on, and the tables
  // that the walk reads are only loaded with that move.
  logic       entering;
  logic       sop;
  logic       eop;
  logic [4:0] start;
  logic [4:0] stop;
  logic       whole;
  logic       open_q;
  logic [4:0] count_q;

  assign entering = shift && rst_n && !flush;
  assign sop      = newer_meta[9];
  assign start    = {1'b0, newer_meta[8:5]};
  assign eop      = newer_meta[4];
  assign stop     = {1'b0, newer_meta[3:0]};
  assign whole    = !open_q && sop && eop && start <= stop;

  // The link side rolls back a frame that a start marker cuts, that is lost
  // or that ends shorter than MIN_DW, and clears its start marker or writes
  // over its first beat, so no such frame reaches the delimiter with its
  // start. End markers without an open frame stay free, since they follow a
  // flush.
  always_comb begin
    if (entering) begin
      if (open_q && sop) begin
        assume (eop && start > stop);
      end
      if (open_q && eop) begin
        assume (count_q + stop + 5'd1 >= 5'(MIN_DW));
      end
      if (whole) begin
        assume (stop - start + 5'd1 >= 5'(MIN_DW));
      end
    end
  end

  // DWs of the open frame up to the end of Z, held at MIN_DW
  function automatic logic [4:0] held(input logic [5:0] value);
    return (value >= 6'(MIN_DW)) ? 5'(MIN_DW) : value[4:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      open_q  <= 1'b0;
      count_q <= '0;
    end else if (entering) begin
      if (sop && !whole) begin
        open_q  <= 1'b1;
        count_q <= held(6'd16 - {1'b0, start});
      end else if (sop || eop) begin
        open_q  <= 1'b0;
      end else if (open_q) begin
        count_q <= held({1'b0, count_q} + 6'd16);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mutant table beside the design's own
  // --------------------------------------------------------------------------

  logic [31:0][62:0] top30_entry;
  logic [1:0][20:0]  top30_land;
  logic [20:0]       top30_entry_land;
  logic              top30_open;
  logic [2:0]        top30_first;
  logic [1:0]        top30_kind;

  tdx_next_table_top30 u_top30 (
    .older_data (older_data),
    .older_meta (older_meta),
    .newer_data (newer_data),
    .newer_meta (newer_meta),
    .ctx_open   (ctx_open),
    .ctx_first  (ctx_first),
    .ctx_kind   (ctx_kind),
    .entry      (top30_entry),
    .land_older (top30_land[0]),
    .land_newer (top30_land[1]),
    .land_entry (top30_entry_land),
    .next_open  (top30_open),
    .next_first (top30_first),
    .next_kind  (top30_kind)
  );

  always_comb begin
    assert (top30_land == next_land && top30_entry_land == next_entry_land);
    assert (top30_open == next_open && top30_first == next_first && top30_kind == next_kind);
  end

  // --------------------------------------------------------------------------
  // Entries that differ, moved with the window
  // --------------------------------------------------------------------------

  logic [31:0] differs;
  logic [15:0] differs_x;
  logic [31:0] differs_yz;
  logic [47:0] differs_view;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      differs[i] = top30_entry[i] != next_entry[i];
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      differs_x  <= differs_yz[15:0];
      differs_yz <= differs;
    end
  end

  assign differs_view = {differs_yz, differs_x};

  // --------------------------------------------------------------------------
  // The walk's lookup
  // --------------------------------------------------------------------------

  // Every output of the walk comes from the one entry that walk_pos hits, so
  // while that entry is alike in both tables the two designs stay in step.
  // With more than two lanes the walk looks up further entries a cycle.
  always_comb begin
    assert (tdx_pkg::LANES == 2);
    for (int e = 0; e < 48; e++) begin
      assert (!(walk_pos[e % 16] && walk_pos[HI + e / 16] && differs_view[e]));
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // The assertions below make the lookup check inductive. A beat is low when
  // a frame starts in its DW 0, 1 or 2, which is where the entries differ.
  // Beats are live from their move into Z after a reset or flush, and only
  // live beats hold entries that the walk can reach.
  logic [9:0] meta_y_q;
  logic [9:0] meta_x_q;
  logic       live_x;
  logic       live_yz;

  always_ff @(posedge clk) begin
    if (shift) begin
      meta_y_q <= older_meta;
      meta_x_q <= meta_y_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      live_x  <= 1'b0;
      live_yz <= 1'b0;
    end else if (shift) begin
      live_x  <= live_yz;
      live_yz <= 1'b1;
    end
  end

  function automatic logic low(input logic [9:0] meta);
    return meta[9] && meta[8:5] <= 4'd2;
  endfunction

  // A position is bad on DW 2 of a low beat, or on DW 2 of the beat behind
  // the window unless the open frame forbids a start there.
  logic room;

  assign room = open_q && {1'b0, count_q} + 6'd3 <= 6'(MIN_DW);

  function automatic logic bad(input logic [20:0] where, input logic [3:0] lows);
    return where[2] && |(where[HI +: 4] & lows);
  endfunction

  function automatic logic reach(input logic [20:0] where, input logic [2:0] lives);
    return !(|(where[HI +: 3] & ~lives));
  endfunction

  function automatic logic onehot(input logic [15:0] bits);
    logic seen;
    logic twice;
    seen  = 1'b0;
    twice = 1'b0;
    for (int b = 0; b < 16; b++) begin
      twice |= seen && bits[b];
      seen  |= bits[b];
    end
    return seen && !twice;
  endfunction

  // one DW and one beat, a skip marker only on DW 15 of the beats given
  function automatic logic single(input logic [20:0] where, input logic [3:0] skips);
    return onehot(where[15:0]) && onehot({12'd0, where[HI +: 4]})
        && (!where[SKIP] || (where[15] && |(where[HI +: 4] & skips)));
  endfunction

  logic [3:0] lows;
  logic [2:0] lives;

  assign lows  = {!room, low(older_meta), low(meta_y_q), low(meta_x_q)};
  assign lives = {live_yz, live_yz, live_x};

  // stream and frame context
  always_comb begin
    assert (count_q <= 5'(MIN_DW));
    assert (open_q == next_open);
    if (next_open) begin
      assert (next_first != 3'd0 ? count_q == held(6'd5 - 6'(next_first)) : count_q >= held(6'd5));
    end
    if (ctx_open && older_meta[9]) begin
      assert (older_meta[4] && older_meta[8:5] > older_meta[3:0]);
    end
    if (ctx_open && older_meta[4] && ctx_first != 3'd0) begin
      assert (held(6'd5 - 6'(ctx_first)) + {1'b0, older_meta[3:0]} + 5'd1 >= 5'(MIN_DW));
    end
    if (!ctx_open && older_meta[9] && older_meta[4] && older_meta[8:5] <= older_meta[3:0]) begin
      assert ({1'b0, older_meta[3:0]} - {1'b0, older_meta[8:5]} + 5'd1 >= 5'(MIN_DW));
    end
  end

  // entries that differ
  always_comb begin
    assert (differs_yz[31:3] == '0 && differs_yz[1:0] == '0);
    assert (differs_x[15:3] == '0 && differs_x[1:0] == '0);
    assert (!differs_yz[2] || low(meta_y_q));
    assert (!differs_x[2] || low(meta_x_q));
  end

  // live beats
  always_comb begin
    assert (!live_x || live_yz);
    assert (walk_pos == 21'd0 || single(walk_pos, 4'b0110));
    assert (reach(walk_pos, lives));
    assert (live_yz || walk_pos == 21'd0 || walk_pos == 21'h080001);
    assert (!bad(walk_pos, lows));
    if (live_x) begin
      for (int k = 0; k < 2; k++) begin
        assert (single(land_x[k], 4'b0000) && reach(land_x[k], lives) && !bad(land_x[k], lows));
      end
    end
    if (live_yz) begin
      for (int k = 0; k < 2; k++) begin
        assert (single(land_yz[k], 4'b0000) && !land_yz[k][HI] && !bad(land_yz[k], lows));
      end
    end
  end

  // positions that the walk takes from a live entry
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      if (live_x && table_x[e][TAKE_LOW]) begin
        assert (single(table_x[e][N1 +: 21], 4'b0010) && reach(table_x[e][N1 +: 21], lives) && !bad(table_x[e][N1 +: 21], lows));
      end
      if (live_x && table_x[e][N_TAKE_LOW]) begin
        assert (single(table_x[e][N2 +: 21], 4'b0010) && reach(table_x[e][N2 +: 21], lives) && !bad(table_x[e][N2 +: 21], lows));
      end
    end
    for (int e = 0; e < 32; e++) begin
      if (live_yz && table_yz[e][TAKE_HIGH]) begin
        assert (single(table_yz[e][N1 +: 21], 4'b0100) && !table_yz[e][N1 + HI] && !bad(table_yz[e][N1 +: 21], lows));
      end
      if (live_yz && table_yz[e][N_TAKE_HIGH]) begin
        assert (single(table_yz[e][N2 +: 21], 4'b0100) && !table_yz[e][N2 + HI] && !bad(table_yz[e][N2 +: 21], lows));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------

  // The tables differ on legal streams, and the walk reaches DW 2 of a beat
  // in which a frame starts on DW 3, the nearest legal case.
  always_comb begin
    cover (live_yz && differs_yz[2]);
    cover (walk_pos[2] && walk_pos[HI + 1] && meta_y_q[9] && meta_y_q[8:5] == 4'd3);
  end

endmodule

bind tdx_delim tdx_delim_top30 u_top30_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .flush           (flush),
  .shift           (shift),
  .older_data      (beat_z),
  .older_meta      (meta_z),
  .newer_data      (queue_data[0]),
  .newer_meta      (queue_meta[0]),
  .ctx_open        (ctx_open),
  .ctx_first       (ctx_first),
  .ctx_kind        (ctx_kind),
  .next_entry      (next_entry),
  .next_land       (next_land),
  .next_entry_land (next_entry_land),
  .next_open       (next_open),
  .next_first      (next_first),
  .next_kind       (next_kind),
  .table_x         (table_x),
  .table_yz        (table_yz),
  .land_x          (land_x),
  .land_yz         (land_yz),
  .walk_pos        (walk_pos)
);
