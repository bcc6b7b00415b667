# ==========================================================================
# grt_pre.tcl: trunk layers and both modes before global route
# ==========================================================================

# The trunk's layers are a setting of the session, not of the database, so
# they are given again to the nets that carry the trunk's rule.
source $::env(PNR_HOOKS)
set block [ord::get_db_block]
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [$rule getName] eq "clock_trunk" } {
    lappend trunk [$net getName]
  }
}
pnr_keep_layers [get_nets $trunk] M6-M7
utl::info FLW 980 "grt: [llength $trunk] trunk nets kept to M6 and M7"

source [file join [file dirname [info script]] modes.tcl]
