# ==========================================================================
# cts_pre.tcl: banks held back, trunk built, trees asked for
# ==========================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the banks on a macro tree of their own. Their
# clock pins leave their nets here, and cts_post.tcl hangs each on its
# queue's tree once that is built, level with the queue's registers.
set ::bank_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      lappend ::bank_clocks [list [$inst getName] [[$term getInst] getName]]
    }
  }
  $iterm disconnect
}
utl::info FLW 963 "cts: [llength $::bank_clocks] bank clock pins held back from the tree"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] trunk.tcl]

# ----------------------------------------------------------------------------
# Trees below the queue trunks and the taps
# ----------------------------------------------------------------------------

# Only the nets that the trunk gives as tree roots get trees, so the trunk
# stays as it is built. A partition trunk's end drives the partition's
# clock pin and the leg to its link clock mux alone and needs none.
set cts_args [expr { [info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : "" }]
set ::env(CTS_ARGS) [concat $cts_args [list -clk_nets $::tree_roots]]
