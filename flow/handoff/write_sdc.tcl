# ==========================================================================
# write_sdc.tcl: a mode's constraints with the layout's clock references
# ==========================================================================

# The project's constraints take their port budgets against the layout's mean
# clock arrival through a helper of the sign-off's, which a chip team does not
# have. The hand-off copy carries instead the reference register and the mean
# arrival that the helper finds on this layout, at the corner of this
# session, and the rest of the file as it stands.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)

set references {}
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch $words -reference_pin]
  if { $at >= 0 } {
    lappend references $name [get_full_name [lindex $words [expr {$at + 1}]]]
  }
  lappend means $name [format %.1f [mean_clock_arrival $name]]
}

set in [open $::env(HANDOFF_SDC_IN)]
set text [read $in]
close $in
set kept {}
foreach line [split $text "\n"] {
  if { [regexp {^\s*source\s+/opt/signoff/} $line] } {
    continue
  }
  lappend kept $line
}

set out [open $::env(HANDOFF_SDC_OUT) w]
puts $out "# Hand-off copy of [file tail $::env(HANDOFF_SDC_IN)], written by flow/handoff/write_sdc.tcl"
puts $out "# on the routed netlist. Port budgets count from the register nearest the"
puts $out "# mean clock arrival of this layout; mean arrivals are at $::env(HANDOFF_CORNER)."
puts $out ""
puts $out "proc at_mean_arrival { clock } {"
puts $out "  set references [list $references]"
puts $out "  if { !\[dict exists \$references \$clock\] } {"
puts $out "    return \[list -clock \$clock\]"
puts $out "  }"
puts $out "  return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$references \$clock\]\]\]"
puts $out "}"
puts $out ""
puts $out "proc mean_clock_arrival { clock { corner \"\" } } {"
puts $out "  return \[dict get [list $means] \$clock\]"
puts $out "}"
puts $out ""
puts $out [join $kept "\n"]
close $out
puts "SDC written: $::env(HANDOFF_SDC_OUT), [llength [all_clocks]] clocks, references $references, means $means"
