# ==========================================================================
# report_place.tcl: placed timing and area of one level
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

set figures {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set ends [llength [find_timing_paths -path_group $name -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  lappend figures [format "setup %-10s wns %8.1f ps  failing ends %d" $name $slack $ends]
}
set hold_paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if { [llength $hold_paths] > 0 } {
  lappend figures [format "hold  %-10s wns %8.1f ps" all [get_property [lindex $hold_paths 0] slack]]
}
lappend figures [format "setup tns %.1f ps" [total_negative_slack -max]]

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
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
lappend figures [format "cells %d  cell area %.0f um2  macro area %.0f um2  core %.0f um2  utilization %.1f %%" \
  $cells $cell_area $macro_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

set report [open $::env(REPORT_FILE) w]
foreach line $figures {
  puts $line
  puts $report $line
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > [file rootname $::env(REPORT_FILE)].paths
report_checks -path_delay min -group_path_count 3 >> [file rootname $::env(REPORT_FILE)].paths
