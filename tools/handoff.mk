# ==========================================================================
# handoff.mk: hand-off views of both levels, written and read back
# ==========================================================================

# The partition's LEF and timing models are handed over exactly as the top's
# layout reads them. Only the top's are written here.

HANDOFF_EXE        ?= $(or $(PNR_EXE),/usr/local/bin/laypnr)
HANDOFF_THREADS    ?= 3
HANDOFF_DIR        ?= $(abspath $(or $(BUILD),build))/handoff
HANDOFF_WORK       ?= $(HANDOFF_DIR).work
HANDOFF_KLAYOUT_PY ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LYT        ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_CHECK       = $(or $(PYTHON),python3) flow/handoff/check_views.py
HANDOFF_MAKE        = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Levels, corners and modes
# ----------------------------------------------------------------------------

# A hardened level hands over the views that the level above it reads, and
# the others get theirs written. Modes are the level's constraint files.
HANDOFF_LEVELS   := tdx_port tdx_top
HANDOFF_HARDENED := tdx_port
HANDOFF_CORNERS  := SS TT FF

handoff_flow_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
handoff_modes       = $(sort $(patsubst constraints/$(1).%.sdc,%,$(wildcard constraints/$(1).*.sdc)))

# The partition's views as the top's layout names them, one set that
# serves both modes
HANDOFF_PORT_VIEW ?= tdx_port

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

handoff_results = $(call pnr_results,$(1))
handoff_gds     = $(call handoff_results,$(1))/6_final.gds
handoff_netlist = $(call handoff_results,$(1))/6_final.v
handoff_db      = $(call handoff_results,$(1))/6_final.odb

# The kit's extraction rules hold a single model, so the flow's one final
# extraction serves every corner. HANDOFF_SPEF_<level>_<corner> can name
# another, such as a per-corner extraction of the sign-off.
handoff_spef = $(or $(HANDOFF_SPEF_$(1)_$(2)),$(call handoff_results,$(1))/6_final.spef)

handoff_lef = $(if $(filter $(1),$(HANDOFF_HARDENED)),$(PNR_VIEWS)/$(1).lef,$(HANDOFF_DIR)/$(1).lef)
handoff_lib = $(if $(filter $(1),$(HANDOFF_HARDENED)),\
                $(PNR_VIEWS)/$(HANDOFF_PORT_VIEW)_$(call handoff_flow_corner,$(2)).lib,\
                $(HANDOFF_DIR)/$(1)_$(2).lib)

# Kit libraries of a corner, with the partition's model for the top
handoff_libs = $(call check_libs,$(2)) $(CHECK_MACRO_LIBS) \
               $(if $(filter $(1),$(HANDOFF_HARDENED)),,\
                 $(foreach level,$(HANDOFF_HARDENED),$(call handoff_lib,$(level),$(2))))

# Timing models are written from the functional constraints less their
# driving cells, as the partition's are.
HANDOFF_VIEW_SDC_tdx_port ?= $(PNR_ABSTRACT_SDC)
HANDOFF_VIEW_SDC_tdx_top  ?= $(PNR_SDC_tdx_top)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

handoff_level_steps = handoff-copy-$(1) \
  $(foreach mode,$(call handoff_modes,$(1)),handoff-resolve-$(1)-$(mode)) \
  $(if $(filter $(1),$(HANDOFF_HARDENED)),,$(foreach corner,$(HANDOFF_CORNERS),handoff-write-$(1)-$(corner))) \
  handoff-labels-$(1) handoff-clocks-$(1) \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-pins-$(1)-$(corner)) \
  $(foreach mode,$(call handoff_modes,$(1)),handoff-sdc-$(1)-$(mode))

HANDOFF_STEPS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_steps,$(level))) handoff-manifest

.PHONY: handoff

# Every step runs even when one before it failed.
handoff:
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@failed=0; for step in $(HANDOFF_STEPS); do \
	  $(HANDOFF_MAKE) $$step || { failed=$$((failed + 1)); echo "FAIL $$step"; }; \
	done; \
	echo "$$failed of $(words $(HANDOFF_STEPS)) hand-off steps failed"; [ $$failed -eq 0 ]

