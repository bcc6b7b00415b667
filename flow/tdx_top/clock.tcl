# ==========================================================================
# clock.tcl: clock mux, the ten gates and their enable registers
# ==========================================================================

# The trunk is drawn between fixed points: the mux under the core_clk pin,
# one gate beside each partition's core_clk pin and one under each queue.
# The cells are found by what they drive, so their names don't matter.
# Each gate's enable registers (the clock control's scope of its region)
# are then fixed beside the gate, because its enable is one gate from them
# and their wake and idle inputs come from the same region.

source $::env(FLOORPLAN_VALUES)
source [file join [file dirname [info script]] .. fixed_cells.tcl]
source [file join [file dirname [info script]] groups.tcl]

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
set enables 0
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
      set place [lindex $::floorplan(partition_places) $port]
      set pin [[$load getInst] findITerm core_clk]
      lassign [$pin getAvgXY] found pin_x pin_y
      set gap [expr { [lindex $place 2] eq "MY" ? -3.0 : 1.5 }]
      place_fixed $block $inst [expr { [microns $pin_x] + $gap }] [microns $pin_y]
      incr placed

      lassign [edge_strip $place $::floorplan(partition_size) $::floorplan(bank_halo) 9.72] x0 x1
      set side [expr { [lindex $place 2] eq "MY" ? $x1 : $x0 }]
      # The fresh flags go beside their readers (edges.tcl): the allocator's
      # to the top region's side of the crossing, the configuration decode's
      # level with the partition's configuration pins.
      set targets {}
      foreach register [registers_named $block [list "u_clk_ctl.g_region\[$port\]."]] {
        if { ![string match {*.g_fresh.*} [plain_name $register]] } {
          lappend targets [list $register $side [microns $pin_y]]
        }
      }
      incr enables [fix_in_strip $block $targets $x0 $x1]
      break
    }

    # Queue gate: under the middle of the queue's lower bank.
    if { $bank >= 0 } {
      set queue [expr { $bank / 2 }]
      lassign [lindex $::floorplan(queue_spans) $queue] from to
      set lowest [expr { min([lindex $::floorplan(bank_places) [expr { 2 * $queue }] 1], \
                             [lindex $::floorplan(bank_places) [expr { 2 * $queue + 1 }] 1]) }]
      set x [expr { ($from + $to) / 2.0 }]
      place_fixed $block $inst $x [expr { $lowest - 2.0 }]
      incr placed

      set region [expr { [llength $partitions] + $queue }]
      set targets [lmap register [registers_named $block [list "u_clk_ctl.g_region\[$region\]."]] {
        list $register $x [expr { $lowest - 2.0 }]
      }]
      incr enables [fix_in_strip $block $targets [expr { $x - 12.0 }] [expr { $x + 12.0 }]]
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Clock mux under the core_clk pin
# ----------------------------------------------------------------------------

incr placed [fix_port_load $block core_clk 3.0]

utl::info FLW 932 "clock: $placed clock cells fixed at their planned places"
utl::info FLW 934 "clock: $enables enable registers fixed beside their gates"
