# ==========================================================================
# grt_pre.tcl: both modes for the repairs after global route
# ==========================================================================

source [file join [file dirname [info script]] modes.tcl]