# Two-part stems: level, then corner or mode
handoff_level = $(word 1,$(subst -, ,$(1)))
handoff_what  = $(word 2,$(subst -, ,$(1)))
handoff_model = $(HANDOFF_DIR)/$(call handoff_level,$(1))_$(call handoff_what,$(1)).lib

# ----------------------------------------------------------------------------
# Copies from the layouts and constraints
# ----------------------------------------------------------------------------

handoff-copy-%:
	@cp $(call handoff_gds,$*) $(HANDOFF_DIR)/$*.gds
	@cp $(call handoff_netlist,$*) $(HANDOFF_DIR)/$*.v
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$*,$(corner)) $(HANDOFF_DIR)/$*_$(corner).spef &&) true
	@$(if $(filter $*,$(HANDOFF_HARDENED)),cp $(call handoff_lef,$*) $(HANDOFF_DIR)/$*.lef)
	@$(if $(filter $*,$(HANDOFF_HARDENED)),$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call handoff_lib,$*,$(corner)) $(HANDOFF_DIR)/$*_$(corner).lib &&) true)
	@echo "PASS copy $*: GDS, netlist, $(words $(HANDOFF_CORNERS)) SPEF"

# A mode's constraints with the reference registers and mean clock arrivals
# of the routed layout in place of the sign-off's helper, at the fast corner
# where the receive hold bound binds
handoff-resolve-%:
	@HANDOFF_LEVEL=$(call handoff_level,$*) HANDOFF_NETLIST=$(call handoff_netlist,$(call handoff_level,$*)) \
	HANDOFF_LIBS="$(call handoff_libs,$(call handoff_level,$*),FF)" HANDOFF_CORNER=FF \
	HANDOFF_SPEF=$(call handoff_spef,$(call handoff_level,$*),FF) \
	HANDOFF_SDC_IN=constraints/$(call handoff_level,$*).$(call handoff_what,$*).sdc \
	HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(call handoff_level,$*).$(call handoff_what,$*).sdc \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff/write_sdc.tcl > $(HANDOFF_WORK)/resolve_$*.log 2>&1 \
	  && [ -s $(HANDOFF_DIR)/$(call handoff_level,$*).$(call handoff_what,$*).sdc ] \
	  && ! grep -q '/opt/signoff' $(HANDOFF_DIR)/$(call handoff_level,$*).$(call handoff_what,$*).sdc \
	  && echo "PASS resolve $*" || { tail -20 $(HANDOFF_WORK)/resolve_$*.log; echo "FAIL resolve $*"; exit 1; }

# ----------------------------------------------------------------------------
# Abstract and timing models of a level, one session a corner
# ----------------------------------------------------------------------------

