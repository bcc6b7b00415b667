# ==========================================================================
# pdn_strip.tcl: supply stubs out of the link wires' way under the partitions
# ==========================================================================

source $::env(FLOORPLAN_VALUES)

# The strip under a partition holds the link port buffers and their upright
# wires from the block pins to the partition's south pins above them. The
# grid's M5 stubs there are fed by the strip's own M6 pair and feed the
# rails of the buffers. A stub that lies within STRIP_CLEARANCE of a
# partition pin is taken out, with the M3 and M4 pieces and every via in
# its column, so that no link wire has to jog round it. The stubs in the
# gaps between the pin groups stay and feed the rails on either side.
set clearance [ord::microns_to_dbu 0.3]
set block [ord::get_db_block]
lassign $::floorplan(partition_size) width

set strips {}
foreach place $::floorplan(partition_places) {
  lassign $place x y
  lappend strips [list [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr { $x + $width }]] \
                    [ord::microns_to_dbu $y]]
}

proc in_strip { box strips } {
  foreach strip $strips {
    lassign $strip x0 x1 y1
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] <= $y1 } {
      return 1
    }
  }
  return 0
}

# The x spans of the partitions' south pins, widened by the clearance
set pin_spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "tdx_port" } {
    continue
  }
  set south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin yMin] - $south > [ord::microns_to_dbu 0.5] } {
      continue
    }
    lappend pin_spans [list [expr { [$pin xMin] - $clearance }] [expr { [$pin xMax] + $clearance }]]
  }
}
if { [llength $pin_spans] == 0 } {
  utl::error FLW 946 "pdn: no partition south pins found"
}

proc overlaps { x0 x1 spans } {
  foreach span $spans {
    lassign $span s0 s1
    if { $x0 < $s1 && $x1 > $s0 } {
      return 1
    }
  }
  return 0
}

proc box_layer { box } {
  if { [$box isVia] } {
    set via [$box getTechVia]
    if { $via == "NULL" } {
      set via [$box getBlockVia]
    }
    return [list via [[$via getBottomLayer] getName]]
  }
  return [list wire [[$box getTechLayer] getName]]
}

# First the M5 stubs in the strips that meet a pin span, which give the
# columns; then every M3, M4 or M5 piece and every via from M2 up to M6
# whose span meets a column.
set columns {}
set stubs 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [box_layer $box] ne {wire M5} || ![in_strip $box $strips] } {
        continue
      }
      if { [overlaps [$box xMin] [$box xMax] $pin_spans] } {
        lappend columns [list [$box xMin] [$box xMax]]
        incr stubs
      }
    }
  }
}

set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      lassign [box_layer $box] kind layer
      if { ($kind eq "wire" && $layer ni {M3 M4 M5}) || ($kind eq "via" && $layer ni {M2 M3 M4 M5}) } {
        continue
      }
      if { ![in_strip $box $strips] || ![overlaps [$box xMin] [$box xMax] $columns] } {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 945 "pdn: $stubs M5 stubs near partition pins and $removed grid shapes in their columns taken out of the strips"
