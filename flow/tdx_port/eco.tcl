# ==========================================================================
# eco.tcl: last timing misses mended on the routed partition
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PNR_HOOKS)
source [file join [file dirname [info script]] .. dont_use.tcl]
source [file join [file dirname [info script]] modes.tcl]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The flow's last repair ran on global routes. Detailed routes left a scan
# input's first hop at the fast corner in shift mode 2.2 ps over its hold
# check, which sign-off's extraction read as a miss, so hold and setup are
# mended here on extracted wires, with new cells routed in place. The hold
# margin covers what sign-off's extraction reads worse than the flow's; the
# setup margin stays under the lane outputs' slack after routing.
pnr_repair_routed $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(RCX_RULES)

# ----------------------------------------------------------------------------
# Slew on extracted wires
# ----------------------------------------------------------------------------

# Both modes hold the scan enable and scan mode by case analysis, so the
# repair above never sees the slew of their trees, which sign-off does
# check: an INVx1 that drives nine inverters of the scan enable's tree read
# 0.349 ns at sign-off against the 0.32 ns limit (run 024). With the case
# analysis taken off, every buffer or inverter that drives a pin over 90%
# of the limit on the extracted wires takes a cell two sizes up, and the
# changed nets are routed again.
global_route -start_incremental
set spef $::env(RESULTS_DIR)/5_2_route_slew.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode func
set_max_transition 288 [current_design]
with_output_to_variable report { report_check_types -max_slew -violators }
set sizes {INV {x1 x2 x3 x4 x5 x6 x8 x11 x13} BUF {x2 x3 x4 x5 x6f x8 x10 x12 x12f x16f x24}}
set resized [dict create]
foreach line [split $report "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line match name] } {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $driver]]]
  set master [[$inst getMaster] getName]
  if { [dict exists $resized [$inst getName]] || ![regexp {^(INV|BUF)(x[0-9]+f?)_ASAP7_75t_(\w+)$} $master match kind size vt] } {
    continue
  }
  set ladder [dict get $sizes $kind]
  set index [expr { min([lsearch $ladder $size] + 2, [llength $ladder] - 1) }]
  set cell ${kind}[lindex $ladder $index]_ASAP7_75t_$vt
  if { $cell ne $master && [[ord::get_db] findMaster $cell] ne "NULL" } {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    dict set resized [$inst getName] 1
    utl::info FLW 943 "eco: $master [$inst getName] to $cell for the slew at $name"
  }
}
utl::info FLW 944 "eco: [dict size $resized] drivers sized up for slew"
set_max_transition 320 [current_design]
detailed_placement
global_route -end_incremental
set route_args {}
foreach {name option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [info exists ::env($name)] } {
    lappend route_args $option $::env($name)
  }
}
detailed_route {*}$route_args
file delete $spef

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The count of router violations that ends the log is the route's
detailed_route -check_only
write_db $::env(RESULTS_DIR)/5_2_route.odb
