# ==========================================================================
# eco_trees.tcl: the top's trees evened out on extracted wires
# ==========================================================================

source [file join [file dirname [info script]] balance.tcl]

set block [ord::get_db_block]

# The session records every cell that changes from here, so that only the
# nets of changed cells are routed again.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/5_2_route_trees.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Trees and banks by query
# ----------------------------------------------------------------------------

# A tree's root is the net below a trunk end that drives no partition and
# no other trunk buffer, as on the global routes.
set roots {}
foreach inst [$block getInsts] {
  if { ![regexp {^clk_(trunk|ungated)} [$inst getName]] } {
    continue
  }
  set net [driven_net $inst]
  set end 1
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [regexp {^clk_(root|trunk|ungated)} [$load getName]] || [[$load getMaster] getName] eq "tdx_port" } {
      set end 0
    }
  }
  if { $end } {
    lappend roots [$net getName]
  }
}

# Early and late arrival at the slow corner, derates included
proc slow_window { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if { [regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late] } {
    return [list $early $late]
  }
  return ""
}

# Earliest early and latest late arrival of a tree's sinks, banks included,
# and the two sinks
proc tree_window { net } {
  set earliest 1e9
  set latest -1e9
  foreach iterm [tree_sinks $net] {
    set window [slow_window [iterm_pin $iterm]]
    if { $window eq "" } {
      continue
    }
    if { [lindex $window 0] < $earliest } {
      set earliest [lindex $window 0]
      set first $iterm
    }
    if { [lindex $window 1] > $latest } {
      set latest [lindex $window 1]
      set last $iterm
    }
  }
  return [list $earliest $latest $first $last]
}

# Mean middle of the pins' windows
proc middle { pins } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set window [slow_window $pin]
    if { $window ne "" } {
      set total [expr { $total + [lindex $window 0] + [lindex $window 1] }]
      incr count
    }
  }
  return [expr { $count > 0 ? $total / (2.0 * $count) : "" }]
}

set lift_cells {}
foreach vt {SL L R} {
  foreach cell {BUFx6f BUFx4 BUFx2} {
    lappend lift_cells ${cell}_ASAP7_75t_$vt
  }
}

unset_dont_touch [get_cells -quiet {clk_lift* bank_clk_buf*}]

# ----------------------------------------------------------------------------
# Banks against their queues' registers
# ----------------------------------------------------------------------------

# Each bank's own buffer takes the cell that brings the bank's arrival
# nearest to the middle of its queue's registers. Its feed stays, since a
# new feed could only be judged once routed.
set bank_tolerance 3.0
foreach root $roots {
  set registers {}
  set banks {}
  foreach iterm [tree_sinks [$block findNet $root]] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend banks $iterm
    } else {
      lappend registers [iterm_pin $iterm]
    }
  }
  if { [llength $banks] == 0 } {
    continue
  }
  set want [middle $registers]
  foreach iterm $banks {
    set pin [iterm_pin $iterm]
    foreach term [[$iterm getNet] getITerms] {
      if { [$term isOutputSignal] } {
        set buffer [$term getInst]
      }
    }
    set start [expr { [middle [list $pin]] - $want }]
    set best [[$buffer getMaster] getName]
    set best_miss $start
    if { abs($start) > $bank_tolerance } {
      foreach cell $lift_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set miss [expr { [middle [list $pin]] - $want }]
        if { abs($miss) < abs($best_miss) } {
          set best $cell
          set best_miss $miss
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster $best]
    }
    utl::info FLW 990 [format "eco: %s %+.1f ps from its queue's registers, %s leaves %+.1f" \
      [[$iterm getInst] getName] $start $best $best_miss]
  }
}

# ----------------------------------------------------------------------------
# Trees against each other
# ----------------------------------------------------------------------------

# Skew within the top is set by the latest sink of one tree against the
# earliest of another, so the windows are evened out rather than the means.
# A pair within one tree shares its tree and is left out here.
set windows [dict create]
foreach root $roots {
  set net [$block findNet $root]
  dict set windows $root [tree_window $net]
  lassign [dict get $windows $root] early late

  # The unit that holds most of a tree's sinks names it in the log
  set units [dict create]
  foreach iterm [tree_sinks $net] {
    dict incr units [lindex [split [[$iterm getInst] getName] .] 0]
  }
  set unit [lindex [lsort -integer -decreasing -stride 2 -index 1 $units] 0]
  utl::info FLW 991 [format "eco: tree %s (%s) %.1f to %.1f ps" $root $unit $early $late]
}

