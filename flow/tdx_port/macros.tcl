# ==========================================================================
# macros.tcl: receive buffer register files in one row
# ==========================================================================

source $::env(FLOORPLAN_VALUES)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register files by master, in bank order
# ----------------------------------------------------------------------------

set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if { [llength $names] != [llength $::floorplan(rf_places)] } {
  utl::error FLW 910 "macros: [llength $names] register files against\
    [llength $::floorplan(rf_places)] places"
}

# ----------------------------------------------------------------------------
# Mirrored pairs, pin edges facing the pair channel
# ----------------------------------------------------------------------------

foreach name $names place $::floorplan(rf_places) {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ----------------------------------------------------------------------------
# Pins on the tracks of their layer
# ----------------------------------------------------------------------------

# The planned places lie on the row grid, which leaves every M4 pin 2 nm off
# its track, and the router finds no access to any of them. Each macro moves
# across its pins' tracks, by less than one pitch, until its first signal pin
# is centred on a track.
proc pin_track_offset { block iterm } {
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  set grid  [$block findTrackGrid $layer]
  set box   [$iterm getBBox]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    lassign [$grid getGridPatternY 0] origin count step
    set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  set offset [expr { ($origin - $centre) % $step }]
  return [list [$layer getDirection] $offset]
}

foreach name $names {
  set inst [$block findInst $name]
  set first "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      set first $iterm
      break
    }
  }
  lassign [pin_track_offset $block $first] direction offset
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if { $direction eq "HORIZONTAL" } {
    $inst setLocation $x [expr { $y + $offset }]
  } else {
    $inst setLocation [expr { $x + $offset }] $y
  }
  $inst setPlacementStatus FIRM

  set missed 0
  foreach iterm [$inst getITerms] {
    if { ([$iterm isInputSignal] || [$iterm isOutputSignal])
         && [lindex [pin_track_offset $block $iterm] 1] != 0 } {
      incr missed
    }
  }
  if { $missed > 0 } {
    utl::warn FLW 911 "macros: $missed pins of $name stay off their tracks"
  }
  utl::info FLW 912 "macros: $name moved [ord::dbu_to_microns $offset] um onto its pin tracks"
}

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------

# The placer filled each pin channel with logic, and global routing then
# overflowed at the channel mouths, where the read data of the pair turns
# along the row. A soft blockage keeps placement out of the channels while
# legalizing and repair may still put buffers there.
set by_x {}
foreach name $names {
  lappend by_x [list [[[$block findInst $name] getBBox] xMin] $name]
}
foreach {left right} [lsort -integer -index 0 $by_x] {
  set left_box  [[$block findInst [lindex $left 1]] getBBox]
  set right_box [[$block findInst [lindex $right 1]] getBBox]
  set channel [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] \
    [$right_box xMin] [$right_box yMax]]
  $channel setSoft
}