# The first corner also writes the abstract.
handoff-write-%:
	@grep -v '^[[:space:]]*set_driving_cell' $(HANDOFF_VIEW_SDC_$(call handoff_level,$*)) > $(HANDOFF_WORK)/$(call handoff_level,$*).views.sdc
	@HANDOFF_DB=$(call handoff_db,$(call handoff_level,$*)) \
	HANDOFF_CORNER=$(call handoff_flow_corner,$(call handoff_what,$*)) \
	HANDOFF_LIBS="$(call handoff_libs,$(call handoff_level,$*),$(call handoff_what,$*))" \
	HANDOFF_SDC=$(HANDOFF_WORK)/$(call handoff_level,$*).views.sdc \
	HANDOFF_SPEF=$(call handoff_spef,$(call handoff_level,$*),$(call handoff_what,$*)) \
	HANDOFF_LIB=$(call handoff_model,$*) \
	HANDOFF_LEF=$(if $(filter $(call handoff_what,$*),$(firstword $(HANDOFF_CORNERS))),$(HANDOFF_DIR)/$(call handoff_level,$*).lef) \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff/views.tcl > $(HANDOFF_WORK)/write_$*.log 2>&1 \
	  && echo "PASS write $*" || { tail -20 $(HANDOFF_WORK)/write_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Reads of the views
# ----------------------------------------------------------------------------

# LEF pins against the GDS labels of the level's own cell
handoff-labels-%:
	@$(HANDOFF_KLAYOUT_PY) flow/handoff/check_views.py labels --level $* --lef $(HANDOFF_DIR)/$*.lef \
	  --gds $(HANDOFF_DIR)/$*.gds --lyt $(HANDOFF_LYT)

# Clock ports of the constraints that the timing models were written from
handoff-clocks-%:
	@HANDOFF_LEVEL=$* HANDOFF_NETLIST=$(HANDOFF_DIR)/$*.v HANDOFF_LIBS="$(call handoff_libs,$*,SS)" \
	HANDOFF_SDC=$(HANDOFF_VIEW_SDC_$*) HANDOFF_CLOCKS=$(HANDOFF_WORK)/$*.clocks \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff/check_sdc.tcl > $(HANDOFF_WORK)/clocks_$*.log 2>&1; \
	$(HANDOFF_CHECK) sdc --mode "$* timing models" --log $(HANDOFF_WORK)/clocks_$*.log

# Timing model read in the timer, its pins against the LEF and the netlist,
# its clock pins against its constraints' clocks
handoff-pins-%:
	@HANDOFF_LEVEL=$(call handoff_level,$*) HANDOFF_LIB=$(call handoff_model,$*) \
	HANDOFF_PINS=$(HANDOFF_WORK)/$*.pins \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff/liberty_pins.tcl > $(HANDOFF_WORK)/pins_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/pins_$*.log; echo "FAIL pins $*: the timer did not read the model"; exit 1; }
	@$(HANDOFF_CHECK) pins --level $(call handoff_level,$*) --pins $(HANDOFF_WORK)/$*.pins \
	  --lef $(HANDOFF_DIR)/$(call handoff_level,$*).lef --netlist $(HANDOFF_DIR)/$(call handoff_level,$*).v \
	  --clocks $(HANDOFF_WORK)/$(call handoff_level,$*).clocks

# A mode's constraints against the routed netlist, at the slow corner
handoff-sdc-%:
	@HANDOFF_LEVEL=$(call handoff_level,$*) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(call handoff_level,$*).v \
	HANDOFF_LIBS="$(call handoff_libs,$(call handoff_level,$*),SS)" \
	HANDOFF_SDC=$(HANDOFF_DIR)/$(call handoff_level,$*).$(call handoff_what,$*).sdc \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff/check_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1; \
	$(HANDOFF_CHECK) sdc --mode $* --log $(HANDOFF_WORK)/sdc_$*.log

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

handoff_source  = $(patsubst $(PNR_BUILD)/%,build/%,$(1))
handoff_written = flow/handoff/views.tcl on $(call handoff_source,$(call handoff_db,$(1)))

HANDOFF_NOTE ?= Each corner's SPEF is the flow's final extraction, since the kit's extraction rules hold one model. \
                The partition's SPEF is read under each of its instances in the top.

handoff_entries = \
  "$(1).gds|GDS|$(1)|||$(call handoff_source,$(call handoff_gds,$(1)))" \
  "$(1).lef|LEF|$(1)|||$(if $(filter $(1),$(HANDOFF_HARDENED)),$(call handoff_source,$(call handoff_lef,$(1))),$(call handoff_written,$(1)))" \
  "$(1).v|netlist|$(1)|||$(call handoff_source,$(call handoff_netlist,$(1)))" \
  $(foreach corner,$(HANDOFF_CORNERS),\
    "$(1)_$(corner).lib|liberty|$(1)|$(corner)||$(if $(filter $(1),$(HANDOFF_HARDENED)),$(call handoff_source,$(call handoff_lib,$(1),$(corner))),$(call handoff_written,$(1)))" \
    "$(1)_$(corner).spef|SPEF|$(1)|$(corner)||$(call handoff_source,$(call handoff_spef,$(1),$(corner)))") \
  $(foreach mode,$(call handoff_modes,$(1)),"$(1).$(mode).sdc|SDC|$(1)||$(mode)|flow/handoff/write_sdc.tcl on constraints/$(1).$(mode).sdc")

handoff-manifest:
	@$(HANDOFF_CHECK) manifest --dir $(HANDOFF_DIR) --tree . --note "$(HANDOFF_NOTE)" \
	  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_entries,$(level)))

# ----------------------------------------------------------------------------
# Each read on a broken view
# ----------------------------------------------------------------------------

