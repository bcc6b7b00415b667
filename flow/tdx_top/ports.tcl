# ==========================================================================
# ports.tcl: port buffers back to their pins, then setup repair
# ==========================================================================

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The strips between the block edge and the partitions are thinner than a
# placement bin, so global placement spreads the port buffers there over the
# partitions and legalization then drops them into the channels. Each port
# buffer is moved to its pin here, link port buffers join the fence of the
# strip under their partition, and detailed placement settles them.

set block [ord::get_db_block]
set die   [$block getDieArea]
set inset [ord::microns_to_dbu 0.6]

source $::env(FLOORPLAN_VALUES)
lassign $::floorplan(partition_size) port_width

set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net == "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] || [$buffer isFixed] } {
    continue
  }
  lassign [$port getFirstPinLocation] found x y
  if { !$found } {
    continue
  }
  set index 0
  foreach place $::floorplan(partition_places) {
    set from [ord::microns_to_dbu [lindex $place 0]]
    set to   [ord::microns_to_dbu [expr { [lindex $place 0] + $port_width }]]
    if { $y < [$die yMin] + $inset && $x >= $from && $x <= $to } {
      [$block findGroup link_ports$index] addInst $buffer
    }
    incr index
  }
  set x [expr { max([$die xMin] + $inset, min($x, [$die xMax] - $inset - [[$buffer getMaster] getWidth])) }]
  set y [expr { max([$die yMin] + $inset, min($y, [$die yMax] - $inset - [[$buffer getMaster] getHeight])) }]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 940 "ports: $moved port buffers moved to their pins"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Every wire between a far partition and the top region crosses the inner
# partition, where no repeater can stand, on its way of about 400 um to the
# centre. The repair before detailed placement buffers for slew alone, with
# small buffers, which left such paths up to 115 ps short. Setup is repaired
# here, on the wires of global placement, before the cells are legalized.
estimate_parasitics -placement
repair_design_helper
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
