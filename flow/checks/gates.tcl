# ==========================================================================
# gates.tcl: setup and hold of every clock gate's enable
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Enable checks of each gate
# ----------------------------------------------------------------------------

# The gates are found by their cell. The test enable is held by case
# analysis in both modes, so only the functional enable is timed.
# Their names hold brackets, so the enable is found by its pin name.
set gates [dict create]
foreach cell [get_cells -quiet * -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin name] eq "ENA" } {
      dict set gates [get_full_name $cell] $pin
    }
  }
}
set failed 0
if { [dict size $gates] != 10 } {
  report_line "FAIL [dict size $gates] clock gates found, not 10"
  incr failed
}

# Emptied first, since each gate's paths are added to it
close [open $::env(CHECK_PATHS) w]
foreach gate [lsort -dictionary [dict keys $gates]] {
  set enable [dict get $gates $gate]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -to $enable -path_delay $delay -group_path_count 1]
    if { [llength $ends] == 0 } {
      report_line [format "FAIL %-5s %-36s no timed path to the enable" $check $gate]
      incr failed
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set verdict [expr { $slack < 0 ? "FAIL" : "PASS" }]
    if { $slack < 0 } {
      incr failed
    }
    report_line [format "%s %-5s %-36s slack %7.1f ps  from %s" $verdict $check $gate $slack $start]
    report_checks -to $enable -path_delay $delay -format full_clock_expanded -fields {slew cap} \
      -digits 1 >> $::env(CHECK_PATHS)
  }
}

report_missing
incr failed [llength $::missing]
report_line [expr { $failed ? "FAIL" : "PASS" }] "gate enables $::check_level $::check_corner: $failed failed or missing"
close $::report
exit [expr { $failed ? 1 : 0 }]
