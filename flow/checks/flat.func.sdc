# ==========================================================================
# flat.func.sdc: partition exceptions in the flat block, functional mode
# ==========================================================================

# Read after the top's functional constraints. The partitions' own files name
# their ports, which are hierarchical pins here, so their exceptions are
# given again on clocks and hierarchical pins.

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

# The receive buffer macros have a typical view only, so they carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# --------------------------------------------------------------------------
# Crossings between the core clock and each link clock
# --------------------------------------------------------------------------

# Gray pointers, the core reset into the link reset synchronizer, the credit
# counts and the partition's link reset cross here. At each level one core
# period bounds them, and across the hierarchy it bounds the whole crossing.
foreach port {0 1 2 3} {
    set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk$port]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk$port]
}