# Worst late-against-early pairs of sinks in two different trees. The two
# widest trees leave two pairs of about equal width, which no single change
# narrows together, so the second pair counts at half weight. Returns that
# score, the worst pair and the trees of the two worst pairs.
proc pair_score { windows } {
  set by_early [lsort -real -index 1 [lmap {root window} $windows { list $root [lindex $window 0] }]]
  set by_late  [lsort -real -decreasing -index 1 [lmap {root window} $windows { list $root [lindex $window 1] }]]
  set pairs {}
  foreach late [lrange $by_late 0 2] {
    foreach early [lrange $by_early 0 2] {
      if { [lindex $late 0] ne [lindex $early 0] } {
        lappend pairs [list [expr { [lindex $late 1] - [lindex $early 1] }] [lindex $late 0] [lindex $early 0]]
      }
    }
  }
  lassign [lsort -real -decreasing -index 0 $pairs] first second
  set score [expr { [lindex $first 0] + 0.5 * [lindex $second 0] }]
  set trees [lsort -unique [concat [lrange $first 1 2] [lrange $second 1 2]]]
  return [list $score [lindex $first 0] $trees]
}

# Each cell of the list on one buffer of a tree, against the best change so
# far. A change is kept only if it lowers the score by 0.2 ps and leaves the
# worst pair no wider.
proc try_cells { windows root inst cells best } {
  set net [[ord::get_db_block] findNet $root]
  set kept [[$inst getMaster] getName]
  foreach cell $cells {
    if { $cell eq $kept } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set trial [dict replace $windows $root [tree_window $net]]
    lassign [pair_score $trial] score worst
    if { $score < [lindex $best 0] - 0.2 && $worst <= [lindex $best 1] + 0.05 } {
      set best [list $score $worst $inst $cell $trial]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $kept]
  return $best
}

# Each turn tries every cell on the lifts of the trees in the two worst
# pairs and keeps the best change.
lassign [pair_score $windows] score start
for { set turn 0 } { $turn < 40 } { incr turn } {
  lassign [pair_score $windows] score worst trees
  set best [list $score $worst]
  foreach root $trees {
    foreach lift [lift_chain [$block findNet $root]] {
      set best [try_cells $windows $root $lift $lift_cells $best]
    }
  }
  if { [llength $best] == 2 } {
    break
  }
  lassign $best score worst lift cell windows
  $lift swapMaster [[ord::get_db] findMaster $cell]
  utl::info FLW 992 [format "eco: %s to %s, worst pair %.1f ps" [$lift getName] $cell $worst]
}
utl::info FLW 993 [format "eco: worst pair of trees %.1f ps from %.1f, slow corner with derates" \
  [lindex [pair_score $windows] 1] $start]

# ----------------------------------------------------------------------------
# Tails of the worst pairs
# ----------------------------------------------------------------------------

# Once the windows are even, the two widest trees bound the worst pair. The
# buffer that drives the latest sink of such a tree then tries faster cells,
# and the one that drives its earliest sink slower ones: its own size in
# every threshold voltage, and the next sizes up and down in SLVT. A buffer
# may grow over a neighbour, which the placement below moves aside.
set leaf_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
lassign [pair_score $windows] score start
for { set turn 0 } { $turn < 30 } { incr turn } {
  lassign [pair_score $windows] score worst trees
  set best [list $score $worst]
  foreach root $trees {
    foreach sink [lrange [dict get $windows $root] 2 3] {
      foreach term [[$sink getNet] getITerms] {
        if { [$term isOutputSignal] } {
          set leaf [$term getInst]
        }
      }
      if { ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} [[$leaf getMaster] getName] match size vt] } {
        continue
      }
      set index [lsearch $leaf_sizes $size]
      set cells [lmap other {SL L R} { string cat ${size}_ASAP7_75t_$other }]
      foreach step {-1 1} {
        if { $index + $step >= 0 && $index + $step < [llength $leaf_sizes] } {
          lappend cells [lindex $leaf_sizes [expr { $index + $step }]]_ASAP7_75t_SL
        }
      }
      set best [try_cells $windows $root $leaf $cells $best]
    }
  }
  if { [llength $best] == 2 } {
    break
  }
  lassign $best score worst leaf cell windows
  $leaf swapMaster [[ord::get_db] findMaster $cell]
  utl::info FLW 994 [format "eco: %s to %s, worst pair %.1f ps" [$leaf getName] $cell $worst]
}
utl::info FLW 995 [format "eco: worst pair of trees %.1f ps from %.1f after the tails" \
  [lindex [pair_score $windows] 1] $start]

