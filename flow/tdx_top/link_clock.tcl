# ==========================================================================
# link_clock.tcl: partition link clock muxes fixed at their pins
# ==========================================================================

source [file join [file dirname [info script]] .. fixed_cells.tcl]
source [file join [file dirname [info script]] balance.tcl]

set block [ord::get_db_block]
collect_fixed $block

# Each partition's lnk_clk pin is fed by a clock mux that passes the link
# port in functional mode and the partition's gate in scan mode. The mux and
# its select inverter are fixed in the strip under the partition, right
# below the pin, and the link port goes right below the mux, so that the
# link clock gains only the mux on its way in.
#
# The leg from the gate, about 200 um round the partition's corner, gets a
# buffer beside the gate, so that the gate itself still drives only the
# core_clk pin and a short wire. A strong one is used because the leg
# delays the link side's shift clock against the tester's inputs: behind a
# BUFx4 the leg and mux took 84 ps at FF, and sign-off read shift-mode hold
# from rx3_data[24] 0.4 ps short.
set leg_cell BUFx12f_ASAP7_75t_SL

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tdx_port" } {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]

set muxes 0
set port 0
foreach name $partitions {
  set partition [$block findInst $name]
  set pin [$partition findITerm lnk_clk]
  set pin_net [$pin getNet]
  set mux [net_driver $pin_net]
  if { $mux == "NULL" || ![string match AO22* [[$mux getMaster] getName]] } {
    utl::error FLW 980 "link_clock: $name/lnk_clk is not driven by a clock mux"
  }

  # The regular-threshold cell of the wrapper becomes its fastest twin,
  # which has the same outline
  set twin [regsub {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] {_ASAP7_75t_SL}]
  $mux swapMaster [[ord::get_db] findMaster $twin]

  lassign [$pin getAvgXY] found pin_x pin_y
  set strip_y [expr { [ord::dbu_to_microns $pin_y] - 1.0 }]
  place_near $block $mux [ord::dbu_to_microns $pin_x] $strip_y
  [$block findGroup link_ports$port] addInst $mux

  # The link port no longer reaches the partition pin, so the floorplan did
  # not align it; it is moved under the pin here, at the mux
  set ports [[[$mux findITerm B1] getNet] getBTerms]
  if { [llength $ports] != 1 } {
    utl::error FLW 984 "link_clock: the link input of [$mux getName] does not come from one block port"
  }
  place_pin -pin_name [[lindex $ports 0] getName] -layer M5 \
    -location [list [ord::dbu_to_microns $pin_x] 0] -force_to_die_boundary

  foreach iterm [[[$mux findITerm B2] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set inverter [$iterm getInst]
      place_near $block $inverter [ord::dbu_to_microns $pin_x] $strip_y
      [$block findGroup link_ports$port] addInst $inverter
    }
  }

  # Leg from the gate, buffered beside the gate
  set gate [net_driver [[$mux findITerm A1] getNet]]
  if { $gate == "NULL" || ![string match ICG* [[$gate getMaster] getName]] } {
    utl::error FLW 981 "link_clock: the scan input of [$mux getName] does not come from a partition gate"
  }
  lassign [$gate getLocation] gate_x gate_y
  set leg [insert_buffer -buffer_cell $leg_cell -load_pins [get_pins [$mux getName]/A1] \
    -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
    -buffer_name link_leg_buf -net_name link_leg_net]
  set leg [$block findInst [get_name $leg]]
  place_near $block $leg [ord::dbu_to_microns $gate_x] [expr { [ord::dbu_to_microns $gate_y] - 1.0 }]

  foreach net [list $pin_net [[$mux findITerm B1] getNet] [[$mux findITerm A1] getNet]] {
    $net setSigType CLOCK
  }
  set_dont_touch [get_cells [list [$mux getName] [$leg getName]]]
  incr muxes
  incr port
}
if { $muxes != 4 } {
  utl::error FLW 982 "link_clock: $muxes partition link clock muxes placed, 4 expected"
}
utl::info FLW 983 "link_clock: $muxes link clock muxes fixed under their partitions' lnk_clk pins"
