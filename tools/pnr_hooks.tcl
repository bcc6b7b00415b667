# ==========================================================================
# pnr_hooks.tcl: laypnr's own commands behind the layout scripts' procedures
# ==========================================================================

# The layout scripts in flow/ use OpenROAD's commands. Where a step needs a
# command that only laypnr has, the script calls one of these procedures,
# which pnr.mk makes available through PNR_HOOKS.

# Keep the given nets to a range of routing layers, such as M6-M7
proc pnr_keep_layers { nets layers } {
  set_net_routing -layers $layers $nets
}

# Mend hold and setup on a detailed-routed design with the given margins,
# routing new cells in place and extracting with the given rules
proc pnr_repair_routed { hold_margin setup_margin rules } {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args "-ext_model_file $rules"
}