# ----------------------------------------------------------------------------
# Leaves into one window
# ----------------------------------------------------------------------------

# The lifts even out the trees' windows, but each tree is still as wide as
# its earliest and latest leaves. Each leaf buffer's sinks give a window
# (earliest early, latest late), and the worst pair across trees is the
# latest leaf of one against the earliest of another. Every leaf outside a
# common window tries its own size in every threshold voltage, two sizes
# up and down in SLVT and LVT and the fast sizes in SLVT, and keeps the cell
# that brings it and the other leaves of its parent most inside. A leaf's
# input loads its parent, so a leaf judged alone could grow at the cost of
# its siblings (run 027: fifteen leaves under one buffer, each grown to
# BUFx12f for itself, ended 4.3 ps later than at BUFx6f).
# For the leaves still outside, the buffers one, two and three levels above
# them try the same, judged over every leaf below them, and then the leaves
# once more.
#
# The window runs from 3.0 ps below the median leaf's earliest arrival to
# 4.5 ps above the median leaf's latest (run 021: 363.7 to 428.6 ps, with
# about one leaf in seven outside on either side). It is 64.9 ps wide, and
# the check gives back about 11 ps on the mux and root buffer that every
# pair shares, so a layout with every leaf inside reads about 54 ps against
# the limit of 60 ps.
set leaf_below 3.0
set leaf_above 4.5
proc leaf_window { pins } {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set window [slow_window $pin]
    if { $window ne "" } {
      set early [expr { min($early, [lindex $window 0]) }]
      set late [expr { max($late, [lindex $window 1]) }]
    }
  }
  return [list $early $late]
}
proc window_miss { window low high } {
  lassign $window early late
  return [expr { max(0.0, $late - $high) + max(0.0, $low - $early) }]
}
proc net_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return "NULL"
}

set leaf_pins [dict create]
foreach root $roots {
  foreach iterm [tree_sinks [$block findNet $root]] {
    set leaf [net_driver [$iterm getNet]]
    dict lappend leaf_pins [$leaf getName] [iterm_pin $iterm]
  }
}
set earlies {}
set lates {}
dict for {name pins} $leaf_pins {
  lassign [leaf_window $pins] early late
  lappend earlies $early
  lappend lates $late
}
set earlies [lsort -real $earlies]
set lates [lsort -real $lates]
set half [expr { [llength $lates] / 2 }]
set clamp_low [expr { [lindex $earlies $half] - $leaf_below }]
set clamp_high [expr { [lindex $lates $half] + $leaf_above }]
utl::info FLW 996 [format "eco: leaves %d, window %.1f to %.1f ps, earliest %.1f, latest %.1f" \
  [dict size $leaf_pins] $clamp_low $clamp_high [lindex $earlies 0] [lindex $lates end]]

