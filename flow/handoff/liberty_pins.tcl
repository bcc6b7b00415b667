# ==========================================================================
# liberty_pins.tcl: pins of a hand-off timing model, read by the timer
# ==========================================================================

set level $::env(HANDOFF_LEVEL)
read_liberty $::env(HANDOFF_LIB)

set cells [get_lib_cells -quiet */$level]
if { [llength $cells] != 1 } {
  puts "Error: the timing model holds [llength $cells] cells named $level"
  exit 1
}

set out [open $::env(HANDOFF_PINS) w]
set count 0
foreach pin [get_lib_pins -quiet [get_full_name $cells]/*] {
  puts $out [format "%s %s %d" [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]]
  incr count
}
close $out
puts "Timing model of $level: $count pins"
if { $count == 0 } {
  exit 1
}
