# ==========================================================================
# views.tcl: partition LEF and timing view of one corner
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb [file tail $::env(VIEW_SDC)]

# Only this corner's Liberty is loaded, so the view carries its own
# clock-to-output and checks, and not the slow corner's.
set corner $::env(CORNERS)

# ----------------------------------------------------------------------------
# Scan ports left free
# ----------------------------------------------------------------------------

# The top times both modes with this one view, so the view must keep the
# arcs of scan_en and scan_mode and the shift paths of the chains. A
# constant on either port would drop them without a word, so the session
# stops if any scan flop sees SE at a fixed value.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
set held 0
foreach cell $scan_flops {
  set pin [get_pins -quiet [get_full_name $cell]/SE]
  if { $pin eq "" || [sta::pin_sim_logic_value $pin] in {0 1} } {
    incr held
  }
}
if { [llength $scan_flops] == 0 || $held > 0 } {
  puts "Error: $held of [llength $scan_flops] scan flops see SE held at a constant"
  exit 1
}
puts "View: SE free on [llength $scan_flops] scan flops"

# ----------------------------------------------------------------------------
# Wires and clocks
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
