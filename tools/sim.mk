# ==========================================================================
# sim.mk: four-state reset simulation in the team's simulator
# ==========================================================================

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# The kit's cell models give the clock gate and clock mux cells of the RTL
# their four-state behaviour. They are read where they lie.
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS    := $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                $(SIM_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                $(SIM_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# SIM_RTL points the run at another copy of rtl/, such as a trial copy
SIM_RTL     ?= rtl
SIM_SOURCES  = $(SIM_RTL)/models/fakeram7_64x256.sv $(SIM_RTL)/models/fakeregfile_64x64.sv \
               $(patsubst rtl/%,$(SIM_RTL)/%,$(RTL_TOP)) tb/tdx_tb_pkg.sv tb/tdx_reset_tb.sv
SIM_OUT     ?= $(BUILD)/sim

# --------------------------------------------------------------------------
# Reset simulation
# --------------------------------------------------------------------------

# Registers start unknown, as the simulator does by default, and timing
# checks are off because the cells carry no delays here.
.PHONY: sim-reset

sim-reset:
	@mkdir -p $(SIM_OUT)
	@{ $(foreach cell,$(SIM_CELLS),echo "-v $(cell)";) $(foreach file,$(SIM_SOURCES),echo "$(file)";) } > $(SIM_OUT)/reset.f
	$(SIMULATOR) sim -f $(SIM_OUT)/reset.f --top tdx_reset_tb --seed 1 -nospecify --timescale 1ns/1ps \
	  --threads 1 --cache $(SIM_OUT)/cache > $(SIM_OUT)/reset.log 2>&1 \
	  || { grep '^RESET' $(SIM_OUT)/reset.log || tail -20 $(SIM_OUT)/reset.log; exit 1; }
	@grep '^RESET' $(SIM_OUT)/reset.log
	@grep -q '^RESET PASS' $(SIM_OUT)/reset.log
