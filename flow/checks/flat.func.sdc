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

# --------------------------------------------------------------------------
# Agent port budgets against the top's own registers
# --------------------------------------------------------------------------

# The top's sign-off counts these budgets from the mean clock arrival of the
# top's registers; the flat session's mean would take in the partitions'
# (top_reference in load.tcl). The values are those of the top's functional
# constraints.
set top_core [top_reference core_clk]
set agent_in  [get_ports agt*_ready]
set agent_out [get_ports {agt*_valid agt*_flit* agt*_tag*}]
unset_input_delay -clock core_clk $agent_in
unset_output_delay -clock core_clk $agent_out
set_input_delay {*}$top_core -max 320 $agent_in
set_input_delay {*}$top_core -min 0 $agent_in
set_output_delay {*}$top_core -max 320 $agent_out
set_output_delay {*}$top_core -min 0 $agent_out
