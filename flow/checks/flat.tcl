# ==========================================================================
# flat.tcl: worst paths across the hierarchy at one corner and mode
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

set failed 0
set paths_file $::env(CHECK_PATHS)

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

set timed 0
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      report_line [format "MISSING %-5s %-10s no timed path" $check $clock]
      incr failed
      continue
    }
    incr timed
    set slack [get_property [lindex $ends 0] slack]
    set misses [find_timing_paths -path_group $clock -path_delay $delay -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach end $misses {
      set total [expr { $total + [get_property $end slack] }]
    }
    set verdict [expr { $slack < 0 ? "FAIL" : "PASS" }]
    if { $slack < 0 } {
      incr failed
    }
    report_line [format "%s %-5s %-10s wns %8.1f ps  tns %10.1f ps  failing ends %d" \
      $verdict $check $clock $slack $total [llength $misses]]
  }
}
if { $timed == 0 } {
  report_line "FAIL no clock has a timed path"
  incr failed
}

# ----------------------------------------------------------------------------
# Paths across each partition's edge
# ----------------------------------------------------------------------------

# These are the paths that neither level times whole on its own.
foreach instance $::partitions {
  set edge [get_pins $instance/*]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -through $edge -path_delay $delay -group_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      report_line [format "NOTE %-5s %-8s no timed path crosses the edge" $check $instance]
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    report_line [format "%s %-5s %-8s edge wns %8.1f ps  from %s to %s" \
      [expr { $slack < 0 ? "FAIL" : "PASS" }] $check $instance $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $paths_file
foreach instance $::partitions {
  report_checks -through [get_pins $instance/*] -path_delay min_max -format full_clock_expanded \
    -digits 1 >> $paths_file
}

report_missing
incr failed [llength $::missing]
report_line [expr { $failed ? "FAIL" : "PASS" }] "flat timing $::check_mode $::check_corner: $failed failed or missing"
close $::report
exit [expr { $failed ? 1 : 0 }]
