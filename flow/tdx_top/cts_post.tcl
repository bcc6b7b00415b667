# ==========================================================================
# cts_post.tcl: trunk and trees evened out, banks hung, repair
# ==========================================================================

set block [ord::get_db_block]
source [file join [file dirname [info script]] balance.tcl]

# The platform estimates clock wires at 51 ohm/um, where the trees' M4 and
# M5 have about 20. The trees are estimated as M5 here, while the trunk's
# nets keep the values of their own layers.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Partition trunks
# ----------------------------------------------------------------------------

# End cells that fit the place of the widest, fastest first
set end_cells {}
foreach vt {SL L R} {
  foreach cell {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx4 BUFx2} {
    lappend end_cells ${cell}_ASAP7_75t_$vt
  }
}
lassign [balance_ends $::trunk_ends $end_cells 1.0] first last
utl::info FLW 973 [format "cts: partition clock pins from %.1f to %.1f ps" $first $last]

# ----------------------------------------------------------------------------
# Trees against the partitions' own
# ----------------------------------------------------------------------------

# The top's registers are clocked a little ahead of the partitions'
# registers, which lie the view's tree latency behind the latest partition
# clock pin. Every lift adds to the part of the path that two of the top's
# sinks do not share, so the lead buys skew within the top for a little of
# the skew across the block.
set latency [expr { [view_tree_latency $::env(PARTITION_VIEWS)/tdx_port_slow.lib core_clk] - 25.0 }]
set lift_cells {}
foreach vt {SL L R} {
  foreach cell {BUFx4 BUFx2 BUFx6f} {
    lappend lift_cells ${cell}_ASAP7_75t_$vt
  }
}
set lifts [balance_trees $::tree_roots [expr { $last + $latency }] 3.0 $lift_cells]
utl::info FLW 974 [format "cts: trees aimed at %.1f ps behind the partition pins, %d lift buffers" $latency $lifts]

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# Each bank is clocked level with its queue's registers. It gets a buffer
# of its own beside its clock pin, fed from a net of its queue's tree.
set bank_lead   0.0
set bank_buffer BUFx6f_ASAP7_75t_SL
set bank_stage  60.0
foreach entry $::bank_clocks {
  lassign $entry bank_name gate_name
  set bank  [$block findInst $bank_name]
  set iterm [$bank findITerm clk]
  set root  [[[$block findInst $gate_name] findITerm GCLK] getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # The buffer goes in on the last net of the tree builder's that the tools
  # may change: not a net of the trunk, nor a bank's own net from a bank
  # hung before, which are kept untouched.
  set leaf ""
  foreach net [tree_nets $root] {
    if { ![$net isDoNotTouch] } {
      set leaf $net
    }
  }
  if { $leaf eq "" } {
    utl::error FLW 977 "cts: no net below $gate_name to hang $bank_name on"
  }
  $iterm connect $leaf
  set buffer [insert_buffer -buffer_cell $bank_buffer -load_pins [iterm_pin $iterm] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name bank_clk_buf -net_name bank_clk_net]
  set buffer [$block findInst [get_name $buffer]]
  place_near $block $buffer [expr { [ord::dbu_to_microns $pin_x] - 1.0 }] [ord::dbu_to_microns $pin_y]
  [$iterm getNet] setSigType CLOCK

  lassign [hang_bank $buffer $iterm $root $bank_lead $bank_stage] arrival registers
  lappend ::trunk_cells [$buffer getName]
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[$iterm getNet] getName]]
  utl::info FLW 975 [format "cts: %s clocked at %.1f ps, its queue's registers at %.1f" \
    $bank_name $arrival $registers]
}

detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# Both modes are loaded, so that the repair sees shift-mode hold too. The
# SDCs are read again, so that their port delays count from the mean clock
# arrival of the registers that the tree now gives.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
