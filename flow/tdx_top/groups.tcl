# ==========================================================================
# groups.tcl: registers found by name or load and fixed in place
# ==========================================================================

# Synthesis keeps every register's instance path as its name, with the
# brackets escaped, so names are compared with the escapes taken out.
proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# Buffers and inverters pass a register's value on unchanged for placement
proc is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match {BUF*} $master] || [string match {INV*} $master] }]
}

# Registers whose names start with one of the prefixes
proc registers_named { block prefixes } {
  set found {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    set name [plain_name $inst]
    foreach prefix $prefixes {
      if { [string equal -length [string length $prefix] $prefix $name] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The strip beside a partition's top-facing edge, between its halo and the
# next macro's: right of an R0 partition, left of a mirrored one
proc edge_strip { place size halo width } {
  lassign $place x y orientation
  if { $orientation eq "MY" } {
    return [list [expr { $x - $halo - $width }] [expr { $x - $halo }]]
  }
  set edge [expr { $x + [lindex $size 0] }]
  return [list [expr { $edge + $halo }] [expr { $edge + $halo + $width }]]
}

# ----------------------------------------------------------------------------
# Fixed places in a strip
# ----------------------------------------------------------------------------

# Fix each cell of {inst x y} on the free site in the strip x0..x1 nearest to
# its (x, y), in microns. The placer keeps every other cell out of a fenced
# region, so a few registers with a planned place are fixed there instead,
# and the logic around them stays free to sit beside them.
proc fix_in_strip { block targets x0 x1 } {
  set dbu_x0 [ord::microns_to_dbu $x0]
  set dbu_x1 [ord::microns_to_dbu $x1]

  # Rows across the strip, with what is fixed on each
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] > $dbu_x0 && [$box xMin] < $dbu_x1 } {
      lappend rows $row
    }
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] <= $dbu_x0 || [$box xMin] >= $dbu_x1 } {
      continue
    }
    foreach row $rows {
      set row_box [$row getBBox]
      if { [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] } {
        dict lappend used [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }

  set fixed 0
  foreach target $targets {
    lassign $target inst x y
    set width [[$inst getMaster] getWidth]
    set want_x [ord::microns_to_dbu $x]
    set want_y [ord::microns_to_dbu $y]
    set order [lsort -integer -index 0 [lmap row $rows {
      set box [$row getBBox]
      list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $want_y) }] $row
    }]]
    set done 0
    foreach entry $order {
      set row  [lindex $entry 1]
      set box  [$row getBBox]
      set site [[$row getSite] getWidth]
      set low  [expr { max([$box xMin], $dbu_x0) }]
      set high [expr { min([$box xMax], $dbu_x1) - $width }]
      set low  [expr { [$box xMin] + (($low - [$box xMin] + $site - 1) / $site) * $site }]
      if { $high < $low } {
        continue
      }
      set start [expr { [$box xMin] + ((min(max($want_x, $low), $high) - [$box xMin]) / $site) * $site }]
      set taken [expr { [dict exists $used [$row getName]] ? [dict get $used [$row getName]] : {} }]
      for { set step 0 } { $step <= ($high - $low) / $site + 1 && !$done } { incr step } {
        foreach left [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
          if { $left < $low || $left > $high } {
            continue
          }
          set free 1
          foreach span $taken {
            if { [lindex $span 0] < $left + $width && [lindex $span 1] > $left } {
              set free 0
              break
            }
          }
          if { $free } {
            $inst setOrient [$row getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            dict lappend used [$row getName] [list $left [expr { $left + $width }]]
            set done 1
            break
          }
        }
      }
      if { $done } {
        incr fixed
        break
      }
    }
    if { !$done } {
      utl::error FLW 951 "groups: no free site in the strip for [$inst getName]"
    }
  }
  return $fixed
}

# ----------------------------------------------------------------------------
# Fixed places on a grid
# ----------------------------------------------------------------------------

# Spread the cells in the given order over a grid that fills the box
# (microns) and fix each on the free site nearest its grid point. A fence
# would keep the repeaters and logic of their nets out of the box.
proc fix_in_grid { block cells x0 y0 x1 y1 } {
  set count [llength $cells]
  if { $count == 0 } {
    return 0
  }
  set width  [expr { $x1 - $x0 }]
  set height [expr { $y1 - $y0 }]
  set columns [expr { max(1, int(ceil(sqrt($count * $width / $height)))) }]
  set rows    [expr { int(ceil(double($count) / $columns)) }]
  set targets {}
  set index 0
  foreach inst $cells {
    set column [expr { $index % $columns }]
    set row    [expr { $index / $columns }]
    lappend targets [list $inst [expr { $x0 + ($column + 0.5) * $width / $columns }] \
      [expr { $y0 + ($row + 0.5) * $height / $rows }]]
    incr index
  }
  return [fix_in_strip $block $targets $x0 $x1]
}
