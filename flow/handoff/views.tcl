# ==========================================================================
# views.tcl: a level's abstract and timing model of one corner
# ==========================================================================

read_db $::env(HANDOFF_DB)

# One corner a session, so that the model carries this corner's own
# clock-to-output and checks
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}

# The SDC has no set_driving_cell, which the model would otherwise count
# into every arc from an input.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set design [[ord::get_db_block] getName]
write_timing_model -corner $corner $::env(HANDOFF_LIB)
puts "Wrote the timing model of $design at $corner"

if { [info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "Wrote the abstract of $design"
}
