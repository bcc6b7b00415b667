# ==========================================================================
# flat.shift.sdc: partition derates in the flat block, shift mode
# ==========================================================================

# Read after the top's shift constraints, which reach into the partitions
# through the clock muxes and the case analysis on the scan ports.

# The receive buffer macros have a typical view only, so they carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# --------------------------------------------------------------------------
# Tester budgets against the top's own registers
# --------------------------------------------------------------------------

# The top's sign-off counts the tester's budgets from the mean clock arrival
# of the top's registers; the flat session's mean would take in the
# partitions' (top_reference in load.tcl). The values are those of the
# top's shift constraints.
set top_tester [top_reference scan_clk]
set tester_in  [get_ports {scan_in* core_rst_n lnk_rst_n* rx* agt*_ready core_clk lnk_clk*}]
set tester_out [get_ports {scan_out* ack* crd* agt*_valid agt*_flit* agt*_tag*}]
unset_input_delay -clock scan_clk $tester_in
unset_output_delay -clock scan_clk $tester_out
set_input_delay {*}$top_tester -max 5000 $tester_in
set_input_delay {*}$top_tester -min 0 $tester_in
set_output_delay {*}$top_tester -max 5000 $tester_out
set_output_delay {*}$top_tester -min 0 $tester_out
