# ==========================================================================
# eco_shift.tcl: shift-mode hold into the partitions' link-side chains
# ==========================================================================

# The flow times the partitions by their functional views, which hang the
# link-side registers on the lnk_clk pin. In shift mode the partition's link
# clock mux passes its scan_clk pin instead, so the scan inputs into those
# chains went untimed at the top, and flat timing read them short of hold
# (7.7 ps at the fast corner in run 012). This session loads the partition's
# shift views in place of the functional ones (PARTITION_VIEW from the make
# call), times the routed top in shift mode alone and mends hold there,
# routing new cells in place. Shift mode's setup has microseconds to spare;
# the functional mode that this session does not see bounds the scan inputs
# into the link chains by one core period, which the few buffers here leave
# met (flat timing and sign-off judge it after).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PNR_HOOKS)
source [file join [file dirname [info script]] .. dont_use.tcl]

if { ![string match *_shift $::env(PARTITION_VIEW)] } {
  puts "Error: eco_shift.tcl needs the partitions' shift views, not $::env(PARTITION_VIEW)"
  exit 1
}

# The first mode named takes over the session's scenes, one a corner, and
# drops the functional constraints
set ::clock_tree_built 1
set_mode shift
source $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Only the partitions' pins are mended here. The session before timed the
# top's own registers and banks in both modes, with the same cells and
# wires, and met hold on them with its margin. Mended here, where functional
# setup is not seen, they took hold buffers that cost the functional paths
# (flat timing: 66 ends short at SS in a trial of run 013). This false path
# scopes the repair of this session only and is in no constraint file. The
# timer counts the partitions' views among the registers: they stay.
set top_registers {}
set partitions 0
foreach register [all_registers] {
  if { [get_property $register ref_name] eq "tdx_port" } {
    incr partitions
  } else {
    lappend top_registers $register
  }
}
if { $partitions != 4 } {
  puts "Error: eco_shift.tcl found $partitions partitions among the registers, not 4"
  exit 1
}
set_false_path -hold -to $top_registers
puts "eco_shift: hold to [llength $top_registers] registers and banks of the top left out"

# Hold alone: the functional constraints are not loaded here, so neither
# setup nor slew and capacitance are repaired in this session, only hold
pnr_repair_routed_hold $::env(ECO_HOLD_MARGIN) $::env(RCX_RULES)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The count of router violations that ends the log is the route's
detailed_route -check_only
write_db $::env(RESULTS_DIR)/5_2_route.odb
