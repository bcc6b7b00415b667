# ==========================================================================
# modes.tcl: functional and shift constraints in one session
# ==========================================================================

# The first mode takes over the constraints of the session, which are
# dropped, and its scenes. Shift mode gets a scene at each corner of its own.
# Both SDCs see the built tree, so their port delays count from the mean
# clock arrival of the registers.
set ::clock_tree_built 1

set_mode func
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode shift
foreach corner $::env(CORNERS) {
  set files "[string toupper $corner]_LIB_FILES"
  define_scene shift_$corner -mode shift -liberty $::env($files)
}
source $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode func
