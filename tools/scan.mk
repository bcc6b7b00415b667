# ==========================================================================
# scan.mk: scan chain checks and shift simulation of both levels
# ==========================================================================

# The chain lists come from the stitch in the placement step. SCAN_STAGE
# names the database that is checked and simulated, 3_place until the
# levels are routed and 6_final after.

SCAN_STAGE ?= 3_place
SCAN_SEED  ?= 1
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

scan_chains = $(call pnr_reports,$(1))/scan_chains.json
scan_dir    = $(BUILD)/$(1)/scan/$(SCAN_STAGE)

SCAN_MODELS_tdx_port := rtl/models/fakeregfile_64x64.sv
SCAN_MODELS_tdx_top  := rtl/models/fakeregfile_64x64.sv rtl/models/fakeram7_64x256.sv

# The top runs with the partition's netlist of the same stage in each of
# its four places.
SCAN_INNER_tdx_top = --partition-odb $(call pnr_results,tdx_port)/$(SCAN_STAGE).odb \
                     --partition-chains $(call scan_chains,tdx_port)

.PHONY: scan-check scan-sim scan-sim-tdx_port scan-sim-tdx_top

# --------------------------------------------------------------------------
# Chain lists against the layouts
# --------------------------------------------------------------------------

# The floorplan check runs this first
pnr-check: scan-check

scan-check:
	$(PYTHON) flow/check_chains.py --chains $(call scan_chains,tdx_port) \
	  --def $(call pnr_results,tdx_port)/$(SCAN_STAGE).def --lef $(PNR_LEFS)
	$(PYTHON) flow/check_chains.py --chains $(call scan_chains,tdx_top) \
	  --def $(call pnr_results,tdx_top)/$(SCAN_STAGE).def --lef $(PNR_LEFS) $(PNR_VIEWS)/tdx_port.lef \
	  --partition-chains $(call scan_chains,tdx_port)

# --------------------------------------------------------------------------
# Shift simulation
# --------------------------------------------------------------------------

scan-sim: scan-sim-tdx_port scan-sim-tdx_top

define scan_sim
	mkdir -p $(call scan_dir,$(1))
	$(PYTHON) tools/scan_sim.py --level $(1) --odb $(call pnr_results,$(1))/$(SCAN_STAGE).odb \
	  --chains $(call scan_chains,$(1)) --models $(SCAN_MODELS_$(1)) --kit-cells $(SCAN_CELLS) \
	  --out $(call scan_dir,$(1)) --seed $(SCAN_SEED) --threads $(THREADS) $(SCAN_INNER_$(1)) \
	  > $(call scan_dir,$(1))/scan_sim.log 2>&1 || { tail -20 $(call scan_dir,$(1))/scan_sim.log; exit 1; }
	grep -E 'passed, [0-9]+ failed' $(call scan_dir,$(1))/scan_sim.log
endef

scan-sim-tdx_port:
	$(call scan_sim,tdx_port)

scan-sim-tdx_top:
	$(call scan_sim,tdx_top)
