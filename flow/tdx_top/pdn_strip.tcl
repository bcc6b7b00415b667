# ==========================================================================
# pdn_strip.tcl: supply straps out of the strips under the partitions
# ==========================================================================

source $::env(FLOORPLAN_VALUES)

# The strip under a partition holds the link port buffers and their upright
# wires from the block pins to the partition pins above them, about one on
# every third M5 track. The grid's M3 to M5 stubs there and the vias up to
# M6 are taken out, so that no link wire has to jog round them. The M6
# pieces stay, since the block's supply pins at its west and east edges lie
# on them, and so do the strip's rails, which feed the buffers from the
# channels and the top region.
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

set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if { $layer ni {M2 M3 M4 M5} || ([$box isVia] == 0 && $layer eq "M2") || ![in_strip $box $strips] } {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 945 "pdn: $removed grid shapes taken out of the strips under the partitions"
