# ==========================================================================
# preplace.tcl: clock cells and registers fixed before placement
# ==========================================================================

source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] edges.tcl]
source [file join [file dirname [info script]] link_clock.tcl]
