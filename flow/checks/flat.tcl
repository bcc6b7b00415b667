# ==========================================================================
# flat.tcl: worst paths across the hierarchy at one corner and mode
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

set failed 0
set paths_file $::env(CHECK_PATHS)

# ----------------------------------------------------------------------------
# Scan flops: the input that the mode leaves unsampled
# ----------------------------------------------------------------------------

# A scan flop takes SI when SE is 1 and D when it is 0. Its Liberty gives
# each check on D or SI a condition on SE, which the timer does not apply,
# so with scan_en held by each mode's case analysis it would still check the
# input that the mode leaves unsampled: SI in functional mode, D in shift
# mode. The session first shows that every scan flop's SE holds the mode's
# value; only then are those checks taken off. A scan flop whose SE holds
# another value, or none, fails the check.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*" *]
set scan_enable [expr { $::check_mode eq "shift" ? 1 : 0 }]
set unsampled [expr { $::check_mode eq "shift" ? "D" : "SI" }]
set loose 0
foreach cell $scan_flops {
  set pin [get_pins -quiet [get_full_name $cell]/SE]
  set value [expr { $pin eq "" ? "none" : [sta::pin_sim_logic_value $pin] }]
  if { $value ne $scan_enable } {
    if { [incr loose] <= 5 } {
      report_line "FAIL scan flop [get_full_name $cell]: SE holds $value, not $scan_enable"
    }
  }
}
if { [llength $scan_flops] == 0 } {
  report_line "FAIL no scan flop found"
  incr failed
} elseif { $loose > 0 } {
  report_line "FAIL $loose of [llength $scan_flops] scan flops: SE does not hold $scan_enable"
  incr failed
} else {
  set_disable_timing -from CLK -to $unsampled $scan_flops
  report_line "NOTE [llength $scan_flops] scan flops hold SE at $scan_enable: their checks on $unsampled are off"
}

# ----------------------------------------------------------------------------
# Clocks and constraints
# ----------------------------------------------------------------------------

# Registers without a clock, ends that no constraint reaches, loops,
# generated clocks without a master and registers with several clocks, as
# the timer's own setup check finds them, fail. Inputs without an input
# delay are listed apart: the resets are bounded by set_max_delay from the
# port in functional mode, which the sign-off's constraint check judges.
with_output_to_variable setup_text {
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -multiple_clock
}
set setup_lines [lsearch -all -inline -not -regexp [split $setup_text "\n"] {^\s*$}]
set setup_file [open $paths_file.setup w]
puts $setup_file $setup_text
if { [llength $setup_lines] > 0 } {
  report_line "FAIL check_setup: [llength $setup_lines] lines, such as: [lindex $setup_lines 0]"
  incr failed
} else {
  report_line "PASS check_setup: no unclocked register, unconstrained end, loop or register with several clocks"
}
with_output_to_variable input_text { check_setup -verbose -no_input_delay }
puts $setup_file $input_text
close $setup_file
set open_inputs [lmap line [lrange [split [string trim $input_text] "\n"] 1 end] { string trim $line }]
if { [llength $open_inputs] > 0 } {
  set shown [lrange $open_inputs 0 9]
  if { [llength $open_inputs] > 10 } {
    lappend shown "and [expr { [llength $open_inputs] - 10 }] more"
  }
  report_line "NOTE [llength $open_inputs] inputs without an input delay: [join $shown {, }]"
}

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

# Each clock's group, then every path of the session whatever its group:
# recovery and removal checks (the timer's asynchronous group) and path
# delays that no clock group holds count too.
set timed 0
set clock_groups [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock [concat $clock_groups [list all]] {
  set group [expr { $clock eq "all" ? {} : [list -path_group $clock] }]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths {*}$group -path_delay $delay -group_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      report_line [format "MISSING %-5s %-10s no timed path" $check $clock]
      incr failed
      continue
    }
    incr timed
    set slack [get_property [lindex $ends 0] slack]
    set misses [find_timing_paths {*}$group -path_delay $delay -slack_max 0 \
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
    if { $slack < 0 } {
      incr failed
    }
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
