// ==========================================================================
// tdx_delim_skip.sv: skip positions of the delimiter's walk
// ==========================================================================

module tdx_delim_skip (
  input logic                  clk,
  input logic [20:0]           walk_pos,
  input logic [15:0][62:0]     table_x,
  input logic [31:0][62:0]     table_yz,
  input logic [1:0][20:0]      land_x,
  input logic [1:0][20:0]      land_yz
);

  localparam int SKIP = 20;

  function automatic logic single(input logic [15:0] bits);
    logic seen;
    logic twice;
    seen  = 1'b0;
    twice = 1'b0;
    for (int b = 0; b < 16; b++) begin
      twice |= seen && bits[b];
      seen  |= bits[b];
    end
    return !twice;
  endfunction

  // A position holds at most one DW and one beat, and a skip marker only
  // ever sits on the last DW of a beat.
  function automatic logic skip_ok(input logic [20:0] value);
    return single(value[15:0]) && single({12'd0, value[19:16]}) && (!value[SKIP] || value[15:0] == 16'h8000);
  endfunction

  // walk and landing points
  always_comb begin
    assert (skip_ok(walk_pos));
    for (int k = 0; k < 2; k++) begin
      assert (skip_ok(land_x[k]) && !land_x[k][SKIP]);
      assert (skip_ok(land_yz[k]) && !land_yz[k][SKIP]);
    end
  end

  // next-start fields of every table entry
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      assert (skip_ok(table_x[e][0 +: 21]));
      assert (skip_ok(table_x[e][21 +: 21]));
    end
    for (int e = 0; e < 32; e++) begin
      assert (skip_ok(table_yz[e][0 +: 21]));
      assert (skip_ok(table_yz[e][21 +: 21]));
    end
  end

endmodule

bind tdx_delim tdx_delim_skip u_skip (
  .clk      (clk),
  .walk_pos (walk_pos),
  .table_x  (table_x),
  .table_yz (table_yz),
  .land_x   (land_x),
  .land_yz  (land_yz)
);
