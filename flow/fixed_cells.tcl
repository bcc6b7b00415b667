# ==========================================================================
# fixed_cells.tcl: procedures that fix single cells at planned places
# ==========================================================================

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# Put a cell on the nearest row at or below (x, y), moving along the row
# past anything already placed there, and fix it.
proc place_fixed { block inst x y } {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set want_x [ord::microns_to_dbu $x]

  for { set drop 0 } { $drop < 400 } { incr drop } {
    set want_y [expr { [ord::microns_to_dbu $y] - $drop * $height }]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { $want_y < [$box yMin] || $want_y >= [$box yMax] ||
           $want_x < [$box xMin] || $want_x + $width > [$box xMax] } {
        continue
      }
      set site [[$row getSite] getWidth]
      set left [expr { [$box xMin] + (($want_x - [$box xMin]) / $site) * $site }]
      if { [free_site $block $inst $row $left] } {
        return
      }
    }
  }
  utl::error FLW 931 "clock: no free site near ($x, $y) for [$inst getName]"
}

# Fix the cell on the row at left, or further right along it, where nothing
# else stands; tell whether that worked.
proc free_site { block inst row left } {
  set box    [$row getBBox]
  set site   [[$row getSite] getWidth]
  set width  [[$inst getMaster] getWidth]
  set row_y  [$box yMin]
  while { $left + $width <= [$box xMax] } {
    set blocked 0
    foreach used $::clock_fixed_boxes {
      lassign $used x0 y0 x1 y1
      if { $x0 < $left + $width && $x1 > $left && $y0 < $row_y + [$box dy] && $y1 > $row_y } {
        set blocked 1
        set left [expr { $x1 + (($site - ($x1 - [$box xMin]) % $site) % $site) }]
        break
      }
    }
    if { !$blocked } {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      set used [$inst getBBox]
      lappend ::clock_fixed_boxes [list [$used xMin] [$used yMin] [$used xMax] [$used yMax]]
      return 1
    }
  }
  return 0
}

# Note every fixed cell, which the search above steps past.
proc collect_fixed { block } {
  set ::clock_fixed_boxes {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] } {
      set used [$inst getBBox]
      lappend ::clock_fixed_boxes [list [$used xMin] [$used yMin] [$used xMax] [$used yMax]]
    }
  }
}

# Fix the one cell that a port's net feeds, the given distance inside the die
# from the port's pin; tell whether there was one.
proc fix_port_load { block port_name inset } {
  set port [$block findBTerm $port_name]
  set loads {}
  foreach load [[$port getNet] getITerms] {
    if { [lsearch -exact $loads [$load getInst]] < 0 } {
      lappend loads [$load getInst]
    }
  }
  if { [llength $loads] != 1 } {
    return 0
  }
  set pin  [[lindex [$port getBPins] 0] getBBox]
  set die  [$block getDieArea]
  set x    [microns [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
  set y    [microns [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]
  if { [$pin yMin] == [$die yMin] } {
    set y [expr { $y + $inset }]
  } elseif { [$pin yMax] == [$die yMax] } {
    set y [expr { $y - $inset }]
  } elseif { [$pin xMax] == [$die xMax] } {
    set x [expr { $x - $inset }]
  } else {
    set x [expr { $x + $inset }]
  }
  place_fixed $block [lindex $loads 0] $x $y
  return 1
}

