# ==========================================================================
# config.mk: flow settings of the top
# ==========================================================================

export DESIGN_NAME     = tdx_top
export PLATFORM        = asap7
export FLOW_DIR       := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))..

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

# PARTITION_VIEWS is the folder with the placed partition's LEF and timing
# views, one of each corner, each serving both modes.
export VERILOG_FILES   = $(SYNTH_NETLIST_FILES)
export ASAP7_USE_VT    = LVT SLVT RVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PARTITION_VIEWS)/tdx_port_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PARTITION_VIEWS)/tdx_port_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PARTITION_VIEWS)/tdx_port.lef
export GDS_ALLOW_EMPTY = fake.*

# PNR_HOOKS, from the make call, is the file of procedures that stand for
# the place-and-route tool's own commands in the layout scripts
export PNR_HOOKS

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN_VALUES    = $(FLOORPLAN_DIR)/tdx_top.tcl
include $(FLOORPLAN_DIR)/tdx_top.mk

export IO_CONSTRAINTS      = $(FLOW_DIR)/tdx_top/pins.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tdx_top/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(FLOW_DIR)/tdx_top/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/tdx_top/pdn_strip.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/tdx_top/preplace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tdx_top/ports.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_PINS_ARGS = -corner_avoidance 1.5
export PLACE_DENSITY   = 0.62
export TNS_END_PERCENT = 100
export PRE_RESIZE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# cts_pre.tcl builds the trunk and asks the tree builder for trees below the
# queue gates and the ungated taps alone, and cts_post.tcl evens them out
# and repairs behind both SDCs read again against the built tree. The hold
# margin of 8 ps covers what flat timing finds worse than the top alone.
export FUNC_SDC_FILE          = $(SDC_FILE)
export SHIFT_SDC_FILE         = $(FLOW_DIR)/../constraints/tdx_top.shift.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/tdx_top/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/tdx_top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# grt_post.tcl evens out the trunk and the trees again on the routes.
# eco.tcl evens out the trees and banks once more on the extracted wires
# and brings the trees' leaves into one window (runs 020 and 021;
# TOP_TREE_ECO=0 leaves that step out and builds the layout of runs 017 and
# 019), then
# mends hold and setup on the detailed routes with margins over
# what sign-off's extraction reads worse: 4 to 6 ps on most paths, but 22 ps
# on a lane bit from partition 0 across partition 1 (16.9 ps in the flow,
# -5.0 ps at sign-off), hence the wider setup margin.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/tdx_top/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/tdx_top/grt_post.tcl
export ECO_HOLD_MARGIN        = 10
export ECO_SETUP_MARGIN       = 25
export TOP_TREE_ECO          ?= 1

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# PARTITION_GDS is the routed partition's GDS, merged into each of its four
# places.
export ADDITIONAL_GDS         = $(PARTITION_GDS)
