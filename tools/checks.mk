# ==========================================================================
# checks.mk: the project's own layout checks, run with laypnr
# ==========================================================================

# The scripts in flow/checks/ use OpenROAD's commands only. Each check writes
# its report to build/checks/ and fails on a figure over its limit and on an
# input, section or figure that is missing. Every check runs even when one
# before it failed.

CHECK_EXE     ?= $(or $(PNR_EXE),/usr/local/bin/laypnr)
CHECK_THREADS ?= $(or $(THREADS),2)
CHECK_OUT     ?= $(abspath $(or $(BUILD),build))/checks
CHECK_SCRIPTS  = $(CURDIR)/flow/checks
CHECK_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Final views of each level, as the layout flow writes them
CHECK_PORT_RESULTS ?= $(call pnr_results,tdx_port)
CHECK_TOP_RESULTS  ?= $(call pnr_results,tdx_top)
CHECK_PORT_NETLIST ?= $(CHECK_PORT_RESULTS)/6_final.v
CHECK_PORT_SPEF    ?= $(CHECK_PORT_RESULTS)/6_final.spef
CHECK_PORT_DEF     ?= $(CHECK_PORT_RESULTS)/6_final.def
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF     ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TOP_DEF      ?= $(CHECK_TOP_RESULTS)/6_final.def

# ----------------------------------------------------------------------------
# Libraries of each corner
# ----------------------------------------------------------------------------

CHECK_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIB_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                    SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
CHECK_MACRO_LIBS := $(CHECK_LIB_DIR)/fakeregfile_64x64.lib $(CHECK_LIB_DIR)/fakeram7_64x256.lib

check_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,$(CHECK_LIB_GROUPS),\
               $(CHECK_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group))))

CHECK_LIBS_slow := $(call check_libs,SS) $(CHECK_MACRO_LIBS)
CHECK_LIBS_fast := $(call check_libs,FF) $(CHECK_MACRO_LIBS)

# Constraints of each level and mode. The flat block reads the top's and the
# exceptions of the partitions' own, which name hierarchical pins there.
CHECK_SDC_tdx_port_func  := $(CURDIR)/constraints/tdx_port.func.sdc
CHECK_SDC_tdx_port_shift := $(CURDIR)/constraints/tdx_port.shift.sdc
CHECK_SDC_flat_func      := $(CURDIR)/constraints/tdx_top.func.sdc $(CHECK_SCRIPTS)/flat.func.sdc
CHECK_SDC_flat_shift     := $(CURDIR)/constraints/tdx_top.shift.sdc $(CHECK_SCRIPTS)/flat.shift.sdc

# One timing session: level, corner, mode, script and report name. The
# judged lines of its report are printed, or the log's end if the session
# stopped before it wrote any.
define check_timing
	@mkdir -p $(CHECK_OUT)
	@CHECK_NAME=$(5) CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(3) \
	CHECK_LEFS="$(PNR_LEFS)" CHECK_LIBS="$(CHECK_LIBS_$(2))" CHECK_SDC="$(CHECK_SDC_$(1)_$(3))" \
	CHECK_PORT_NETLIST=$(CHECK_PORT_NETLIST) CHECK_PORT_SPEF=$(CHECK_PORT_SPEF) \
	CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
	CHECK_REPORT=$(CHECK_OUT)/$(5).rpt CHECK_TRUNK=$(CHECK_OUT)/trunk_$(1).rpt \
	CHECK_PATHS=$(CHECK_OUT)/$(5).paths \
	  $(CHECK_EXE) -threads $(CHECK_THREADS) -exit $(CHECK_SCRIPTS)/$(4) > $(CHECK_OUT)/$(5).log 2>&1; \
	status=$$?; grep -hE '^(PASS|FAIL|MISSING|NOTE)' $(CHECK_OUT)/$(5).rpt 2>/dev/null \
	  || tail -20 $(CHECK_OUT)/$(5).log; exit $$status
endef

.PHONY: checks check-clocks check-gates check-flat check-cells check-bumps

CHECK_STEPS := check-clocks check-gates check-flat check-cells check-bumps

checks:
	@failed=0; for step in $(CHECK_STEPS); do \
	  $(CHECK_MAKE) $$step || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(CHECK_STEPS)) checks failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Clock insertion, skew and gate match at the slow corner
