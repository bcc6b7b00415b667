# ==========================================================================
# flat.shift.sdc: partition derates in the flat block, shift mode
# ==========================================================================

# Read after the top's shift constraints, which reach into the partitions
# through the clock muxes and the case analysis on the scan ports.

# The receive buffer macros have a typical view only, so they carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
