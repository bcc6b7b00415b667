# ==========================================================================
# views.tcl: partition LEF and timing view of one corner and mode
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb [file tail $::env(VIEW_SDC)]

# Only this corner's Liberty is loaded, so the view carries its own
# clock-to-output and checks, and not the slow corner's.
set corner $::env(CORNERS)
set mode [expr { [info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func" }]

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# The functional view hangs the link-side registers on lnk_clk, which in
# shift mode reaches no register: the link clock mux passes the scan_clk
# pin. The top's flow times its shift scenes with this view instead, written
# from the partition's shift constraints, in which scan_clk clocks both clock
# pins. One clock on two pins would relate every arc to one of them, so each
# pin gets a clock of its own, of the same period: core-side registers keep
# their arcs on core_clk and link-side ones on scan_clk.
if { $mode eq "shift" } {
  set scan [get_clocks scan_clk]
  set sources [lsort [lmap pin [get_property $scan sources] { get_full_name $pin }]]
  if { $sources ne [list core_clk scan_clk] } {
    puts "Error: scan_clk is on {$sources}, not on core_clk and scan_clk"
    exit 1
  }
  set period [get_property $scan period]
  create_clock -name scan_clk -period $period [get_ports scan_clk]
  create_clock -name scan_core -period $period [get_ports core_clk]
  set on {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      dict lappend on [get_full_name $pin] [get_name $clock]
    }
  }
  foreach port {scan_clk core_clk} {
    set names [expr { [dict exists $on $port] ? [dict get $on $port] : {} }]
    puts "View clock on $port: $names"
    if { [llength $names] != 1 } {
      puts "Error: $port carries [llength $names] clocks"
      exit 1
    }
  }

  # A scan flop takes SI when SE is 1. Its Liberty conditions the checks on
  # D by SE, which the timer does not apply, so the view would carry shift
  # checks from the functional inputs to the flops' D pins, and the top
  # would pad those inputs for shift mode. Once every scan flop is seen to
  # hold SE at 1, the checks on D are taken off.
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
  set loose 0
  foreach cell $scan_flops {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if { $pin eq "" || [sta::pin_sim_logic_value $pin] ne "1" } {
      incr loose
    }
  }
  if { [llength $scan_flops] == 0 || $loose > 0 } {
    puts "Error: $loose of [llength $scan_flops] scan flops do not hold SE at 1"
    exit 1
  }
  set_disable_timing -from CLK -to D $scan_flops
  puts "View: [llength $scan_flops] scan flops hold SE at 1, their checks on D are off"
}

# ----------------------------------------------------------------------------
# Wires and clocks
# ----------------------------------------------------------------------------

# A routed stage is timed on its extracted wires and its built trees, so
# the arcs take in the partition's own clock insertion. A placed stage has
# no tree yet and keeps ideal clocks.
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" } {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The shift view keeps the cell's name, so that the top's shift scenes can
# load it in place of the functional one, in a library of its own name.
if { $mode eq "shift" } {
  write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_shift_$corner \
    $::env(VIEW_DIR)/$::env(DESIGN_NAME)_shift_$corner.lib
} else {
  write_timing_model -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
