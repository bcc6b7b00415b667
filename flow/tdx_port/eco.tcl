# ==========================================================================
# eco.tcl: last timing misses mended on the routed partition
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PNR_HOOKS)
source [file join [file dirname [info script]] .. dont_use.tcl]
source [file join [file dirname [info script]] modes.tcl]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The flow's last repair ran on global routes. Detailed routes left a scan
# input's first hop at the fast corner in shift mode 2.2 ps over its hold
# check, which sign-off's extraction read as a miss, so hold and setup are
# mended here on extracted wires, with new cells routed in place. The hold
# margin covers what sign-off's extraction reads worse than the flow's; the
# setup margin stays under the lane outputs' slack after routing.
pnr_repair_routed $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(RCX_RULES)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The count of router violations that ends the log is the route's
detailed_route -check_only
write_db $::env(RESULTS_DIR)/5_2_route.odb
