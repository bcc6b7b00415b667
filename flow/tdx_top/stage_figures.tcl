# ==========================================================================
# stage_figures.tcl: slack, trunk, trees and area of one top stage
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FIGURES_STAGE).odb $::env(FIGURES_STAGE).sdc
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] balance.tcl]

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------

# Routed wires are read from the final SPEF once for each scene, since one
# read for all corners left fast-corner hold a few ps off.
switch $::env(FIGURES_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    foreach scene [get_scenes] {
      read_spef -corner [get_name $scene] $::env(FIGURES_SPEF)
    }
  }
}

# ----------------------------------------------------------------------------
# Slack by corner and clock
# ----------------------------------------------------------------------------

proc worst_slack { corner delay group } {
  set paths [find_timing_paths -scenes $corner -path_delay $delay -path_group $group \
    -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc negative_sum { corner delay group } {
  set total 0.0
  set count 0
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -path_group $group \
                  -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr { $total + [get_property $path slack] }]
    incr count
  }
  return [list $total $count]
}

set figures {}
foreach mode {func shift} {
  set_mode $mode
  foreach scene [get_scenes -modes $mode] {
    set corner [get_name $scene]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach delay {max min} {
        set slack [worst_slack $corner $delay $name]
        if { $slack eq "" } {
          continue
        }
        lassign [negative_sum $corner $delay $name] total count
        lappend figures [format "%-5s %-10s %-9s wns %8.1f ps  tns %9.1f ps  failing ends %d" \
          [expr { $delay eq "max" ? "setup" : "hold" }] $corner $name $slack $total $count]
      }
    }
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      if { [llength $paths] > 0 } {
        lappend figures [format "%-5s %-10s %-9s wns %8.1f ps  at %s" \
          [expr { $delay eq "max" ? "setup" : "hold" }] $corner "all" [get_property [lindex $paths 0] slack] \
          [get_full_name [get_property [lindex $paths 0] endpoint]]]
      }
    }
  }
}
set_mode func

# ----------------------------------------------------------------------------
# Trunk, trees and partitions by corner
# ----------------------------------------------------------------------------

# Early and late arrival of a clock's rising edge at a pin, derates included
proc clock_window { corner clock pin } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late] } {
    return [list $early $late]
  }
  return ""
}

proc spread { windows } {
  set earliest [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 0 }]]
  set latest   [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 1 }]]
  return [list $earliest $latest [expr { $latest - $earliest }]]
}

# Clock tree path inside a partition, shortest and longest, from its view
proc view_paths { liberty pin } {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {values\("([-0-9.]+)} $text match value
    lappend paths $value
  }
  return $paths
}

set block [ord::get_db_block]
set gates {}
set partitions {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates [$inst getName]
  } elseif { [[$inst getMaster] getName] eq "tdx_port" } {
    lappend partitions [$inst getName]
  }
}

foreach scene [get_scenes -modes func] {
  set corner [get_name $scene]
  set liberty $::env(PARTITION_VIEWS)/tdx_port_$corner.lib

  # Gate outputs
  set windows [lmap gate $gates { clock_window $corner core_clk [get_pins $gate/GCLK] }]
  lassign [spread $windows] earliest latest width
  lappend figures [format "trunk %-5s gate outputs %6.1f to %6.1f ps, %5.1f apart with derates" \
    $corner $earliest $latest $width]

  # The top's own registers, gated and ungated, and the banks
  set flops {}
  set banks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $master] || $master eq "tdx_port" } {
      continue
    }
    set window [clock_window $corner core_clk $pin]
    if { $window eq "" } {
      continue
    }
    if { $master eq "fakeram7_64x256" } {
      lappend banks $window
    } else {
      lappend flops $window
    }
  }
  lassign [spread $flops] top_early top_late top_width
  set mean [expr { [tcl::mathop::+ {*}[lmap window $flops { expr { ([lindex $window 0] + [lindex $window 1]) / 2 } }]] / [llength $flops] }]
  lappend figures [format "clock %-5s core_clk  top registers %6.1f to %6.1f ps, mean %6.1f, %5.1f apart" \
    $corner $top_early $top_late $mean $top_width]
  if { [llength $banks] > 0 } {
    lassign [spread $banks] bank_early bank_late
    set bank_mean [expr { [tcl::mathop::+ {*}[lmap window $banks { expr { ([lindex $window 0] + [lindex $window 1]) / 2 } }]] / [llength $banks] }]
    lappend figures [format "clock %-5s core_clk  banks %6.1f to %6.1f ps, mean %6.1f, %5.1f ahead of the registers" \
      $corner $bank_early $bank_late $bank_mean [expr { $mean - $bank_mean }]]
  }

  # Partition registers: pin arrival and the view's clock tree paths
  lassign [view_paths $liberty core_clk] inside_early inside_late
  set inner {}
  foreach partition $partitions {
    lassign [clock_window $corner core_clk [get_pins $partition/core_clk]] early late
    lappend inner [list [expr { $early + $inside_early }] [expr { $late + $inside_late }]]
  }
  lassign [spread $inner] part_early part_late part_width
  lappend figures [format "clock %-5s core_clk  partition registers %6.1f to %6.1f ps, %5.1f apart" \
    $corner $part_early $part_late $part_width]
  lassign [spread [concat $flops $inner]] block_early block_late block_width
  lappend figures [format "clock %-5s core_clk  insertion at most %6.1f ps, block registers %5.1f apart" \
    $corner $block_late $block_width]

  # Link clocks: the port to the partition pin, then the view's tree
  lassign [view_paths $liberty lnk_clk] inside_early inside_late
  foreach partition $partitions port {0 1 2 3} {
    lassign [clock_window $corner lnk_clk$port [get_pins $partition/lnk_clk]] early late
    lappend figures [format "clock %-5s lnk_clk%d  insertion %6.1f to %6.1f ps" \
      $corner $port [expr { $early + $inside_early }] [expr { $late + $inside_late }]]
  }
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isFiller] || [string match DECAP* [$master getName]] } {
    continue
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
lappend figures [format "cells %d  cell area %.0f um2  macro area %.0f um2  core %.0f um2  utilization %.1f %%" \
  $cells $cell_area $macro_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

set report [open $::env(FIGURES_FILE) w]
foreach line $figures {
  puts $line
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set paths [file rootname $::env(FIGURES_FILE)].paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
