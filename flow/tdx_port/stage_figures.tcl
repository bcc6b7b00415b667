# ==========================================================================
# stage_figures.tcl: slack by corner, clocks and area of one stage
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FIGURES_STAGE).odb $::env(FIGURES_STAGE).sdc
source [file join [file dirname [info script]] modes.tcl]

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
# Clock arrival by corner
# ----------------------------------------------------------------------------

# Midway between the early and late arrival of the rising edge at each clock
# pin, with the register files apart from the flops
proc clock_arrival { corner clock pin } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}

set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend blocks $inst
  }
}
set block_masters [lsort -unique [lmap inst $blocks { [$inst getMaster] getName }]]

foreach mode {func shift} {
  set_mode $mode
  foreach scene [get_scenes -modes $mode] {
    set corner [get_name $scene]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set flops {}
      foreach pin [all_registers -clock $name -clock_pins] {
        if { [get_property [get_cells -of_objects $pin] ref_name] in $block_masters } {
          continue
        }
        set arrival [clock_arrival $corner $name $pin]
        if { $arrival ne "" } {
          lappend flops $arrival
        }
      }
      if { [llength $flops] == 0 } {
        continue
      }
      set flops [lsort -real $flops]
      set mean [expr { [tcl::mathop::+ {*}$flops] / [llength $flops] }]
      set files {}
      foreach inst $blocks {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net == "NULL" || [$net getSigType] ne "CLOCK" } {
            continue
          }
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          set arrival [clock_arrival $corner $name $pin]
          if { $arrival ne "" } {
            lappend files [format %.0f $arrival]
          }
        }
      }
      lappend figures [format "clock %-10s %-9s flops %6.1f to %6.1f ps, mean %6.1f  register files %s" \
        $corner $name [lindex $flops 0] [lindex $flops end] $mean [join [lsort -integer $files] " "]]
    }
  }
}
set_mode func

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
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
report_clock_skew >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
