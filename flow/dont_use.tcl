# ==========================================================================
# dont_use.tcl: the flow's dont-use list for a session
# ==========================================================================

# The floorplan step and the sessions after the route repair before, or
# without, the stages that apply the list, so each applies it first.
set_dont_use $::env(DONT_USE_CELLS)
