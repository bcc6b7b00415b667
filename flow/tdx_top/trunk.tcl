# ==========================================================================
# trunk.tcl: core clock trunks from the root to the regions
# ==========================================================================

# The root buffer beside the gates drives the ten gates and the ungated
# drive buffer. Each gate drives one buffer beside it, which starts the
# gate's own trunk to its region, so every gate output carries the same
# load. The ungated drive buffer starts one ungated trunk for each region,
# along the same places as that region's gated trunk, ending in a tap that
# takes the ungated registers nearest to it. The tree builder later works
# only below the queue trunks' ends and the taps.

source $::env(FLOORPLAN_VALUES)
source [file join [file dirname [info script]] .. fixed_cells.tcl]
source [file join [file dirname [info script]] balance.tcl]
source $::env(PNR_HOOKS)

set block [ord::get_db_block]
collect_fixed $block

proc pin_x { iterm } {
  return [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
}

proc pin_y { iterm } {
  return [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]]
}

# Put a buffer in front of the given pins and fix it on the nearest free
# site to (x, y).
proc trunk_buffer { cell pins x y name } {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_name $buffer]]
  place_near [ord::get_db_block] $inst $x $y
  lappend ::trunk_cells [$inst getName]
  return $inst
}

# Build a chain of buffers in front of the given pins, one at each place,
# from the last place back to the first. Returns the buffers, the last
# place's first.
proc trunk_chain { pins places cells name } {
  set chain {}
  foreach place [lreverse $places] cell [lreverse $cells] {
    lassign $place x y
    set inst [trunk_buffer $cell $pins $x $y $name]
    lappend chain $inst
    set pins [list [get_pins [$inst getName]/A]]
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Root mux, gates and ungated registers
# ----------------------------------------------------------------------------

set mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set root_net [driven_net $mux]

# The mux cell of the wrapper is of the regular threshold, at 60 ps the
# slowest stage of the trunk. Its fastest twin has the same outline.
set twin [regsub {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] {_ASAP7_75t_SL}]
$mux swapMaster [[ord::get_db] findMaster $twin]
set_dont_touch [get_cells [$mux getName]]
lassign [$mux getLocation] mux_x mux_y
set centre [ord::dbu_to_microns $mux_x]

# The banks were taken off their gates' nets before the trunk, so a queue
# gate is known by the banks that it clocked.
set queue_of [dict create]
foreach entry $::bank_clocks {
  lassign $entry bank_name gate_name
  dict lappend queue_of $gate_name [$block findInst $bank_name]
}

set gates {}
set ungated {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    lappend ungated $iterm
    continue
  }
  set partition ""
  foreach load [[driven_net $inst] getITerms] {
    if { [[[$load getInst] getMaster] getName] eq "tdx_port" } {
      set partition [$load getInst]
    }
  }
  if { $partition ne "" } {
    set pin [$partition findITerm core_clk]
    set outside [expr { [pin_x $pin] > [ord::dbu_to_microns [[$partition getBBox] xMin]] + 1.0 ? 1.5 : -1.5 }]
    lappend gates [list $inst partition [expr { [pin_x $pin] + $outside }] [pin_y $pin] $partition]
  } elseif { [dict exists $queue_of [$inst getName]] } {
    set banks [dict get $queue_of [$inst getName]]
    set xs [lmap bank $banks { ord::dbu_to_microns [expr { ([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2 }] }]
    set ys [lmap bank $banks { ord::dbu_to_microns [[$bank getBBox] yMin] }]
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [tcl::mathfunc::min {*}$ys] - $::floorplan(bank_halo) - 1.0 }]
    lappend gates [list $inst queue $x $y ""]
  } else {
    utl::error FLW 958 "trunk: [$inst getName] clocks neither a partition nor a bank"
  }
}
if { [llength $gates] != 10 } {
  utl::error FLW 960 "trunk: [llength $gates] clock gates on the core clock, 10 expected"
}

# The gates of the RTL are of the regular threshold, at about 50 ps the
# slowest stage between the root and a gate output. Each takes its fastest
# twin of the same outline, one cell for all ten.
foreach gate $gates {
  set inst [lindex $gate 0]
  set twin [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
  $inst swapMaster [[ord::get_db] findMaster $twin]
}

# ----------------------------------------------------------------------------
# Cells and places
# ----------------------------------------------------------------------------

set root_cell     BUFx24_ASAP7_75t_SL
set drive_cell    BUFx6f_ASAP7_75t_SL
set ungated_cell  BUFx12f_ASAP7_75t_SL
set repeater_cell BUFx16f_ASAP7_75t_SL

set margin [expr { $::floorplan(bank_halo) + 4.0 }]
lassign $::floorplan(region) region_x0 region_y0 region_x1 region_y1
set ::trunk_region [list $region_x0 $region_x1 $margin]
set gate_y [tcl::mathfunc::min {*}[lmap gate $gates { pin_y [[lindex $gate 0] findITerm CLK] }]]
set ::trunk_y [expr { $gate_y - 2.0 }]

# Places of a trunk from beside the gate row to its end. A trunk that ends
# outside the top region has its last repeater at the region's edge, since
# nothing can stand over the inner partition. The others are spread evenly
# along the trunk's row.
proc trunk_places { start_x end_x end_y repeaters } {
  lassign $::trunk_region low high margin
  set reach $end_x
  set spaces [expr { $repeaters + 1 }]
  if { $end_x < $low || $end_x > $high } {
    set reach [expr { $end_x < $low ? $low + $margin : $high - $margin }]
    set spaces $repeaters
  }
  set places [list [list $start_x $::trunk_y]]
  for { set index 1 } { $index <= $repeaters } { incr index } {
    lappend places [list [expr { $start_x + ($reach - $start_x) * $index / double($spaces) }] $::trunk_y]
  }
  lappend places [list $end_x $end_y]
  return $places
}

# Repeaters between the buffer beside the gate and the trunk's end
set repeaters [dict create partition 2 queue 1]

# ----------------------------------------------------------------------------
# Legs to the partitions' link clock muxes
# ----------------------------------------------------------------------------

# A partition gate also feeds the link clock mux under the partition's
# lnk_clk pin, which passes the gate's clock in scan mode, through a leg
# buffer put in before placement. The leg goes beside the core_clk pin at
# the trunk's end, so that the gate's own load stays one buffer, and it
# drives the leg round the partition's corner itself.
set ::link_legs {}
foreach gate $gates {
  lassign $gate inst kind end_x end_y partition
  if { $kind ne "partition" } {
    continue
  }
  foreach load [[driven_net $inst] getITerms] {
    set leg [$load getInst]
    if { $leg eq $inst || $leg eq $partition } {
      continue
    }
    set leg_net [driven_net $leg]
    if { $leg_net eq "NULL" } {
      continue
    }
    foreach pin [$leg_net getITerms] {
      if { ![string match AO22* [[[$pin getInst] getMaster] getName]] || [[$pin getMTerm] getName] ne "A1" } {
        continue
      }
      # Fixed and kept untouched before placement; the trunk's chain goes
      # in before its input, and both are set again with the trunk's cells
      unset_dont_touch [get_cells [$leg getName]]
      $leg setPlacementStatus PLACED
      place_near $block $leg $end_x [expr { $end_y - 1.0 }]
      lappend ::link_legs [$leg getName]
    }
  }
}
if { [llength $::link_legs] != 4 } {
  utl::error FLW 959 "trunk: [llength $::link_legs] legs to the link clock muxes at the trunks' ends, 4 expected"
}

# ----------------------------------------------------------------------------
# Gated trunks
# ----------------------------------------------------------------------------

set ::trunk_cells {}
set ::trunk_ends {}
set ::tree_roots {}
foreach gate $gates {
  lassign $gate inst kind end_x end_y partition
  set places [trunk_places [pin_x [$inst findITerm GCLK]] $end_x $end_y [dict get $repeaters $kind]]
  set cells [lreplace [lrepeat [llength $places] $repeater_cell] 0 0 $drive_cell]
  set loads {}
  foreach load [[driven_net $inst] getITerms] {
    if { ![$load isOutputSignal] } {
      lappend loads [iterm_pin $load]
    }
  }
  set end [lindex [trunk_chain $loads $places $cells clk_trunk] 0]
  if { $kind eq "partition" } {
    lappend ::trunk_ends [list [$end getName] [$partition getName]/core_clk]
  } else {
    lappend ::tree_roots [[driven_net $end] getName]
  }
}

# ----------------------------------------------------------------------------
# Ungated trunks and their taps
# ----------------------------------------------------------------------------

# Each ungated register goes to the tap whose end lies nearest to it along
# the block, since the trunks run along its length.
set end_xs [lmap gate $gates { lindex $gate 2 }]
set tap_loads [dict create]
foreach iterm $ungated {
  set x [pin_x $iterm]
  set best 0
  for { set index 1 } { $index < [llength $end_xs] } { incr index } {
    if { abs([lindex $end_xs $index] - $x) < abs([lindex $end_xs $best] - $x) } {
      set best $index
    }
  }
  dict lappend tap_loads $best [iterm_pin $iterm]
}

set starts {}
set index 0
foreach gate $gates {
  lassign $gate inst kind end_x end_y partition
  if { [dict exists $tap_loads $index] } {
    set tap_y [expr { $kind eq "partition" ? $end_y - 3.0 : $end_y - 1.0 }]
    set places [trunk_places [pin_x [$inst findITerm GCLK]] $end_x $tap_y [dict get $repeaters $kind]]
    lset places 0 1 [expr { $::trunk_y - 1.0 }]
    set cells [lreplace [lrepeat [llength $places] $repeater_cell] 0 0 $drive_cell]
    set chain [trunk_chain [dict get $tap_loads $index] $places $cells clk_ungated]
    lappend ::tree_roots [[driven_net [lindex $chain 0]] getName]
    lappend starts [get_pins [[lindex $chain end] getName]/A]
  }
  incr index
}
set ungated_drive [trunk_buffer $ungated_cell $starts $centre [expr { $::trunk_y - 1.0 }] clk_ungated]

# ----------------------------------------------------------------------------
# Root buffer beside the gates
# ----------------------------------------------------------------------------

set root_loads [lmap gate $gates { get_pins [[lindex $gate 0] getName]/CLK }]
lappend root_loads [get_pins [$ungated_drive getName]/A]
set root [trunk_buffer $root_cell $root_loads $centre $gate_y clk_root]

set ::trunk_nets {}
foreach name $::trunk_cells {
  set net [driven_net [$block findInst $name]]
  if { [lsearch -exact $::tree_roots [$net getName]] < 0 } {
    lappend ::trunk_nets [$net getName]
  }
}
foreach gate $gates {
  lappend ::trunk_nets [[driven_net [lindex $gate 0]] getName]
}
lappend ::trunk_nets [$root_net getName]

# The repairs keep off the trunk and the legs, which stay as they are
# balanced.
set_dont_touch [get_cells [concat $::trunk_cells $::link_legs]]
set_dont_touch [get_nets $::trunk_nets]

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# The long trunk nets run on M6 and M7 at minimum width with double spacing.
# The kit's width table has no double width, and a rule that asks for one is
# drawn at minimum width while the estimates take the wider wire. Nets of a
# few microns stay on the layers of their pins.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set ::trunk_long {}
foreach name $::trunk_nets {
  set xs {}
  set ys {}
  foreach iterm [[$block findNet $name] getITerms] {
    lappend xs [pin_x $iterm]
    lappend ys [pin_y $iterm]
  }
  if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < 20.0 &&
       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < 20.0 } {
    continue
  }
  assign_ndr -ndr clock_trunk -net $name
  pnr_keep_layers [get_nets $name] M6-M7
  lappend ::trunk_long $name
}

utl::info FLW 961 "trunk: [llength $::trunk_nets] trunk nets, [llength $::trunk_long] of them on M6 and M7,\
  [llength $::tree_roots] tree roots, [llength $ungated] ungated registers"
