# ==========================================================================
# config.mk: flow settings of the port partition
# ==========================================================================

export DESIGN_NAME     = tdx_port
export PLATFORM        = asap7
export FLOW_DIR       := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export VERILOG_FILES   = $(SYNTH_NETLIST_FILES)
export ASAP7_USE_VT    = LVT SLVT RVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export GDS_ALLOW_EMPTY = fake.*

# PNR_HOOKS, from the make call, is the file of procedures that stand for
# the place-and-route tool's own commands in the layout scripts
export PNR_HOOKS

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN_VALUES    = $(FLOORPLAN_DIR)/tdx_port.tcl
include $(FLOORPLAN_DIR)/tdx_port.mk

export IO_CONSTRAINTS      = $(FLOW_DIR)/tdx_port/pins.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tdx_port/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(FLOW_DIR)/tdx_port/pdn.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The lane buses need one M4 track a pin on the top-facing edge.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks -corner_avoidance 1.5
export PLACE_DENSITY   = 0.62
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The repair after the tree runs in the POST hook, behind both SDCs read
# again against the built tree. The hold margin of 8 ps covers the 4 to 6 ps
# by which flat timing of the block finds hold worse than the block alone,
# and 2 ps of extraction against the estimates.
export FUNC_SDC_FILE          = $(SDC_FILE)
export SHIFT_SDC_FILE         = $(FLOW_DIR)/../constraints/tdx_port.shift.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/tdx_port/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/tdx_port/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/tdx_port/grt_pre.tcl

# eco.tcl mends hold and setup on the detailed routes (see there)
export ECO_HOLD_MARGIN        = 10
export ECO_SETUP_MARGIN       = 5
