# ==========================================================================
# edges.tcl: partition edge registers, reset copies and merge registers
# ==========================================================================

# The far partitions are 400 um from the centre, so every top register
# that feeds a partition pin is fixed beside that partition's edge, the core
# reset copies are fixed in their regions, and the west and east merge
# registers are fixed at the ends of the top region where the lane buses
# arrive.

source $::env(FLOORPLAN_VALUES)
source [file join [file dirname [info script]] groups.tcl]

set block [ord::get_db_block]
set halo  $::floorplan(bank_halo)

# ----------------------------------------------------------------------------
# Registers that feed only partition pins
# ----------------------------------------------------------------------------

# Follow a net back through buffers to the cell that drives it.
proc net_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set inst [$term getInst]
      if { [is_buffer $inst] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            return [net_driver [$input getNet]]
          }
        }
      }
      return $inst
    }
  }
  return "NULL"
}

# Tell whether every load of the net, through buffers, is a pin of the
# partition.
proc loads_only { net partition } {
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { $inst == $partition } {
      continue
    }
    if { ![is_buffer $inst] } {
      return 0
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" &&
           ![loads_only [$output getNet] $partition] } {
        return 0
      }
    }
  }
  return 1
}

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tdx_port" } {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]

# A register that feeds a partition pin sits in that partition's own edge
# strip, level with the pin. A register whose value may take the crossing of
# the inner partition in the next cycle (the first mask copy, the first
# drain and flush registers of the Gray counts, the configuration edge
# register, the allocator's fresh flag and the link reset hold) sits on the
# top region's side of that crossing instead, in the inner partition's
# strip, with a reset copy of its own. Registers that also feed logic of
# their own are found by name, and so is the configuration decode's fresh
# flag, which stands level with cfg_valid.
lassign $::floorplan(region) region_x0 region_y0 region_x1 region_y1
set west_strip [list [expr { $region_x0 + $halo }] [expr { $region_x0 + $halo + 9.72 }]]
set east_strip [list [expr { $region_x1 - $halo - 9.72 }] [expr { $region_x1 - $halo }]]

set port 0
foreach name $partitions place $::floorplan(partition_places) {
  set partition [$block findInst $name]
  lassign [edge_strip $place $::floorplan(partition_size) $halo 9.72] x0 x1
  set side [expr { [lindex $place 2] eq "MY" ? $x1 : $x0 }]
  if { [lindex $place 2] eq "MY" } {
    lassign $east_strip inner_x0 inner_x1
    set inner_side $inner_x1
  } else {
    lassign $west_strip inner_x0 inner_x1
    set inner_side $inner_x0
  }

  set clock_y [ord::dbu_to_microns [lindex [[$partition findITerm core_clk] getAvgXY] 2]]

  set cells {}
  set edge_targets {}
  set inner_targets {}
  set spread {}
  foreach {prefix pin where} [list \
      "part_rst_q\[$port\]"                        core_rst_n         edge \
      "g_port_ctl\[$port\].u_port_ctl.edge_"        flush              edge \
      "g_edge\[$port\].agt_enable_q"                "agt_enable\[0\]" edge \
      "u_clk_ctl.g_region\[$port\].g_fresh.edge_"    cfg_valid          edge \
      "u_switch.g_port\[$port\].edge_grant_q"       "gnt_valid\[0\]"  edge \
      "u_credit.g_port\[$port\].step_q"             "crd_gray\[0\]"   spread \
      "u_credit.g_port\[$port\].restart_q"          "crd_gray\[0\]"   spread \
      "u_credit.g_port\[$port\].gray_q"             "crd_gray\[0\]"   spread \
      "u_credit.g_port\[$port\].odd_q"              "crd_gray\[0\]"   spread \
      "inner_rst_q\[$port\]"                       core_rst_n         inner \
      "g_port_ctl\[$port\].u_port_ctl.inner_"       core_rst_n         inner \
      "g_edge\[$port\].inner_enable_q"              "agt_enable\[0\]" inner \
      "u_cfg_regs.g_port\[$port\]."                 cfg_valid          inner \
      "u_clk_ctl.g_region\[$port\].g_fresh.fresh_q" cfg_valid          inner \
      "u_credit.g_port\[$port\].drain_q"            "crd_gray\[0\]"   inner \
      "u_credit.g_port\[$port\].clear_q"            "crd_gray\[0\]"   inner] {
    set term [$partition findITerm $pin]
    if { $term == "NULL" } {
      set term [$partition findITerm [string map {\[ \\\[ \] \\\]} $pin]]
    }
    set y [ord::dbu_to_microns [lindex [$term getAvgXY] 2]]
    foreach inst [registers_named $block [list $prefix]] {
      lappend cells $inst
      switch $where {
        edge    { lappend edge_targets [list $inst $side $y] }
        inner   { lappend inner_targets [list $inst $inner_side $y] }
        default { lappend spread $inst }
      }
    }
  }

  foreach term [$partition getITerms] {
    if { ![$term isInputSignal] || [$term getNet] == "NULL" } {
      continue
    }

    # The clock gate is sequential too, and clock.tcl has placed it.
    set driver [net_driver [$term getNet]]
    if { $driver == "NULL" || ![[$driver getMaster] isSequential] || [$driver isFixed] ||
         [lsearch -exact $cells $driver] >= 0 } {
      continue
    }
    foreach output [$driver getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" &&
           [loads_only [$output getNet] $partition] } {
        lappend cells $driver
        lappend edge_targets [list $driver $side [ord::dbu_to_microns [lindex [$term getAvgXY] 2]]]
        break
      }
    }
  }

  # The Gray counts and their strobes are spread over the strip up to the
  # clock control registers, which leaves their step logic room beside them.
  # The gate that forms the partition's link reset joins the link port
  # cells in the strip under the partition, beside its pin there, since the
  # block's link reset pin and that partition pin are both under it.
  set link_gate [net_driver [[$partition findITerm lnk_rst_n] getNet]]
  if { $link_gate != "NULL" && ![[$link_gate getMaster] isSequential] } {
    [$block findGroup link_ports$port] addInst $link_gate
  }

  set fixed [fix_in_strip $block $edge_targets $x0 $x1]
  incr fixed [fix_in_grid $block $spread $x0 1.0 $x1 [expr { $clock_y - 12.0 }]]
  incr fixed [fix_in_strip $block $inner_targets $inner_x0 $inner_x1]
  utl::info FLW 952 "edges: $fixed registers of $name fixed,\
    [llength $inner_targets] on the top region's side"
  incr port
}

