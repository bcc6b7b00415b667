# ==========================================================================
# macros.tcl: partitions and agent queue banks of the top
# ==========================================================================

source $::env(FLOORPLAN_VALUES)

set block [ord::get_db_block]

proc instances_of { block master } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_all { block names places } {
  if { [llength $names] != [llength $places] } {
    utl::error FLW 920 "macros: [llength $names] instances against [llength $places] places"
  }
  foreach name $names place $places {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Partitions, P2 and P3 mirrored to face the top region
# ----------------------------------------------------------------------------

place_all $block [instances_of $block tdx_port] $::floorplan(partition_places)

# ----------------------------------------------------------------------------
# Link pins straight under the partition pins they feed
# ----------------------------------------------------------------------------

# Each south port then runs one short upright wire through its buffer in
# the strip under the partition.
set aligned 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if { [[$inst getMaster] getName] ne "tdx_port" } {
      continue
    }
    set box [$pin getBBox]
    if { [$box yMin] == [[$inst getBBox] yMin] } {
      set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      place_pin -pin_name [$port getName] -layer M5 -location [list $x 0] -force_to_die_boundary
      incr aligned
    }
    break
  }
}
utl::info FLW 921 "macros: $aligned link pins under their partition pins"

# ----------------------------------------------------------------------------
# Queue banks under the agent pins, two a queue in queue order
# ----------------------------------------------------------------------------

place_all $block [instances_of $block fakeram7_64x256] $::floorplan(bank_places)

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The strip under each partition holds the buffers of its link ports and
# nothing else. Without the fence the lane repeaters and transport registers
# of the far partitions fill it, and its few horizontal tracks overflow.
foreach place $::floorplan(partition_places) name {link_ports0 link_ports1 link_ports2 link_ports3} {
  lassign $place x y
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x] 0 \
    [ord::microns_to_dbu [expr { $x + [lindex $::floorplan(partition_size) 0] }]] [ord::microns_to_dbu $y]
  odb::dbGroup_create $region $name
}

# The strip above the partitions is too thin for useful logic. The blockage
# is soft, since the row ends there hold fixed end caps.
lassign $::floorplan(partition_size) width height
lassign $::floorplan(die) die_x0 die_y0 die_x1 die_y1
foreach place $::floorplan(partition_places) {
  set x [lindex $place 0]
  create_blockage -soft -region [list $x [expr { [lindex $place 1] + $height }] [expr { $x + $width }] $die_y1]
}

# Between two stacks of banks turned R90 there are only a few microns of
# rows. The placer fills them with the queues' logic, which then runs up and
# down the gap between the upper bank's pins and the band below, so they are
# kept empty. The blockage is soft, since the row ends there hold fixed end
# caps.
if { $::floorplan(arrangement) eq "stack" } {
  set halo $::floorplan(bank_halo)
  set bottom [tcl::mathfunc::min {*}[lmap place $::floorplan(bank_places) { lindex $place 1 }]]
  set top [expr { [tcl::mathfunc::max {*}[lmap place $::floorplan(bank_places) { lindex $place 1 }]] + \
    [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x256] getWidth]] }]
  set spans $::floorplan(queue_spans)
  for { set queue 1 } { $queue < [llength $spans] } { incr queue } {
    set x0 [expr { [lindex $spans [expr { $queue - 1 }] 1] + $halo }]
    set x1 [expr { [lindex $spans $queue 0] - $halo }]
    create_blockage -soft -region [list $x0 [expr { $bottom - $halo }] $x1 [expr { $top + $halo }]]
  }
}