# After `make handoff`: each case copies the views of one level, breaks one
# file and runs the read that must catch it. The target fails unless every
# read fails on its case.
HANDOFF_BAD_LEVEL ?= $(firstword $(HANDOFF_LEVELS))
HANDOFF_BAD_PIN   ?= $(shell awk '/^ *DIRECTION INPUT/ && name !~ /\[/ { print name; exit } /^ *PIN / { name = $$2 }' \
                       $(HANDOFF_DIR)/$(HANDOFF_BAD_LEVEL).lef 2>/dev/null)
HANDOFF_BAD_CLOCK ?= $(shell awk 'NR == 1 { print $$2 }' $(HANDOFF_WORK)/$(HANDOFF_BAD_LEVEL).clocks 2>/dev/null)
HANDOFF_BAD_MODE  ?= $(firstword $(call handoff_modes,$(HANDOFF_BAD_LEVEL)))
HANDOFF_BAD       := $(HANDOFF_WORK)/bad
HANDOFF_UNCLOCK    = '/pin("$(HANDOFF_BAD_CLOCK)")/,/}/ { /clock : true/d }'

# case name, step to run, then the command that breaks the copy in $$case
define handoff_bad_case
	@case=$(HANDOFF_BAD)/$(1); rm -rf $$case $$case.work; mkdir -p $$case $$case.work; \
	cp $(HANDOFF_DIR)/$(HANDOFF_BAD_LEVEL)* $$case/; cp $(HANDOFF_WORK)/$(HANDOFF_BAD_LEVEL).clocks $$case.work/; \
	$(3); \
	if $(HANDOFF_MAKE) $(2) HANDOFF_DIR=$$case HANDOFF_WORK=$$case.work > $$case.log 2>&1; then \
	  echo "FAIL bad $(1): $(2) passed on it"; exit 1; \
	else \
	  echo "PASS bad $(1): $(2) failed on it"; grep -m 3 '^ \|^FAIL' $$case.log | sed 's/^/    /'; \
	fi
endef

.PHONY: handoff-bad

handoff-bad:
	@[ -n "$(HANDOFF_BAD_PIN)" ] && [ -n "$(HANDOFF_BAD_CLOCK)" ] || { echo "MISSING views: run make handoff first"; exit 1; }
	@failed=0; for case in lef-labels lef-pins liberty-unread liberty-clock sdc-name; do \
	  $(HANDOFF_MAKE) handoff-bad-$$case || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

handoff-bad-lef-labels:
	$(call handoff_bad_case,lef-labels,handoff-labels-$(HANDOFF_BAD_LEVEL),\
	  sed -i 's/\<$(HANDOFF_BAD_PIN)\>/$(HANDOFF_BAD_PIN)_renamed/' $$case/$(HANDOFF_BAD_LEVEL).lef)

handoff-bad-lef-pins:
	$(call handoff_bad_case,lef-pins,handoff-pins-$(HANDOFF_BAD_LEVEL)-SS,\
	  sed -i 's/\<$(HANDOFF_BAD_PIN)\>/$(HANDOFF_BAD_PIN)_renamed/' $$case/$(HANDOFF_BAD_LEVEL).lef)

handoff-bad-liberty-unread:
	$(call handoff_bad_case,liberty-unread,handoff-pins-$(HANDOFF_BAD_LEVEL)-SS,\
	  head -c 200000 $(HANDOFF_DIR)/$(HANDOFF_BAD_LEVEL)_SS.lib > $$case/$(HANDOFF_BAD_LEVEL)_SS.lib)

handoff-bad-liberty-clock:
	$(call handoff_bad_case,liberty-clock,handoff-pins-$(HANDOFF_BAD_LEVEL)-SS,\
	  sed -i $(HANDOFF_UNCLOCK) $$case/$(HANDOFF_BAD_LEVEL)_SS.lib)

handoff-bad-sdc-name:
	$(call handoff_bad_case,sdc-name,handoff-sdc-$(HANDOFF_BAD_LEVEL)-$(HANDOFF_BAD_MODE),\
	  echo 'set_false_path -from [get_ports $(HANDOFF_BAD_PIN)_renamed]' >> $$case/$(HANDOFF_BAD_LEVEL).$(HANDOFF_BAD_MODE).sdc)
