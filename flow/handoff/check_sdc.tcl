# ==========================================================================
# check_sdc.tcl: a mode's constraints read against the routed netlist
# ==========================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# The lines between the two markers are the read's own, and every name that
# the constraints do not find in the netlist is warned of there.
puts "SDC read begins: $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "SDC read ends: [llength [all_clocks]] clocks"

# Clock ports, for the timing model's clock pins
if { [info exists ::env(HANDOFF_CLOCKS)] && $::env(HANDOFF_CLOCKS) ne "" } {
  set out [open $::env(HANDOFF_CLOCKS) w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_property $source is_port] } {
        puts $out "[get_name $clock] [get_full_name $source]"
      }
    }
  }
  close $out
}
