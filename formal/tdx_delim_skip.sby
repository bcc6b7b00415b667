# ==========================================================================
# tdx_delim_skip.sby: skip markers of the delimiter's walk
# ==========================================================================

[options]
mode prove
depth 2

[engines]
abc pdr

[script]
read_slang --top tdx_delim --single-unit tdx_pkg.sv tdx_next_table.sv tdx_delim.sv tdx_delim_skip.sv
prep -top tdx_delim
setundef -zero -init

[files]
../rtl/tdx_pkg.sv
../rtl/port/tdx_next_table.sv
../rtl/port/tdx_delim.sv
tdx_delim_skip.sv
