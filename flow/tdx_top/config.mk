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
# views, one of each corner.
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

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOORPLAN_VALUES    = $(FLOORPLAN_DIR)/tdx_top.tcl
include $(FLOORPLAN_DIR)/tdx_top.mk

export IO_CONSTRAINTS      = $(FLOW_DIR)/tdx_top/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tdx_top/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(FLOW_DIR)/tdx_top/pdn.tcl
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
