# ==========================================================================
# pins.tcl: block pins over the partitions and the agent queues
# ==========================================================================

source $::env(FLOORPLAN_VALUES)

proc ports_of { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc bits_of { bus first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc edge_region { edge from to } {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

lassign $::floorplan(partition_size) port_width port_height

# ----------------------------------------------------------------------------
# South edge: each link under its own partition
# ----------------------------------------------------------------------------

for { set port 0 } { $port < 4 } { incr port } {
  set x [lindex $::floorplan(partition_places) $port 0]
  set_io_pin_constraint \
    -pin_names [ports_of rx${port}_* ack${port}_* crd${port}_* lnk_clk$port lnk_rst_n$port] \
    -region [edge_region bottom [expr { $x + 1.0 }] [expr { $x + $port_width - 1.0 }]]
}

# ----------------------------------------------------------------------------
# North edge: each agent over its queue
# ----------------------------------------------------------------------------

set agent 0
foreach span $::floorplan(queue_spans) {
  lassign $span from to
  set_io_pin_constraint -pin_names [ports_of agt${agent}_*] -region [edge_region top $from $to]
  incr agent
}

# Clock, reset and test controls enter between queues 2 and 3, over the
# clock control at the centre of the region.
set from [lindex $::floorplan(queue_spans) 2 1]
set to   [lindex $::floorplan(queue_spans) 3 0]
set centre [expr { ($from + $to) / 2.0 }]
set_io_pin_constraint -pin_names [ports_of core_clk] \
  -region [edge_region top [expr { $centre - 0.3 }] [expr { $centre + 0.3 }]]
set_io_pin_constraint -pin_names [ports_of core_rst_n scan_mode scan_en scan_clk] \
  -region [edge_region top [expr { $from + 0.5 }] [expr { $to - 0.5 }]]

# Scan chains of each partition over that partition; the top's own over P1
# and P2.
for { set port 0 } { $port < 4 } { incr port } {
  set x [lindex $::floorplan(partition_places) $port 0]
  set first [expr { 16 + 16 * $port }]
  set_io_pin_constraint \
    -pin_names [concat [bits_of scan_in $first [expr { $first + 15 }]] \
                       [bits_of scan_out $first [expr { $first + 15 }]]] \
    -region [edge_region top [expr { $x + 1.0 }] [expr { $x + $port_width - 1.0 }]]
}
set x1 [lindex $::floorplan(partition_places) 1 0]
set x2 [lindex $::floorplan(partition_places) 2 0]
set_io_pin_constraint -pin_names [concat [bits_of scan_in 0 7] [bits_of scan_out 0 7]] \
  -region [edge_region top [expr { $x1 + 1.0 }] [expr { $x1 + $port_width - 1.0 }]]
set_io_pin_constraint -pin_names [concat [bits_of scan_in 8 15] [bits_of scan_out 8 15]] \
  -region [edge_region top [expr { $x2 + 1.0 }] [expr { $x2 + $port_width - 1.0 }]]
