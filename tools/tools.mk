# ==========================================================================
# tools.mk: team tools, synthesis and equivalence steps
# ==========================================================================

-include tools/pnr.mk
-include tools/checks.mk
-include tools/scan.mk
-include tools/sim.mk
-include tools/handoff.mk

# --------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------

SYNTHESIS   := gatesyn
SIMULATOR   := poppy
EQUIVALENCE := eqcheck
PYTHON      ?= python3

THREADS ?= 4

# --------------------------------------------------------------------------
# Kit views read by synthesis
# --------------------------------------------------------------------------

ASAP7      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB  := $(ASAP7)/lib/NLDM
ASAP7_LEF  := $(ASAP7)/lef
SYNTH_VT   := LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_CELL_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
                   $(foreach tag,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SYNTH_RC   := $(ASAP7)/setRC.tcl

# The platform's own bars, scan flops (swapped in after the floorplan) and
# the x4 flops, which have no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------

SYNTH_SOURCES_tdx_port    := $(RTL_PORT)
SYNTH_SDC_tdx_port        := $(SDC_tdx_port_func)
SYNTH_BLACKBOX_tdx_port   :=
SYNTH_MACRO_LIBS_tdx_port := $(ASAP7_LIB)/fakeregfile_64x64.lib
SYNTH_LEFS_tdx_port       := $(SYNTH_CELL_LEFS) $(ASAP7_LEF)/fakeregfile_64x64.lef

# The partition is a black box in the top's synthesis, so the top's netlist
# does not depend on the order in which the levels were last built.
PORT_VIEWS    ?= $(if $(value pnr_results),$(call pnr_results,tdx_port),$(BUILD)/tdx_port/views)
PORT_LEF      ?= $(PORT_VIEWS)/tdx_port.lef
PORT_LIB_SLOW ?= $(PORT_VIEWS)/tdx_port_slow.lib

SYNTH_SOURCES_tdx_top    := $(RTL_TOP)
SYNTH_SDC_tdx_top        := $(SDC_tdx_top_func)
SYNTH_BLACKBOX_tdx_top   := tdx_port
SYNTH_MACRO_LIBS_tdx_top := $(ASAP7_LIB)/fakeram7_64x256.lib
SYNTH_LEFS_tdx_top       := $(SYNTH_CELL_LEFS) $(ASAP7_LEF)/fakeram7_64x256.lef

NETLIST_tdx_port := $(BUILD)/tdx_port/synth/tdx_port.v
NETLIST_tdx_top  := $(BUILD)/tdx_top/synth/tdx_top.v

SYNTH_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)

# --------------------------------------------------------------------------
# Synthesis, redone when the content of its inputs changes
# --------------------------------------------------------------------------

# The stamp holds a hash of every input file and setting. It is rewritten only
# when that hash changes, so a touched but unchanged file redoes nothing.
define synth_level
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ echo "$(SYNTH_VERSION)"; \
	   echo "$(SYNTH_DONT_USE) $(SYNTH_BLACKBOX_$(1)) $(SYNTH_SOURCES_$(1))"; \
	   sha256sum tools/synth.tcl $(SYNTH_SOURCES_$(1)) $(SYNTH_SDC_$(1)) \
	     $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS_$(1)) $(SYNTH_LEFS_$(1)) $(SYNTH_RC); } \
	   | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "synthesis inputs of $(1) changed"; fi

$(NETLIST_$(1)): $(BUILD)/$(1)/synth/inputs.sha256
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$(1))" \
	SYNTH_LEFS="$(SYNTH_LEFS_$(1))" SYNTH_RC=$(SYNTH_RC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SOURCES="$(SYNTH_SOURCES_$(1))" SYNTH_SDC="$(SYNTH_SDC_$(1))" \
	SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$(1))" \
	  $(SYNTHESIS) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	$(PYTHON) tools/cell_counts.py --level $(1) $(BUILD)/$(1)/synth/cells.rpt \
	  > $(BUILD)/$(1)/synth/counts.txt
	cat $(BUILD)/$(1)/synth/counts.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# --------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# --------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQUIV_ROOT    := $(realpath $(BUILD))
