# ==========================================================================
# load.tcl: one level or the flat block for timing
# ==========================================================================

# Every input is named by the make include. An input that is not there is
# reported as MISSING, which fails the check. The session goes on with what
# exists, unless a netlist is missing.

set ::missing {}
set ::check_level  $::env(CHECK_LEVEL)
set ::check_corner $::env(CHECK_CORNER)
set ::check_mode   $::env(CHECK_MODE)

proc need { role path } {
  if { $path ne "" && [file exists $path] } {
    return 1
  }
  lappend ::missing [list $role $path]
  return 0
}

proc report_missing { } {
  foreach entry $::missing {
    lassign $entry role path
    report_line "MISSING $role: [expr { $path eq {} ? {not given} : $path }]"
  }
}

proc report_line { args } {
  set line [join $args " "]
  puts $line
  puts $::report $line
}

file mkdir [file dirname $::env(CHECK_REPORT)]
set ::report [open $::env(CHECK_REPORT) w]
report_line "# $::check_level, $::check_mode mode, $::check_corner corner"

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  if { [need "LEF" $lef] } {
    read_lef $lef
  }
}
foreach lib $::env(CHECK_LIBS) {
  if { [need "liberty" $lib] } {
    read_liberty $lib
  }
}

set netlists [list [list "partition netlist" $::env(CHECK_PORT_NETLIST)]]
if { $::check_level eq "flat" } {
  lappend netlists [list "top netlist" $::env(CHECK_TOP_NETLIST)]
}
set linked 1
foreach entry $netlists {
  lassign $entry role path
  if { [need $role $path] } {
    read_verilog $path
  } else {
    set linked 0
  }
}

if { !$linked } {
  report_missing
  report_line "FAIL $::env(CHECK_NAME): the netlists above are missing, so nothing was timed"
  close $::report
  exit 1
}

# The partition keeps its own module in the flat block, so that its SPEF can
# be read at each instance.
if { $::check_level eq "flat" } {
  link_design -hier tdx_top
} else {
  link_design tdx_port
}

# ----------------------------------------------------------------------------
# Port budgets against the top's own registers
# ----------------------------------------------------------------------------

# The top's constraints count a port budget from the mean clock arrival of
# the registers in the session. In the flat block that mean takes in the
# partitions' registers, where the top's sign-off, which sees the partitions
# as views, counts only the top's own. The flat constraints give the top's
# budgets again against the register of the top whose arrival lies nearest
# to the mean of the top's own registers, which this returns as the options
# of set_input_delay and set_output_delay. A clock that reaches none of the
# top's registers fails the check.
proc top_reference { clock } {
  set_propagated_clock [all_clocks]
  set total 0.0
  set mids {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if { [string match u_port* $name] || [get_property [get_cells -of_objects $pin] is_macro] } {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 } {
      continue
    }
    set mid [expr { ($late + $early) / 2.0 }]
    set total [expr { $total + $mid }]
    lappend mids [list $mid $name]
  }
  if { [llength $mids] == 0 } {
    error "top_reference: no register of the top is clocked by $clock"
  }
  set mean [expr { $total / [llength $mids] }]
  set best [lindex $mids 0]
  foreach entry $mids {
    if { abs([lindex $entry 0] - $mean) < abs([lindex $best 0] - $mean) } {
      set best $entry
    }
  }
  return [list -clock $clock -reference_pin [get_pins [lindex $best 1]]]
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  if { [need "constraints" $sdc] } {
    read_sdc $sdc
  }
}
set_propagated_clock [all_clocks]

# 5% OCV on every cell and net, whatever the constraints set. Derates that
# the constraints put on single library cells stay, since they are narrower.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if { $::check_level eq "flat" } {
  if { [need "top parasitics" $::env(CHECK_TOP_SPEF)] } {
    read_spef $::env(CHECK_TOP_SPEF)
  }
  # Linking with the LEF read gives each copy a module name of its own.
  set ::partitions {}
  foreach cell [get_cells * -filter "is_hierarchical == 1"] {
    if { [regexp {^tdx_port(_.*)?$} [get_property $cell ref_name]] } {
      lappend ::partitions [get_full_name $cell]
    }
  }
  set ::partitions [lsort -dictionary $::partitions]
  if { [llength $::partitions] != 4 } {
    lappend ::missing [list "partition instances" "[llength $::partitions] of 4 found"]
  }
  if { [need "partition parasitics" $::env(CHECK_PORT_SPEF)] } {
    foreach instance $::partitions {
      read_spef -path $instance $::env(CHECK_PORT_SPEF)
    }
  }
} else {
  set ::partitions {}
  if { [need "partition parasitics" $::env(CHECK_PORT_SPEF)] } {
    read_spef $::env(CHECK_PORT_SPEF)
  }
}
