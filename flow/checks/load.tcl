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