EQUIV_BUDGET  ?= 1800
EQUIV_CLOCKS_tdx_port := core_clk, lnk_clk
EQUIV_CLOCKS_tdx_top  := core_clk, lnk_clk0, lnk_clk1, lnk_clk2, lnk_clk3, scan_clk

EQUIV_tdx_port := $(BUILD)/tdx_port/equiv/equiv.log
EQUIV_tdx_top  := $(BUILD)/tdx_top/equiv/equiv.log

define equiv_level
$(EQUIV_$(1)): $(NETLIST_$(1))
	rm -rf $(EQUIV_ROOT)/$(1)/equiv
	mkdir -p $(EQUIV_ROOT)/$(1)/equiv/in
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS_$(1))) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOX_$(1))) --findings $(EQUIV_ROOT)/$(1)/equiv/findings.txt \
	  -o $(EQUIV_ROOT)/$(1)/equiv/in/ref.v $(SYNTH_SOURCES_$(1)) > $(EQUIV_ROOT)/$(1)/equiv/ref.log 2>&1
	cp -r $(NETLIST_$(1)) $(BUILD)/$(1)/synth/stages $(EQUIV_ROOT)/$(1)/equiv/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(1).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$(strip $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS_$(1))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS_$(1))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; } > $(EQUIV_ROOT)/$(1)/equiv/job.yaml
	cd $(EQUIV_ROOT)/$(1)/equiv && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1 \
	  || { tail -20 equiv.log; exit 1; }
	tail -3 $(EQUIV_ROOT)/$(1)/equiv/equiv.log
endef

# --------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# --------------------------------------------------------------------------

# The final netlist is written from the routed database without its fill,
# decap and tap cells. The scan outputs are tied low in the RTL and driven
# by the chains in the netlist, so both sides lose them, and scan_en is held
# low.
EQUIV_FINAL_tdx_port := $(BUILD)/tdx_port/equiv_final/equiv.log
EQUIV_FINAL_tdx_top  := $(BUILD)/tdx_top/equiv_final/equiv.log

define equiv_final_level
$(EQUIV_FINAL_$(1)): $(NETLIST_$(1)) $(call pnr_results,$(1))/6_final.odb
	rm -rf $(EQUIV_ROOT)/$(1)/equiv_final
	mkdir -p $(EQUIV_ROOT)/$(1)/equiv_final/in
	FINAL_DB=$(call pnr_results,$(1))/6_final.odb FINAL_NETLIST=$(EQUIV_ROOT)/$(1)/equiv_final/final.v \
	  $(PNR_EXE) -exit flow/final_netlist.tcl > $(EQUIV_ROOT)/$(1)/equiv_final/netlist.log 2>&1
	$(PYTHON) flow/strip_ports.py --port scan_out $(EQUIV_ROOT)/$(1)/equiv_final/final.v \
	  > $(EQUIV_ROOT)/$(1)/equiv_final/in/$(1).v
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS_$(1))) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOX_$(1))) --remove-port scan_out \
	  --findings $(EQUIV_ROOT)/$(1)/equiv_final/findings.txt \
	  -o $(EQUIV_ROOT)/$(1)/equiv_final/in/ref.v $(SYNTH_SOURCES_$(1)) > $(EQUIV_ROOT)/$(1)/equiv_final/ref.log 2>&1
	cp -r $(BUILD)/$(1)/synth/stages $(EQUIV_ROOT)/$(1)/equiv_final/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(1).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$(strip $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS_$(1))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS_$(1))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; } > $(EQUIV_ROOT)/$(1)/equiv_final/job.yaml
	cd $(EQUIV_ROOT)/$(1)/equiv_final && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1 \
	  || { tail -20 equiv.log; exit 1; }
	tail -3 $(EQUIV_ROOT)/$(1)/equiv_final/equiv.log
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_final_level,$(level))))

space := $(subst ,, )
comma := ,

$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: FORCE
FORCE:
