# ==========================================================================
# cts_post.tcl: register files on the trees, port budgets, repair
# ==========================================================================

set block [ord::get_db_block]

proc tree_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Depth of every net of a tree below its root net, and the depth of the
# nets that drive registers
proc tree_depths { root } {
  set depths [dict create [$root getName] 0]
  set leaf_depth 0
  set front [list $root]
  set depth 0
  while { [llength $front] > 0 } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set out [tree_output_net $inst]
        if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $out != "NULL" } {
          if { ![dict exists $depths [$out getName]] } {
            dict set depths [$out getName] [expr { $depth + 1 }]
            lappend next $out
          }
        } elseif { $depth > $leaf_depth } {
          set leaf_depth $depth
        }
      }
    }
    set front $next
    incr depth
  }
  return [list $depths $leaf_depth]
}

proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# Each pin gets a buffer of its own, fed from the nearest tree net one level
# above the register leaves, so that the register files are clocked within
# about 15 ps of the flops. Fed from a trunk net two levels up instead, six
# of these buffers made that net run late, and its leaves with it. A net
# feeds at most two of them: six on one net of that level also ran late,
# 7 ps behind the latest flop.
set rf_buffer BUFx6f_ASAP7_75t_SL
set rf_per_net 2
set rf_fed [dict create]
set trees [dict create]
foreach entry $::register_file_clocks {
  lassign $entry inst_name pin root_name
  if { ![dict exists $trees $root_name] } {
    dict set trees $root_name [tree_depths [$block findNet $root_name]]
  }
  lassign [dict get $trees $root_name] depths leaf_depth
  set feed_depth [expr { max(0, $leaf_depth - 1) }]

  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [iterm_centre $iterm] pin_x pin_y
  set best "NULL"
  set best_distance 0
  dict for {net_name depth} $depths {
    if { $depth != $feed_depth } {
      continue
    }
    if { [dict exists $rf_fed $net_name] && [dict get $rf_fed $net_name] >= $rf_per_net } {
      continue
    }
    set net [$block findNet $net_name]
    foreach load [$net getITerms] {
      lassign [iterm_centre $load] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 942 "cts: no tree net at level $feed_depth free for $inst_name/$pin"
  }
  $iterm connect $best
  dict incr rf_fed [$best getName]

  # The buffer stands in the pair channel beside the pin
  set box [$inst getBBox]
  set side [expr { $pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1.0 : 1.0 }]
  set x [expr { [ord::dbu_to_microns $pin_x] + $side }]
  set y [ord::dbu_to_microns $pin_y]
  set sta_pin [get_pins "$inst_name/$pin"]
  set buffer [insert_buffer -buffer_cell $rf_buffer -load_pins $sta_pin -location [list $x $y] \
    -buffer_name rf_clk_buf -net_name rf_clk_net]
  [$iterm getNet] setSigType CLOCK
  set_dont_touch $buffer
  utl::info FLW 941 [format "cts: %s/%s hung on %s (level %d of %d), %.1f um away" \
    $inst_name $pin [$best getName] $feed_depth $leaf_depth [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# Both modes are loaded, so that the repair sees shift-mode hold across the
# two trees too. The SDCs are read again, so that their port delays count
# from the mean clock arrival of the registers that the tree now gives.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