set clamp_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc clamp_cells { inst sizes } {
  if { ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] match size vt] } {
    return {}
  }
  set index [lsearch $sizes $size]
  set cells [lmap other {SL L R} { string cat ${size}_ASAP7_75t_$other }]
  foreach step {-2 -1 1 2} {
    set other [expr { $index + $step }]
    if { $index >= 0 && $other >= 0 && $other < [llength $sizes] } {
      lappend cells [lindex $sizes $other]_ASAP7_75t_SL [lindex $sizes $other]_ASAP7_75t_L
    }
  }
  # The fast buffers drive a long branch better than the sizes next to
  # them (run 025: BUFx6f to BUFx12f 4.0 ps earlier on a 70 um branch,
  # where BUFx8 and BUFx10 were later), so every buffer tries them too.
  foreach fast {BUFx6f BUFx12f BUFx16f} {
    if { [lsearch -exact $cells ${fast}_ASAP7_75t_SL] < 0 } {
      lappend cells ${fast}_ASAP7_75t_SL
    }
  }
  return $cells
}
# Tries the cells on inst, judged by the summed miss of the leaves given;
# keeps the best if it gains 0.2 ps. Returns the miss left. A fixed cell,
# such as a bank's own buffer, tries only cells of its own width, since the
# placement below cannot move it aside.
proc clamp_try { inst leaves leaf_pins low high sizes } {
  set miss_of { {leaves leaf_pins low high} {
    set total 0.0
    foreach leaf $leaves {
      set total [expr { $total + [window_miss [leaf_window [dict get $leaf_pins $leaf]] $low $high] }]
    }
    return $total
  } }
  set start [apply $miss_of $leaves $leaf_pins $low $high]
  set kept [[$inst getMaster] getName]
  set best $kept
  set best_miss $start
  set width [[$inst getMaster] getWidth]
  set fixed [$inst isFixed]
  foreach cell [clamp_cells $inst $sizes] {
    set master [[ord::get_db] findMaster $cell]
    if { $cell eq $kept || ($fixed && [$master getWidth] != $width) } { continue }
    $inst swapMaster $master
    set miss [apply $miss_of $leaves $leaf_pins $low $high]
    if { $miss < $best_miss - 0.2 } {
      set best $cell
      set best_miss $miss
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  if { $best ne $kept } {
    utl::info FLW 997 [format "eco: %s to %s, miss %.1f to %.1f ps" [$inst getName] $best $start $best_miss]
  }
  return $best_miss
}

# Parent, leaves below a buffer, and leaves of the same parent
proc clamp_parent { inst } {
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      set parent [net_driver [$term getNet]]
      if { $parent ne "NULL" && [regexp {^clkbuf} [$parent getName]] } {
        return $parent
      }
    }
  }
  return "NULL"
}
proc clamp_leaves_below { inst leaf_pins } {
  set below {}
  foreach iterm [[driven_net $inst] getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set load [$iterm getInst]
    if { [dict exists $leaf_pins [$load getName]] } {
      lappend below [$load getName]
    } elseif { [regexp {^clkbuf} [$load getName]] } {
      set below [concat $below [clamp_leaves_below $load $leaf_pins]]
    }
  }
  return $below
}
proc clamp_siblings { inst leaf_pins } {
  set parent [clamp_parent $inst]
  if { $parent eq "NULL" } {
    return [list [$inst getName]]
  }
  return [clamp_leaves_below $parent $leaf_pins]
}

# Leaves first, the worst first
set misses {}
dict for {name pins} $leaf_pins {
  set miss [window_miss [leaf_window $pins] $clamp_low $clamp_high]
  if { $miss > 0 } {
    lappend misses [list $name $miss]
  }
}
foreach entry [lsort -real -decreasing -index 1 $misses] {
  set inst [$block findInst [lindex $entry 0]]
  clamp_try $inst [clamp_siblings $inst $leaf_pins] $leaf_pins $clamp_low $clamp_high $clamp_sizes
}
# Then the ancestors of leaves still outside, one level up at a time,
# judged over all the leaves below them, and the leaves once more
proc clamp_outside { leaf_pins low high } {
  set names {}
  dict for {name pins} $leaf_pins {
    if { [window_miss [leaf_window $pins] $low $high] > 0.05 } {
      lappend names $name
    }
  }
  return $names
}
foreach level {1 2 3} {
  set ancestors [dict create]
  foreach name [clamp_outside $leaf_pins $clamp_low $clamp_high] {
    set inst [$block findInst $name]
    for { set up 0 } { $up < $level && $inst ne "NULL" } { incr up } {
      set inst [clamp_parent $inst]
    }
    if { $inst ne "NULL" } {
      dict set ancestors [$inst getName] 1
    }
  }
  utl::info FLW 999 [format "eco: %d buffers %d levels above the leaves outside" [dict size $ancestors] $level]
  foreach name [dict keys $ancestors] {
    set inst [$block findInst $name]
    clamp_try $inst [clamp_leaves_below $inst $leaf_pins] $leaf_pins $clamp_low $clamp_high $clamp_sizes
  }
}
foreach name [clamp_outside $leaf_pins $clamp_low $clamp_high] {
  set inst [$block findInst $name]
  clamp_try $inst [clamp_siblings $inst $leaf_pins] $leaf_pins $clamp_low $clamp_high $clamp_sizes
}
set earliest 1e9
set latest -1e9
set outside 0
dict for {name pins} $leaf_pins {
  set window [leaf_window $pins]
  set earliest [expr { min($earliest, [lindex $window 0]) }]
  set latest [expr { max($latest, [lindex $window 1]) }]
  if { [window_miss $window $clamp_low $clamp_high] > 0.05 } {
    incr outside
  }
}
utl::info FLW 998 [format "eco: leaves now %.1f to %.1f ps, %d outside the window" $earliest $latest $outside]