# ----------------------------------------------------------------------------

# The partition alone, then the flat block, which also writes the trunk report
check-clocks:
	@failed=0; \
	for level in tdx_port flat; do \
	  $(CHECK_MAKE) check-clocks-$$level || failed=1; \
	done; [ $$failed -eq 0 ]

check-clocks-%:
	$(call check_timing,$*,slow,func,clocks.tcl,clocks_$*)

# ----------------------------------------------------------------------------
# Trunk report of the flat block at SS and FF
# ----------------------------------------------------------------------------

# The clock check runs once a corner, each in a folder of its own, and
# writes its corner's section of the trunk document. Its verdict stays with
# check-clocks; here only a section that was not written fails. TRUNK_RUN
# and TRUNK_COMMIT name the layout that was read.
TRUNK_CORNERS ?= slow fast
TRUNK_RUN     ?= $(error TRUNK_RUN names the layout run, e.g. TRUNK_RUN=013)
TRUNK_COMMIT  ?= $(shell git rev-parse --short HEAD)
TRUNK_DOC     ?= doc/trunk.rst
TRUNK_OUT      = $(CHECK_OUT)/trunk

.PHONY: trunk-report

trunk-report:
	@failed=0; for corner in $(TRUNK_CORNERS); do \
	  rm -f $(TRUNK_OUT)/$$corner/trunk.rst; \
	  $(CHECK_MAKE) trunk-clocks-$$corner CHECK_OUT=$(TRUNK_OUT)/$$corner \
	    CHECK_TRUNK_RST=$(TRUNK_OUT)/$$corner/trunk.rst; \
	  [ -s $(TRUNK_OUT)/$$corner/trunk.rst ] || { echo "MISSING trunk section at $$corner"; failed=1; }; \
	done; [ $$failed -eq 0 ]
	@$(or $(PYTHON),python3) flow/checks/trunk_doc.py --run $(TRUNK_RUN) --commit $(TRUNK_COMMIT) \
	  --out $(TRUNK_DOC) $(foreach corner,$(TRUNK_CORNERS),$(TRUNK_OUT)/$(corner)/trunk.rst)

trunk-clocks-%:
	$(call check_timing,flat,$*,func,clocks.tcl,clocks_flat)

# ----------------------------------------------------------------------------
# Flat checks on a top stage before the route
# ----------------------------------------------------------------------------

# CHECK_STAGE names the top's stage (4_cts or 5_1_grt). Its netlist and the
# wires as that stage estimates them are written to a folder of its own,
# where the checks of CHECK_STAGE_STEPS then write their reports. The
# partition is read as routed.
CHECK_STAGE       ?= 4_cts
CHECK_STAGE_STEPS ?= check-clocks-flat check-gates-slow check-gates-fast
CHECK_STAGE_OUT    = $(CHECK_OUT)/$(CHECK_STAGE)

.PHONY: check-stage

check-stage:
	$(call pnr_flow,tdx_top) STAGE_NAME=$(CHECK_STAGE) \
	  STAGE_PARASITICS=$(if $(filter 4_cts,$(CHECK_STAGE)),placement,global_routing) \
	  STAGE_OUT=$(CHECK_STAGE_OUT) RUN_SCRIPT=$(CURDIR)/flow/stage_views.tcl \
	  RUN_LOG_NAME_STEM=$(CHECK_STAGE)_views run > /dev/null
	@failed=0; for step in $(CHECK_STAGE_STEPS); do \
	  $(CHECK_MAKE) $$step CHECK_OUT=$(CHECK_STAGE_OUT) \
	    CHECK_TOP_NETLIST=$(CHECK_STAGE_OUT)/$(CHECK_STAGE).v \
	    CHECK_TOP_SPEF=$(CHECK_STAGE_OUT)/$(CHECK_STAGE)_slow.spef || failed=1; \
	done; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Clock gate enables at both corners
# ----------------------------------------------------------------------------

check-gates:
	@failed=0; \
	for corner in slow fast; do \
	  $(CHECK_MAKE) check-gates-$$corner || failed=1; \
	done; [ $$failed -eq 0 ]

check-gates-%:
	$(call check_timing,flat,$*,func,gates.tcl,gates_$*)

