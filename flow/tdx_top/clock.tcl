# ==========================================================================
# clock.tcl: clock mux and the ten gates at their planned places
# ==========================================================================

# The trunk is drawn between fixed points: the mux under the core_clk pin,
# one gate beside each partition's core_clk pin and one under each queue.
# The cells are found by what they drive, so their names don't matter.

source $::env(FLOORPLAN_VALUES)
source [file join [file dirname [info script]] .. fixed_cells.tcl]

set block [ord::get_db_block]

proc sorted_instances { block master } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# What each gate drives
# ----------------------------------------------------------------------------

collect_fixed $block

set partitions [sorted_instances $block tdx_port]
set banks      [sorted_instances $block fakeram7_64x256]

set placed 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm GCLK]
  if { [$output getNet] == "NULL" } {
    continue
  }

  foreach load [[$output getNet] getITerms] {
    set target [[$load getInst] getName]
    set port  [lsearch -exact $partitions $target]
    set bank  [lsearch -exact $banks $target]

    # Partition gate: outside the partition's top-facing edge, level with
    # its core_clk pin.
    if { $port >= 0 } {
      lassign [lindex $::floorplan(partition_places) $port] x y orientation
      set pin [[$load getInst] findITerm core_clk]
      lassign [$pin getAvgXY] found pin_x pin_y
      set gap [expr { $orientation eq "MY" ? -3.0 : 1.5 }]
      place_fixed $block $inst [expr { [microns $pin_x] + $gap }] [microns $pin_y]
      incr placed
      break
    }

    # Queue gate: under the middle of the queue's lower bank.
    if { $bank >= 0 } {
      set queue [expr { $bank / 2 }]
      lassign [lindex $::floorplan(queue_spans) $queue] from to
      set lowest [expr { min([lindex $::floorplan(bank_places) [expr { 2 * $queue }] 1], \
                             [lindex $::floorplan(bank_places) [expr { 2 * $queue + 1 }] 1]) }]
      place_fixed $block $inst [expr { ($from + $to) / 2.0 }] [expr { $lowest - 2.0 }]
      incr placed
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Clock mux under the core_clk pin
# ----------------------------------------------------------------------------

incr placed [fix_port_load $block core_clk 3.0]

utl::info FLW 932 "clock: $placed clock cells fixed at their planned places"
