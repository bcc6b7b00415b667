# ==========================================================================
# tdx_delim_top30.sby: walk against the table of mutant top30
# ==========================================================================

[tasks]
proof
short
reach

[options]
proof: mode prove
proof: depth 1
short: mode bmc
short: depth 7
reach: mode cover
reach: depth 10

[engines]
~short: smtbmc yices
short: smtbmc --keep-going yices

# The beat data and the lane limit are cut free in every cycle. That covers
# every stream and every slot count, so a proof here holds for the design.
[script]
~short: read_slang --top tdx_delim --single-unit tdx_pkg.sv tdx_next_table.sv tdx_next_table_top30.sv tdx_delim.sv tdx_delim_top30.sv
short: read_slang --top tdx_delim --single-unit -D TOP30_MIN_DW=4 tdx_pkg.sv tdx_next_table.sv tdx_next_table_top30.sv tdx_delim.sv tdx_delim_top30.sv
prep -top tdx_delim
cutpoint tdx_delim/w:beat_z tdx_delim/w:queue_data tdx_delim/w:limit
setundef -zero -init

[files]
../rtl/tdx_pkg.sv
../rtl/port/tdx_next_table.sv
../rtl/port/tdx_delim.sv
../build/formal/top30/tdx_next_table_top30.sv
tdx_delim_top30.sv