# ----------------------------------------------------------------------------
# Partition trunks
# ----------------------------------------------------------------------------

# The trunk balance slows the inner partitions' trunks to the outer ones' on
# estimated wires. On extracted wires the inner ones reached their pins up to
# 9 ps after the outer ones (run 023), and the latest partition sets the
# skew across the block. Each partition's repeaters, from its pin back to the
# buffer beside its gate, try their own size in every threshold voltage and
# two sizes up and down in SLVT and LVT, and keep the cell that brings the
# pin's late arrival nearest to the earliest partition's. The buffer beside
# the gate keeps its cell, so every gate output carries the same load. The
# repeaters are fixed, so a cell of another width is not tried.
proc trunk_repeaters { pin_term } {
  set repeaters {}
  set net [$pin_term getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![regexp {^clk_trunk} [$driver getName]] } {
      break
    }
    set input "NULL"
    foreach term [$driver getITerms] {
      if { [$term isInputSignal] } {
        set input [$term getNet]
      }
    }
    set upstream [net_driver $input]
    if { $upstream eq "NULL" || ![regexp {^clk_trunk} [$upstream getName]] } {
      break
    }
    lappend repeaters $driver
    set net $input
  }
  return $repeaters
}
set partition_pins [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tdx_port" } {
    dict set partition_pins [$inst getName] [$inst findITerm core_clk]
  }
}
set target 1e9
dict for {name term} $partition_pins {
  set target [expr { min($target, [lindex [slow_window [iterm_pin $term]] 1]) }]
}
dict for {name term} $partition_pins {
  set pin [iterm_pin $term]
  set start [lindex [slow_window $pin] 1]
  foreach repeater [trunk_repeaters $term] {
    unset_dont_touch [get_cells [$repeater getName]]
    set kept [[$repeater getMaster] getName]
    set best $kept
    set best_gap [expr { abs([lindex [slow_window $pin] 1] - $target) }]
    set width [[$repeater getMaster] getWidth]
    foreach cell [clamp_cells $repeater $clamp_sizes] {
      set master [[ord::get_db] findMaster $cell]
      if { $cell eq $kept || [$master getWidth] != $width } { continue }
      $repeater swapMaster $master
      set gap [expr { abs([lindex [slow_window $pin] 1] - $target) }]
      if { $gap < $best_gap - 0.2 } {
        set best $cell
        set best_gap $gap
      }
    }
    $repeater swapMaster [[ord::get_db] findMaster $best]
    set_dont_touch [get_cells [$repeater getName]]
    if { $best ne $kept } {
      utl::info FLW 987 [format "eco: %s to %s, %s %.1f ps from the earliest partition" \
        [$repeater getName] $best $name $best_gap]
    }
  }
  utl::info FLW 986 [format "eco: %s pin %.1f to %.1f ps, earliest partition %.1f" \
    $name $start [lindex [slow_window $pin] 1] $target]
}

set_dont_touch [get_cells -quiet {clk_lift* bank_clk_buf*}]

# ----------------------------------------------------------------------------
# Changed nets routed again
# ----------------------------------------------------------------------------

detailed_placement
global_route -end_incremental
set route_args {}
foreach {name option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [info exists ::env($name)] } {
    lappend route_args $option $::env($name)
  }
}
detailed_route {*}$route_args
file delete $spef
