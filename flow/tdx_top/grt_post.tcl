# ==========================================================================
# grt_post.tcl: trunk, trees and banks evened out on the global routes
# ==========================================================================

# The balance after the tree rests on estimates of the trunk's wires. Here
# the routes are known, so the partition trunks' ends, the lift buffers and
# the banks' feeds are chosen again against them, and the nets that changed
# are routed again.

set block [ord::get_db_block]
source [file join [file dirname [info script]] .. fixed_cells.tcl]
source [file join [file dirname [info script]] balance.tcl]
set ::balance_estimate -global_routing
collect_fixed $block

# ----------------------------------------------------------------------------
# Trunk, trees and banks by query
# ----------------------------------------------------------------------------

# A trunk's end is a trunk buffer that drives no other trunk buffer. The
# end of a partition's trunk drives the partition's clock pin, and every
# other end drives a tree.
set ::trunk_cells {}
set gates {}
set banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regexp {^(clk_(root|trunk|ungated|lift)|bank_clk_buf)} $name] } {
    lappend ::trunk_cells $name
  }
  if { [string match ICG* $master] } {
    lappend gates $name
  } elseif { $master eq "fakeram7_64x256" } {
    lappend banks $inst
  }
}

set ends {}
set roots {}
foreach name $::trunk_cells {
  if { ![regexp {^clk_(trunk|ungated)} $name] } {
    continue
  }
  set net [driven_net [$block findInst $name]]
  set partition ""
  set inner 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [regexp {^clk_(root|trunk|ungated)} [$load getName]] } {
      set inner 1
    } elseif { [[$load getMaster] getName] eq "tdx_port" } {
      set partition [$load getName]
    }
  }
  if { $inner } {
    continue
  }
  if { $partition ne "" } {
    lappend ends [list $name $partition/core_clk]
  } else {
    lappend roots [$net getName]
  }
}

global_route -start_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Partition trunks
# ----------------------------------------------------------------------------

set end_cells {}
foreach vt {SL L R} {
  foreach cell {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx4 BUFx2} {
    lappend end_cells ${cell}_ASAP7_75t_$vt
  }
}
lassign [balance_ends $ends $end_cells 1.0] first last
utl::info FLW 981 [format "grt: partition clock pins from %.1f to %.1f ps" $first $last]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set latency [expr { [view_tree_latency $::env(PARTITION_VIEWS)/tdx_port_slow.lib core_clk] - 25.0 }]
set lift_cells {}
foreach vt {SL L R} {
  foreach cell {BUFx4 BUFx2 BUFx6f} {
    lappend lift_cells ${cell}_ASAP7_75t_$vt
  }
}
tune_trees $roots [expr { $last + $latency }] 2.0 $lift_cells

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Each bank's buffer is fed from a net of its queue's tree, found by walking
# each queue gate's tree once. A new feed has no global route while it is
# chosen, and the banks read about 10 ps later once their feeds were routed,
# so they are aimed that much ahead of their queues' registers.
set tree_of [dict create]
foreach gate $gates {
  set root [driven_net [$block findInst $gate]]
  foreach net [tree_nets $root] {
    dict set tree_of [$net getName] [$root getName]
  }
}

foreach bank $banks {
  set iterm [$bank findITerm clk]
  foreach term [[$iterm getNet] getITerms] {
    if { [$term isOutputSignal] } {
      set buffer [$term getInst]
    }
  }
  set root [$block findNet [dict get $tree_of [[[$buffer findITerm A] getNet] getName]]]
  unset_dont_touch [get_cells [$buffer getName]]
  lassign [hang_bank $buffer $iterm $root 10.0 60.0] arrival registers
  set_dont_touch [get_cells [$buffer getName]]
  utl::info FLW 982 [format "grt: %s clocked at %.1f ps, its queue's registers at %.1f" \
    [$bank getName] $arrival $registers]
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
estimate_parasitics -global_routing
