# ==========================================================================
# eco.tcl: last timing misses mended on the routed top
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PNR_HOOKS)
source [file join [file dirname [info script]] .. dont_use.tcl]
source [file join [file dirname [info script]] modes.tcl]

# ----------------------------------------------------------------------------
# Trees on extracted wires
# ----------------------------------------------------------------------------

# The trees and banks are evened out once more on the extracted wires, and
# the trees' leaves brought into one window (runs 020 and 021). TOP_TREE_ECO = 0 leaves this out and builds the layout of runs
# 017 and 019.
if { [info exists ::env(TOP_TREE_ECO)] && $::env(TOP_TREE_ECO) == 1 } {
  source [file join [file dirname [info script]] eco_trees.tcl]
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The flow's last repair ran on global routes. Detailed routes moved a few
# scan hops at the fast corner under the hold margin, so hold and setup are
# mended here on extracted wires, with new cells routed in place. The
# margins cover what sign-off's extraction reads worse than the flow's.
pnr_repair_routed $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(RCX_RULES)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The count of router violations that ends the log is the route's
detailed_route -check_only
write_db $::env(RESULTS_DIR)/5_2_route.odb
