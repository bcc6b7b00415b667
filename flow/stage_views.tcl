# ==========================================================================
# stage_views.tcl: netlist and estimated wires of one layout stage
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_NAME).odb $::env(STAGE_NAME).sdc
file mkdir $::env(STAGE_OUT)

# Clock wires after the tree are estimated as the tree step balanced them
if { $::env(STAGE_PARASITICS) eq "placement" } {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -$::env(STAGE_PARASITICS) -spef_file $::env(STAGE_OUT)/$::env(STAGE_NAME).spef

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT)/$::env(STAGE_NAME).v
