# ==========================================================================
# clock.tcl: clock mux, the ten gates and their enable registers
# ==========================================================================

# The ten gates stand in one row under the clock entry, below the room at
# the banks' pin edges, so that their outputs differ only by the gates
# themselves. They are ordered by the place of what they drive along the
# block, so that their trunks leave the row without crossing. The cells are
# found by what they drive, so their names don't matter. Each gate's enable
# registers (the clock control's scope of its region) are fixed beside the
# gate, because its enable is one gate level from them.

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

set entry  [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set centre [microns [expr { ([$entry xMin] + [$entry xMax]) / 2 }]]
set lowest [tcl::mathfunc::min {*}[lmap place $::floorplan(bank_places) { lindex $place 1 }]]
set gate_y [expr { $lowest - $::floorplan(bank_pin_room) - 2.0 }]
set gate_pitch 2.7

# Each gate with its region and the place along the block of what it drives
set gates {}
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
    set port [lsearch -exact $partitions $target]
    set bank [lsearch -exact $banks $target]
    if { $port >= 0 } {
      set x [microns [lindex [[[$load getInst] findITerm core_clk] getAvgXY] 1]]
      lappend gates [list $x $inst $port]
      break
    }
    if { $bank >= 0 } {
      set queue [expr { $bank / 2 }]
      lassign [lindex $::floorplan(queue_spans) $queue] from to
      lappend gates [list [expr { ($from + $to) / 2.0 }] $inst [expr { [llength $partitions] + $queue }]]
      break
    }
  }
}

set placed 0
set enables 0
set index 0
foreach entry [lsort -real -index 0 $gates] {
  lassign $entry target inst region
  set x [expr { $centre + ($index - ([llength $gates] - 1) / 2.0) * $gate_pitch }]
  place_fixed $block $inst $x $gate_y
  incr placed
  incr index

  # The fresh flags of a partition's region go beside their readers
  # (edges.tcl): the allocator's to the top region's side of the crossing,
  # the configuration decode's level with the partition's configuration pins.
  set targets {}
  foreach register [registers_named $block [list "u_clk_ctl.g_region\[$region\]."]] {
    if { ![string match {*.g_fresh.*} [plain_name $register]] } {
      lappend targets [list $register $x [expr { $gate_y - 2.0 }]]
    }
  }
  incr enables [fix_in_strip $block $targets [expr { $x - 8.0 }] [expr { $x + 8.0 }]]
}

# ----------------------------------------------------------------------------
# Clock mux under the core_clk pin
# ----------------------------------------------------------------------------

incr placed [fix_port_load $block core_clk 3.0]

utl::info FLW 932 "clock: $placed clock cells fixed at their planned places"
utl::info FLW 934 "clock: $enables enable registers fixed beside their gates"
