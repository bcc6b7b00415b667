# ==========================================================================
# balance.tcl: procedures that even out the trunk and the trees
# ==========================================================================

# Fix a cell on the free site nearest to (x, y), searching rows above and
# below and both ways along each row, and tell whether one was found.
proc place_near { block inst x y } {
  set width  [[$inst getMaster] getWidth]
  set want_x [ord::microns_to_dbu $x]
  set want_y [ord::microns_to_dbu $y]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set height [$box dy]
    set dy [expr { abs($row_y - $want_y) }]
    if { $dy > [ord::microns_to_dbu 10.0] } {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [expr { [$box xMin] + (($want_x - [$box xMin]) / $site) * $site }]
    for { set step 0 } { $step < 400 } { incr step } {
      set found 0
      foreach left [list [expr { $origin - $step * $site }] [expr { $origin + $step * $site }]] {
        if { $left < [$box xMin] || $left + $width > [$box xMax] } {
          continue
        }
        set blocked 0
        foreach used $::clock_fixed_boxes {
          lassign $used x0 y0 x1 y1
          if { $x0 < $left + $width && $x1 > $left && $y0 < $row_y + $height && $y1 > $row_y } {
            set blocked 1
            break
          }
        }
        if { !$blocked } {
          set cost [expr { abs($left - $want_x) + 2 * $dy }]
          if { $best eq "" || $cost < [lindex $best 0] } {
            set best [list $cost $left $row_y [$row getOrient]]
          }
          set found 1
          break
        }
      }
      if { $found } {
        break
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 962 "trunk: no free site near ($x, $y) for [$inst getName]"
  }
  lassign $best cost left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  set used [$inst getBBox]
  lappend ::clock_fixed_boxes [list [$used xMin] [$used yMin] [$used xMax] [$used yMax]]
}

# Wires are estimated from the placement until global routes exist.
if { ![info exists ::balance_estimate] } {
  set ::balance_estimate -placement
}

# Late rising arrival of the core clock at a pin, at the slow corner
proc clock_late { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if { [regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text match late] } {
    return $late
  }
  return ""
}

proc driven_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Registers and macros below a tree's root net, through its buffers
proc tree_sinks { net } {
  set sinks {}
  set front [list $net]
  while { [llength $front] > 0 } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
          lappend next [driven_net $inst]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc iterm_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Mean late arrival at the registers of a tree, macros left out, from
# every fifth register, which is close enough for a mean
proc tree_mean { net } {
  set total 0.0
  set count 0
  set index 0
  foreach iterm [tree_sinks $net] {
    if { [[[$iterm getInst] getMaster] isBlock] || [incr index] % 5 != 0 } {
      continue
    }
    set late [clock_late [iterm_pin $iterm]]
    if { $late ne "" } {
      set total [expr { $total + $late }]
      incr count
    }
  }
  return [expr { $count > 0 ? $total / $count : "" }]
}

# ----------------------------------------------------------------------------
# Partition trunk ends
# ----------------------------------------------------------------------------

proc clock_pins_late { pins } {
  return [lmap pin $pins { clock_late [get_pins $pin] }]
}

# Buffers of a trunk from its end back to the one beside its gate, which
# is left out, so that every gate keeps the same load
proc trunk_stages { end } {
  set stages {}
  set inst $end
  while { 1 } {
    set driver [[[$inst findITerm A] getNet] getITerms]
    set source ""
    foreach iterm $driver {
      if { [$iterm isOutputSignal] } {
        set source [$iterm getInst]
      }
    }
    if { $source eq "" || [string match ICG* [[$source getMaster] getName]] } {
      return $stages
    }
    lappend stages $inst
    set inst $source
  }
}

# Each partition trunk, given by its end buffer and the partition's core_clk
# pin, takes the cells from a list of cells that fit its places that bring
# the pin nearest to the latest pin without passing it, from its end back.
# The latest is found with every stage at the first cell of the list, the
# fastest, and is kept, so the trunks grow no later than the longest.
proc balance_ends { ends cells tolerance } {
  set block [ord::get_db_block]
  unset_dont_touch [get_cells $::trunk_cells]
  set fastest [[ord::get_db] findMaster [lindex $cells 0]]
  foreach end $ends {
    foreach stage [trunk_stages [$block findInst [lindex $end 0]]] {
      $stage swapMaster $fastest
    }
  }
  estimate_parasitics $::balance_estimate
  set target [tcl::mathfunc::max {*}[clock_pins_late [lmap end $ends { lindex $end 1 }]]]

  foreach end $ends {
    lassign $end name pin
    set start [expr { $target - [clock_late [get_pins $pin]] }]
    set best_miss $start
    set chosen {}
    foreach stage [trunk_stages [$block findInst $name]] {
      if { $best_miss <= $tolerance } {
        break
      }
      set best [[$stage getMaster] getName]
      foreach cell [lrange $cells 1 end] {
        $stage swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics $::balance_estimate
        set miss [expr { $target - [clock_late [get_pins $pin]] }]
        if { $miss > -$tolerance && abs($miss) < abs($best_miss) } {
          set best $cell
          set best_miss $miss
        }
      }
      $stage swapMaster [[ord::get_db] findMaster $best]
      lappend chosen $best
    }
    utl::info FLW 970 [format "balance: %s %.1f ps early, stages %s leave %.1f ps" \
      $pin $start [join $chosen ", "] $best_miss]
  }

  set_dont_touch [get_cells $::trunk_cells]
  estimate_parasitics $::balance_estimate
  set arrivals [clock_pins_late [lmap end $ends { lindex $end 1 }]]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ----------------------------------------------------------------------------
# Trees below the queue trunks and taps
# ----------------------------------------------------------------------------

# A tree whose registers are clocked early by more than the tolerance gets
# buffers between its root and the rest of it, beside the root's driver.
# They are added while the tree stays early by more than a lift buffer's
# delay, and the last one then takes the cell of the list that brings the
# tree nearest to the target.
proc balance_trees { roots target tolerance cells } {
  set block [ord::get_db_block]
  unset_dont_touch [get_cells $::trunk_cells]
  set added 0

  # Each lift buffer is placed at the width of the widest cell of the list,
  # so that the last one can take any of them where it stands.
  set widest [lindex $cells 0]
  foreach cell $cells {
    if { [[[ord::get_db] findMaster $cell] getWidth] > [[[ord::get_db] findMaster $widest] getWidth] } {
      set widest $cell
    }
  }
  foreach name $roots {
    set net [$block findNet $name]
    set mean [tree_mean $net]
    set start $mean
    set last ""
    for { set step 0 } { $step < 8 && $mean ne "" && $target - $mean > $tolerance } { incr step } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lassign [[$iterm getInst] getLocation] x y
        }
      }
      set last [insert_buffer -buffer_cell $widest -net [get_nets $name] \
        -buffer_name clk_lift -net_name clk_lift_net]
      set last [$block findInst [get_name $last]]
      place_near $block $last [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
      $last swapMaster [[ord::get_db] findMaster [lindex $cells 0]]
      lappend ::trunk_cells [$last getName]
      incr added
      estimate_parasitics $::balance_estimate
      set net [$block findNet $name]
      set mean [tree_mean $net]
    }
    if { $last ne "" } {
      set best [[$last getMaster] getName]
      set best_miss [expr { $target - $mean }]
      foreach cell [lrange $cells 1 end] {
        $last swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics $::balance_estimate
        set miss [expr { $target - [tree_mean $net] }]
        if { abs($miss) < abs($best_miss) } {
          set best $cell
          set best_miss $miss
        }
      }
      $last swapMaster [[ord::get_db] findMaster $best]
      estimate_parasitics $::balance_estimate
      set mean [tree_mean $net]
    }
    utl::info FLW 971 [format "balance: tree %s from %.1f to %.1f ps against %.1f" $name $start $mean $target]
  }

  # The roots and the nets between lift buffers stay as they are too.
  set_dont_touch [get_cells $::trunk_cells]
  set nets [lmap name $roots { get_nets $name }]
  foreach name $::trunk_cells {
    if { [string match clk_lift* $name] } {
      lappend nets [get_nets [[driven_net [$block findInst $name]] getName]]
    }
  }
  set_dont_touch $nets
  return $added
}

# ----------------------------------------------------------------------------
# Partition clock latency from its view
# ----------------------------------------------------------------------------

# Midway between the shortest and longest clock tree path behind a clock pin
# of a hardened block, as its Liberty view gives them at the smallest slew
proc view_tree_latency { liberty pin } {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if { $at < 0 || ![regexp -start $at {values\("([-0-9.]+)} $text match value] } {
      utl::error FLW 972 "balance: no $kind for $pin in $liberty"
    }
    lappend paths $value
  }
  return [expr { ([lindex $paths 0] + [lindex $paths 1]) / 2.0 }]
}

# Nets of a tree below its root net, through its buffers
proc tree_nets { net } {
  set nets [list $net]
  set front [list $net]
  while { [llength $front] > 0 } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
          lappend next [driven_net $inst]
        }
      }
    }
    set nets [concat $nets $next]
    set front $next
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Trees again, on global routes
# ----------------------------------------------------------------------------

# Lift buffers from a tree's root down to the tree builder's own
proc lift_chain { net } {
  set chain {}
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] != 1 || ![string match clk_lift* [[lindex $loads 0] getName]] } {
      return $chain
    }
    lappend chain [lindex $loads 0]
    set net [driven_net [lindex $loads 0]]
  }
}

