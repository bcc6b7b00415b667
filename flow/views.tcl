# ==========================================================================
# views.tcl: partition LEF and timing view of one corner
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb [file tail $::env(VIEW_SDC)]
estimate_parasitics -placement

# The clock tree is not built yet, so the view carries ideal clocks.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