# ----------------------------------------------------------------------------
# Reset copies and agent reset synchronizers
# ----------------------------------------------------------------------------

# A queue's copy sits with its gate's enable registers.
set queue 0
foreach span $::floorplan(queue_spans) {
  lassign $span from to
  set x [expr { ($from + $to) / 2.0 }]
  set lowest [expr { min([lindex $::floorplan(bank_places) [expr { 2 * $queue }] 1], \
                         [lindex $::floorplan(bank_places) [expr { 2 * $queue + 1 }] 1]) }]
  set targets [lmap inst [registers_named $block [list "queue_rst_q\[$queue\]"]] {
    list $inst $x [expr { $lowest - 2.0 }]
  }]
  fix_in_strip $block $targets [expr { $x - 12.0 }] [expr { $x + 12.0 }]
  incr queue
}

# Each agent output's reset synchronizer sits as near its agt<a>_valid pin
# as the queue's banks allow.
set queue 0
foreach span $::floorplan(queue_spans) {
  lassign $span from to
  set pin_box [[lindex [[$block findBTerm agt${queue}_valid] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [$pin_box yMin]]
  set targets [lmap inst [registers_named $block [list "g_queue\[$queue\].u_agt_rst_sync."]] {
    list $inst $x $y
  }]
  fix_in_strip $block $targets $from $to
  incr queue
}

# The centre's copy sits under the clock entry, where the allocator, credit
# accounting and configuration registers are.
set entry  [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set centre [ord::dbu_to_microns [expr { ([$entry xMin] + [$entry xMax]) / 2 }]]
set targets [lmap inst [registers_named $block [list centre_rst_q]] { list $inst $centre 20.0 }]
fix_in_strip $block $targets [expr { $centre - 15.0 }] [expr { $centre + 15.0 }]

# The synchronizer sits there as well, level with the partitions' core_rst_n
# pins, so that its way to the far partitions' copies runs straight along
# the block and not over from the banks.
set reset_y [ord::dbu_to_microns [lindex [[[$block findInst [lindex $partitions 0]] findITerm core_rst_n] getAvgXY] 2]]
set targets [lmap inst [registers_named $block [list u_rst_sync.]] { list $inst $centre $reset_y }]
fix_in_strip $block $targets [expr { $centre - 15.0 }] [expr { $centre + 15.0 }]

# Each port's sequence sits on its partition's side of the centre, 40 um out
# for the inner ports and 120 um for the far ones, so that its flush and
# force copies reach the far edge within the cycle while the other ports'
# requests still reach it. The registers that the allocator and the credit
# accounting read are left to the placer.
set offsets {-120.0 -40.0 40.0 120.0}
foreach name $partitions offset $offsets {
  set port [string range $name end end]
  set prefixes {}
  foreach register {state_q count_q turn_q flush_first_q} {
    lappend prefixes "g_port_ctl\[$port\].u_port_ctl.$register"
  }
  set x [expr { $centre + $offset }]
  set targets [lmap inst [registers_named $block $prefixes] { list $inst $x 20.0 }]
  fix_in_strip $block $targets [expr { $x - 10.0 }] [expr { $x + 10.0 }]
}

# ----------------------------------------------------------------------------
# Merge registers at the ends of the top region
# ----------------------------------------------------------------------------

# The merge registers of each end are fixed on a sparse grid in the band
# under the queue logic, beside the edge strip of the inner partition, so
# their logic and the lane bus repeaters find room between them. The six
# queues' registers of one flit bit stand together, since one lane bit feeds
# them all, and the merge selects of a side come first.
proc merge_order { cells } {
  set keyed {}
  foreach inst $cells {
    if { [regexp {flit_q\[([0-9]+)\]} [plain_name $inst] match index] } {
      lappend keyed [list [expr { ($index % 256) * 8 + $index / 256 }] $inst]
    } else {
      lappend keyed [list -1 $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# The band stays under the lowest bank, which stands lower when a queue's
# banks are stacked.
set lowest [tcl::mathfunc::min {*}[lmap place $::floorplan(bank_places) { lindex $place 1 }]]
set inner  [expr { $halo + 9.72 + 1.0 }]
set length 50.0
set height [expr { min(60.0, $lowest - $halo - 1.0) }]

set west {}
set east {}
foreach inst [registers_named $block {u_switch.west_flit_q u_switch.east_flit_q u_switch.g_select}] {
  set name [plain_name $inst]
  if { [string match {u_switch.west_flit_q*} $name] || [regexp {g_port\[[01]\]} $name] } {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
set west [merge_order $west]
set east [merge_order $east]
set fixed [fix_in_grid $block $west [expr { $region_x0 + $inner }] 0.0 \
  [expr { $region_x0 + $inner + $length }] $height]
incr fixed [fix_in_grid $block $east [expr { $region_x1 - $inner - $length }] 0.0 \
  [expr { $region_x1 - $inner }] $height]
utl::info FLW 953 "edges: $fixed merge registers fixed at the ends of the top region"