# The lift buffers of each tree, from the last one up, take the cell of the
# list that brings the tree nearest to the target, so that a tree can also
# come earlier. Cells keep their places, which were taken at the width of
# the widest cell.
proc tune_trees { roots target tolerance cells } {
  set block [ord::get_db_block]
  unset_dont_touch [get_cells $::trunk_cells]
  foreach name $roots {
    set net [$block findNet $name]
    set start [tree_mean $net]
    set mean $start
    foreach lift [lreverse [lift_chain $net]] {
      if { abs($mean - $target) <= $tolerance } {
        break
      }
      set best [[$lift getMaster] getName]
      set best_miss [expr { $target - $mean }]
      foreach cell $cells {
        $lift swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics $::balance_estimate
        set miss [expr { $target - [tree_mean $net] }]
        if { abs($miss) < abs($best_miss) } {
          set best $cell
          set best_miss $miss
        }
      }
      $lift swapMaster [[ord::get_db] findMaster $best]
      estimate_parasitics $::balance_estimate
      set mean [tree_mean $net]
    }
    utl::info FLW 976 [format "balance: tree %s from %.1f to %.1f ps against %.1f" $name $start $mean $target]
  }
  set_dont_touch [get_cells $::trunk_cells]
}

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# Name of the cell that drives a net, or of its master for a clock gate
proc trunk_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set inst [$term getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        return [[$inst getMaster] getName]
      }
      return [$inst getName]
    }
  }
  return ""
}

