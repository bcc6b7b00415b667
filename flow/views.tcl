# ==========================================================================
# views.tcl: partition LEF and timing view of one corner
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb [file tail $::env(VIEW_SDC)]

# Only this corner's Liberty is loaded, so the view carries its own
# clock-to-output and checks, and not the slow corner's.
set corner $::env(CORNERS)

# A routed stage is timed on its extracted wires and its built trees, so
# the arcs take in the partition's own clock insertion. A placed stage has
# no tree yet and keeps ideal clocks.
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" } {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

write_timing_model -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
