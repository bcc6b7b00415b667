# ==========================================================================
# trunk.tcl: core clock trunk from the root mux to the ten gates
# ==========================================================================

# The trunk is built of fixed buffers between the clock mux and the ten
# gates, and the tree builder later works only below the gates and below
# the taps of the ungated branch. Every gate sits behind the same three
# stages: the root buffer at the mux, a branch buffer for its group and a
# drive buffer beside the gate. The branch nets of one side are spread over
# the side so that the gates see about the same wire. Each drive buffer
# also feeds a tap of the ungated branch, which takes the ungated registers
# nearest its gate.

source $::env(FLOORPLAN_VALUES)
source [file join [file dirname [info script]] .. fixed_cells.tcl]
source [file join [file dirname [info script]] balance.tcl]
source $::env(PNR_HOOKS)

set block [ord::get_db_block]
collect_fixed $block

proc pin_x { iterm } {
  return [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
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

set gates {}
set ungated {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set kind queue
    foreach load [[driven_net $inst] getITerms] {
      if { [[[$load getInst] getMaster] getName] eq "tdx_port" } {
        set kind partition
      }
    }
    lappend gates [list $inst $iterm $kind]
  } else {
    lappend ungated $iterm
  }
}
if { [llength $gates] != 10 } {
  utl::error FLW 960 "trunk: [llength $gates] clock gates on the core clock, 10 expected"
}

# ----------------------------------------------------------------------------
# Cells and rows
# ----------------------------------------------------------------------------

set root_cell   BUFx24_ASAP7_75t_SL
set branch_cell BUFx16f_ASAP7_75t_SL
set drive_cell  BUFx6f_ASAP7_75t_SL
set tap_cell    BUFx4_ASAP7_75t_SL
set stage_cell  BUFx2_ASAP7_75t_SL
set inner_reach 60.0

# The gates are fixed level with the partitions' core_clk pins and under
# the banks, and the trunk runs on the rows between them.
set gate_ys [lmap gate $gates { ord::dbu_to_microns [lindex [[lindex $gate 0] getLocation] 1] }]
set trunk_y [expr { ([tcl::mathfunc::min {*}$gate_ys] + [tcl::mathfunc::max {*}$gate_ys]) / 2.0 }]
lassign $::floorplan(region) region_x0 region_y0 region_x1 region_y1
set margin [expr { $::floorplan(bank_halo) + 1.0 }]

# ----------------------------------------------------------------------------
# Ungated taps, one beside each gate
# ----------------------------------------------------------------------------

# Each ungated register goes to the tap of the gate nearest to it along the
# block, since the trunk runs along its length.
set gate_xs [lmap gate $gates { pin_x [lindex $gate 1] }]
set tap_loads [dict create]
foreach iterm $ungated {
  set x [pin_x $iterm]
  set best 0
  for { set index 1 } { $index < [llength $gate_xs] } { incr index } {
    if { abs([lindex $gate_xs $index] - $x) < abs([lindex $gate_xs $best] - $x) } {
      set best $index
    }
  }
  dict lappend tap_loads $best [iterm_pin $iterm]
}

set ::trunk_cells {}
set ::trunk_taps {}
set ::trunk_gates {}
set drives {}
set index 0
foreach gate $gates {
  lassign $gate inst iterm kind
  set x [pin_x $iterm]
  set y [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]]
  set loads [list [iterm_pin $iterm]]
  if { [dict exists $tap_loads $index] } {
    set tap [trunk_buffer $tap_cell [dict get $tap_loads $index] $x [expr { $y - 1.0 }] clk_tap]
    lappend ::trunk_taps [[driven_net $tap] getName]
    lappend loads [get_pins [$tap getName]/A]
  }
  lappend ::trunk_gates [$inst getName]

  # An inner partition's gate sits beside its branch buffer, while the far
  # partition's gate is a whole partition further out. The inner drive
  # buffer therefore stands toward the centre, so that its gate gets about
  # as much wire as the far one.
  set drive_x $x
  if { $kind eq "partition" && $x > $region_x0 && $x < $region_x1 } {
    set drive_x [expr { $x < $centre ? $x + $inner_reach : $x - $inner_reach }]
  }
  set drive [trunk_buffer $drive_cell $loads $drive_x $trunk_y clk_drive]

  # A queue gate is 120 um nearer the root than a partition gate, so its
  # drive buffer gets a stage in front that stands for the wire.
  if { $kind eq "queue" } {
    set drive [trunk_buffer $stage_cell [list [get_pins [$drive getName]/A]] $drive_x $trunk_y clk_stage]
  }
  lappend drives [list $drive $x $kind]
  incr index
}

# ----------------------------------------------------------------------------
# Branch buffers, one for each side's partitions and one for its queues
# ----------------------------------------------------------------------------

set branches {}
foreach side {west east} {
  foreach kind {partition queue} {
    set pins {}
    set xs {}
    foreach entry $drives {
      lassign $entry drive x drive_kind
      if { $drive_kind ne $kind || ($side eq "west") != ($x < $centre) } {
        continue
      }
      lappend pins [get_pins [$drive getName]/A]
      lappend xs $x
    }
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set x [expr { min(max($x, $region_x0 + $margin), $region_x1 - $margin) }]
    set branch [trunk_buffer $branch_cell $pins $x $trunk_y clk_branch]
    lappend branches [get_pins [$branch getName]/A]
  }
}

# ----------------------------------------------------------------------------
# Root buffer beside the mux
# ----------------------------------------------------------------------------

set root [trunk_buffer $root_cell $branches $centre $trunk_y clk_root]

set ::trunk_nets {}
foreach name $::trunk_cells {
  set net [driven_net [$block findInst $name]]
  if { [lsearch -exact $::trunk_taps [$net getName]] < 0 } {
    lappend ::trunk_nets [$net getName]
  }
}
lappend ::trunk_nets [$root_net getName]

# The repairs keep off the trunk once it is wired. Its long nets look slow
# to a placement estimate, which knows nothing of their layers and rule, and
# would be buffered otherwise.
set_dont_touch [get_cells $::trunk_cells]
set_dont_touch [get_nets $::trunk_nets]

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# The long trunk nets run on M6 and M7 at double width and spacing, which
# halves their resistance and keeps neighbours off them. Nets of a few
# microns, from the mux to the root and from each drive buffer to its gate,
# stay on the layers of their pins.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set ::trunk_long {}
foreach name $::trunk_nets {
  set xs {}
  foreach iterm [[$block findNet $name] getITerms] {
    lappend xs [pin_x $iterm]
  }
  if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < 20.0 } {
    continue
  }
  assign_ndr -ndr clock_trunk -net $name
  pnr_keep_layers [get_nets $name] M6-M7
  lappend ::trunk_long $name
}

utl::info FLW 961 "trunk: [llength $::trunk_nets] trunk nets, [llength $::trunk_long] of them on M6 and M7,\
  [llength $::trunk_taps] ungated taps, [llength $ungated] ungated registers"