# Feed a bank's own clock buffer from the net of its queue's tree that
# brings the bank nearest to the lead before the queue's registers. The nets
# whose drivers switch nearest to that time less the buffer's own delay are
# tried in turn, the trunk's own nets aside. Returns the bank's arrival and
# the registers' mean.
proc hang_bank { buffer iterm root lead stage } {
  set block [ord::get_db_block]
  set registers [tree_mean $root]
  set want [expr { $registers - $lead }]
  set own [driven_net $buffer]

  set ranked {}
  foreach net [tree_nets $root] {
    if { $net == $own || [regexp {^(clk_(root|trunk|ungated)|ICG)} [trunk_driver $net]] } {
      continue
    }
    set loads [lmap term [$net getITerms] { [[$term getInst] getMaster] isBlock }]
    if { [lsearch $loads 1] >= 0 } {
      continue
    }
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set late [clock_late [iterm_pin $term]]
        lappend ranked [list [expr { abs($late + $stage - $want) }] [$net getName]]
      }
    }
  }
  set ranked [lsort -real -index 0 $ranked]

  # Each net is tried with every cell of the buffer, since the tree's levels
  # lie 20 ps and more apart and only the cell can close the gap between
  # them: a feed a level early with a slow cell can beat one a level late
  # that no cell brings in. The net that feeds the buffer now, with its
  # present cell, is kept unless a pair does better. The buffer's place was
  # taken at the width of the first cell, the widest.
  set input [$buffer findITerm A]
  set best [[$input getNet] getName]
  set cell [[$buffer getMaster] getName]
  set best_miss [expr { [clock_late [iterm_pin $iterm]] - $want }]
  foreach entry [lrange $ranked 0 11] {
    feed_from $input [$block findNet [lindex $entry 1]]
    foreach vt {SL L R} {
      foreach size {BUFx6f BUFx4 BUFx2} {
        $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
        estimate_parasitics $::balance_estimate
        set miss [expr { [clock_late [iterm_pin $iterm]] - $want }]
        if { abs($miss) < abs($best_miss) } {
          set best [lindex $entry 1]
          set cell ${size}_ASAP7_75t_$vt
          set best_miss $miss
        }
      }
    }
  }
  feed_from $input [$block findNet $best]
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics $::balance_estimate
  return [list [clock_late [iterm_pin $iterm]] $registers]
}

# Connect a buffer's input to a net of the tree. The nets between lift
# buffers are kept untouched, so such a net is opened for the change alone.
proc feed_from { input net } {
  set old [$input getNet]
  if { $old != "NULL" } {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $input disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $input connect $net
  $net setDoNotTouch $kept
}
