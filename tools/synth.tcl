# ==========================================================================
# synth.tcl: gatesyn script for one level
# ==========================================================================

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# LVT comes first: the first library sets the units (ps, fF) and the Vt that
# flops and clock buffers take. The macros' Liberty is in ns, so it comes last.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

# DFFHQx4 has no scan twin, and the scan swap after the floorplan needs one
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity, so that the
# equivalence proof and the sign-off's RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

set boxes {}
foreach box $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

write_netlist $out/$top.v

report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_checks -path_count 2000 -format end > $out/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_self_check > $out/self_check.rpt
report_cell_usage -flat > $out/cells.rpt
