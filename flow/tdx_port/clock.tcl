# ==========================================================================
# clock.tcl: link clock mux fixed over the lnk_clk pin
# ==========================================================================

# The link clock passes its scan mux before the tree, so the mux stands right
# at the pin and the tree starts there, in the middle of the link logic.

source [file join [file dirname [info script]] .. fixed_cells.tcl]

set block [ord::get_db_block]
collect_fixed $block

set placed [fix_port_load $block lnk_clk 3.0]
utl::info FLW 933 "clock: $placed link clock mux fixed over its pin"