# ----------------------------------------------------------------------------
# Flat timing of the block at each corner and mode
# ----------------------------------------------------------------------------

CHECK_FLAT := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))

check-flat:
	@failed=0; \
	for run in $(CHECK_FLAT); do \
	  $(CHECK_MAKE) check-flat-$$run || failed=1; \
	done; [ $$failed -eq 0 ]

check-flat-%:
	$(call check_timing,flat,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*)),flat.tcl,flat_$*)

# ----------------------------------------------------------------------------
# SLVT share and utilization of each level
# ----------------------------------------------------------------------------

CHECK_NETLIST_tdx_port ?= $(PNR_NETLIST_tdx_port)
CHECK_NETLIST_tdx_top  ?= $(PNR_NETLIST_tdx_top)
CHECK_DEF_tdx_port     ?= $(CHECK_PORT_DEF)
CHECK_DEF_tdx_top      ?= $(CHECK_TOP_DEF)
CHECK_LEFS_tdx_port    := $(PNR_LEFS)
CHECK_LEFS_tdx_top     := $(PNR_LEFS) $(PNR_VIEWS)/tdx_port.lef

check-cells:
	@failed=0; \
	for level in tdx_port tdx_top; do \
	  $(CHECK_MAKE) check-cells-$$level || failed=1; \
	done; [ $$failed -eq 0 ]

check-cells-%:
	@mkdir -p $(CHECK_OUT)
	@$(or $(PYTHON),python3) flow/checks/cells.py --level $* --def $(CHECK_DEF_$*) \
	  --netlist $(CHECK_NETLIST_$*) --values $(PNR_FLOORPLAN)/floorplan.json \
	  --lef $(CHECK_LEFS_$*) > $(CHECK_OUT)/cells_$*.rpt; \
	status=$$?; cat $(CHECK_OUT)/cells_$*.rpt; exit $$status

# ----------------------------------------------------------------------------
# Supply feed points against the bump grid
# ----------------------------------------------------------------------------

# Any DEF of a level after its grid will do, since the grid does not move.
CHECK_BUMPS_TOP_DEF  ?= $(CHECK_TOP_DEF)
CHECK_BUMPS_PORT_DEF ?= $(CHECK_PORT_DEF)
CHECK_BUMPS_ARGS      = --top-def $(CHECK_BUMPS_TOP_DEF) --port-def $(CHECK_BUMPS_PORT_DEF) \
                        --top-config signoff/tdx_top.toml --port-config signoff/tdx_port.toml

.PHONY: ir-sources

check-bumps:
	@mkdir -p $(CHECK_OUT)
	@$(or $(PYTHON),python3) flow/checks/bumps.py $(CHECK_BUMPS_ARGS) --check > $(CHECK_OUT)/bumps.rpt; \
	status=$$?; cat $(CHECK_OUT)/bumps.rpt; exit $$status

# Writes the feed points into the [power] sections, after the outline or the
# grid has changed
ir-sources:
	$(or $(PYTHON),python3) flow/checks/bumps.py $(CHECK_BUMPS_ARGS) --write

# ----------------------------------------------------------------------------
# Top drc markers on the register files' pins inside the partitions
# ----------------------------------------------------------------------------

# Run after a whole sign-off of the top: sign-off's drc counts the markers
# on the pins of the partitions' register files, which are black boxes, and
# this check passes only if every marker of the listed rules lies on one.
CHECK_DRC_VIOLATIONS ?= $(abspath $(or $(BUILD),build))/signoff/tdx_top/drc/violations.txt
CHECK_DRC_RULES      ?= M4.W.3

.PHONY: check-drc-nested

check-drc-nested:
	@mkdir -p $(CHECK_OUT)
	@$(or $(PYTHON),python3) flow/checks/drc_nested.py --violations $(CHECK_DRC_VIOLATIONS) \
	  $(addprefix --rule ,$(CHECK_DRC_RULES)) --layer M4 \
	  --top-def $(CHECK_TOP_DEF) --partition tdx_port --partition-lef $(PNR_VIEWS)/tdx_port.lef \
	  --partition-def $(CHECK_PORT_DEF) --macro fakeregfile_64x64 \
	  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef > $(CHECK_OUT)/drc_nested.rpt; \
	status=$$?; cat $(CHECK_OUT)/drc_nested.rpt; exit $$status
