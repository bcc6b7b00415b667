# ==========================================================================
# pnr.mk: floorplan to GDS of both levels with laypnr
# ==========================================================================

# The stock flow runs from the synthesized netlist with laypnr in place of
# openroad. laypnr writes a database that openroad can't read, so every
# picture and check goes through DEF.

PNR_EXE        ?= /usr/local/bin/laypnr
PNR_VIEWER     ?= openroad
PNR_THREADS    ?= 8
PNR_BUILD      ?= $(abspath $(or $(BUILD),build))

# One row of twelve banks is the default. Stacks of two banks turned R90 fit
# the outline goal and place well at L = 2, but the router finds no access
# point on any bank pin once the pin edge lies across the tracks (DRT-0073),
# and columns of two upright banks overflow global route. Both stay for
# trials.
PNR_BANKS      ?= row

PNR_FLOORPLAN  ?= $(PNR_BUILD)/floorplan/$(PNR_BANKS)
PNR_DOC_IMAGES ?= $(PNR_BUILD)/doc_img

# Inputs from the synthesis step and the constraints, as the top Makefile
# names them
PNR_NETLIST_tdx_port ?= $(abspath $(or $(NETLIST_tdx_port),$(PNR_BUILD)/tdx_port/synth/tdx_port.v))
PNR_NETLIST_tdx_top  ?= $(abspath $(or $(NETLIST_tdx_top),$(PNR_BUILD)/tdx_top/synth/tdx_top.v))
PNR_SDC_tdx_port     ?= $(abspath $(or $(SDC_tdx_port_func),constraints/tdx_port.func.sdc))
PNR_SDC_tdx_top      ?= $(abspath $(or $(SDC_tdx_top_func),constraints/tdx_top.func.sdc))
PNR_ABSTRACT_SDC     ?= $(PNR_SDC_tdx_port)

# Partition views for the top, written from the routed partition beside its
# database, where the synthesis of the top looks for them too
PNR_VIEWS     ?= $(abspath $(or $(PORT_VIEWS),$(call pnr_results,tdx_port)))

# The partition's GDS as the top's merge reads it, with its own via cells
# renamed (written with its views)
PNR_MERGE_GDS  = $(call pnr_results,tdx_port)/tdx_port_merge.gds
PNR_KLAYOUT_PY ?= $(or $(PYTHON_EXE),python3)

PNR_VARIANT_tdx_port := $(PNR_BANKS)
PNR_VARIANT_tdx_top  := $(PNR_BANKS)

# ----------------------------------------------------------------------------
# Stock flow settings that the platform would overwrite
# ----------------------------------------------------------------------------

# The platform bars SDF* and keeps DFFHQx4, which has no scan twin. Scan
# flops come in by the swap after the floorplan and must stay sizable.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

PLATFORM_LEF  = $(FLOW_HOME)/platforms/asap7/lef
PNR_LEFS      = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_LEF)/fakeregfile_64x64.lef \
                $(PLATFORM_LEF)/fakeram7_64x256.lef

pnr_work    = $(PNR_BUILD)/$(1)/pnr
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/$(PNR_VARIANT_$(1))
pnr_reports = $(call pnr_work,$(1))/reports/asap7/$(1)/$(PNR_VARIANT_$(1))
pnr_flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                WORK_HOME=$(call pnr_work,$(1)) FLOW_VARIANT=$(PNR_VARIANT_$(1)) \
                FLOORPLAN_DIR=$(PNR_FLOORPLAN) \
                OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
                SYNTH_NETLIST_FILES=$(PNR_NETLIST_$(1)) SDC_FILE=$(PNR_SDC_$(1)) \
                PARTITION_VIEWS=$(PNR_VIEWS) PARTITION_GDS=$(PNR_MERGE_GDS) \
                PNR_HOOKS=$(CURDIR)/tools/pnr_hooks.tcl \
                DONT_USE_CELLS="$(PNR_DONT_USE)"

.PHONY: pnr pnr-floorplan pnr-tdx_port pnr-tdx_port-views pnr-tdx_top pnr-tdx_top-trial \
        pnr-pictures pnr-check pnr-tdx_port-layout pnr-tdx_port-cts pnr-tdx_port-grt \
        pnr-tdx_port-route pnr-tdx_port-final pnr-tdx_top-layout pnr-tdx_top-cts \
        pnr-tdx_top-grt pnr-tdx_top-route pnr-tdx_top-route-count pnr-tdx_top-final

# The steps run one after the other, since each reads what the last wrote.
PNR_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

pnr:
	$(PNR_MAKE) pnr-tdx_port
	$(PNR_MAKE) pnr-tdx_port-layout
	$(PNR_MAKE) pnr-tdx_port-views
	$(PNR_MAKE) pnr-tdx_top
	$(PNR_MAKE) pnr-tdx_top-trial
	$(PNR_MAKE) pnr-pictures
	$(PNR_MAKE) pnr-check

# ----------------------------------------------------------------------------
# Floorplan values from the synthesis counts
# ----------------------------------------------------------------------------

pnr-floorplan:
	python3 flow/floorplan.py --banks $(PNR_BANKS) --out $(PNR_FLOORPLAN) \
	  --port-netlist $(PNR_NETLIST_tdx_port) \
	  $(if $(wildcard $(PNR_NETLIST_tdx_top)),--top-netlist $(PNR_NETLIST_tdx_top)) \
	  --lef "$(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef" \
	  --lef $(PLATFORM_LEF)/fakeregfile_64x64.lef --lef $(PLATFORM_LEF)/fakeram7_64x256.lef

# ----------------------------------------------------------------------------
# One level from the netlist to detailed placement
# ----------------------------------------------------------------------------

define pnr_place
	mkdir -p $(call pnr_results,$(1)) $(call pnr_reports,$(1))
	cp $(PNR_NETLIST_$(1)) $(call pnr_results,$(1))/1_2_yosys.v
	cp $(PNR_SDC_$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc
	$(call pnr_flow,$(1)) do-1_synth do-floorplan do-place
	EXPORT_DB=$(call pnr_results,$(1))/3_place.odb EXPORT_DEF=$(call pnr_results,$(1))/3_place.def \
	  $(PNR_EXE) -exit flow/export_def.tcl
	$(call pnr_flow,$(1)) REPORT_STAGE=3_place REPORT_FILE=$(call pnr_reports,$(1))/place_figures.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_figures run
endef

pnr-tdx_port: pnr-floorplan
	$(call pnr_place,tdx_port)

# The top keeps the floorplan values that the partition was placed with.
pnr-tdx_top:
	$(call pnr_place,tdx_top)

# ----------------------------------------------------------------------------
# Partition from detailed placement to GDS
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before from the results folder
# and writes its own, so a stage can be run again alone. Figures of every
# stage (slack by mode and corner, clock arrival, area) go to STAGE_figures.txt
# in the reports folder, with its worst paths beside them.

# The tree is built of SLVT buffers, which took the core tree from 275 to
# 190 ps at the slow corner. -max_skew bounds the skew that the tree builder
# would otherwise spend on timing, within the sign-off window of the port
# registers.
PNR_CTS_BUFFERS := $(foreach cell,BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24,$(cell)_ASAP7_75t_SL)
PNR_CTS_ARGS    ?= -buf_list {$(PNR_CTS_BUFFERS)} -max_skew 25

define pnr_figures
	$(call pnr_flow,$(1)) FIGURES_STAGE=$(2) FIGURES_PARASITICS=$(3) \
	  FIGURES_SPEF=$(call pnr_results,$(1))/6_final.spef \
	  FIGURES_FILE=$(call pnr_reports,$(1))/$(4)_figures.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/$(1)/stage_figures.tcl RUN_LOG_NAME_STEM=$(2)_figures run
endef

# Router violations left after a level's ECO fail unless signoff/pending
# lists that level's routing, which is then printed as open
PNR_ECO_LOG_tdx_port := 5_2_route_eco
PNR_ECO_LOG_tdx_top  := 5_2_route_eco

define pnr_route_count
	@log=$(call pnr_work,$(1))/logs/asap7/$(1)/$(PNR_VARIANT_$(1))/$(PNR_ECO_LOG_$(1)).log; \
	count=$$(grep -h 'Number of violations' $$log | tail -1 | grep -o '[0-9]*' | tail -1); \
	if [ -z "$$count" ]; then echo "FAIL route $(1): no violation count in $$log"; exit 1; \
	elif [ $$count -eq 0 ]; then echo "PASS route $(1): 0 router violations"; \
	elif grep -q '^$(1):routing ' signoff/pending; then echo "OPEN route $(1): $$count router violations, listed in signoff/pending"; \
	else echo "FAIL route $(1): $$count router violations"; exit 1; fi
endef

define pnr_def
	EXPORT_DB=$(call pnr_results,$(1))/$(2).odb EXPORT_DEF=$(call pnr_results,$(1))/$(2).def \
	  $(PNR_EXE) -exit flow/export_def.tcl
endef

pnr-tdx_port-layout:
	$(PNR_MAKE) pnr-tdx_port-cts
	$(PNR_MAKE) pnr-tdx_port-grt
	$(PNR_MAKE) pnr-tdx_port-route
	$(PNR_MAKE) pnr-tdx_port-final

pnr-tdx_port-cts:
	$(call pnr_flow,tdx_port) CTS_ARGS="$(PNR_CTS_ARGS)" do-cts
	$(call pnr_def,tdx_port,4_cts)
	$(call pnr_figures,tdx_port,4_cts,placement,cts)

# The route stops here unless global routing left no gcell edge short of
# tracks. Edges that only dip into the 25 % reserve of the adjusted capacity
# are counted in the figures.
pnr-tdx_port-grt:
	$(call pnr_flow,tdx_port) do-5_1_grt
	$(call pnr_def,tdx_port,5_1_grt)
	$(call pnr_figures,tdx_port,5_1_grt,global_routing,grt)
	@log=$(call pnr_work,tdx_port)/logs/asap7/tdx_port/$(PNR_VARIANT_tdx_port)/5_1_grt.log; \
	  reserve=$$(grep 'GRT-9010' $$log | tail -1); \
	  echo "$${reserve:-no gcell edge over the adjusted capacity}" >> $(call pnr_reports,tdx_port)/grt_figures.txt; \
	  if grep 'GRT-9010' $$log | tail -1 | grep -qv 'all have free tracks'; then \
	    echo "global route: gcell edges short of tracks"; exit 1; fi

# The ECO mends the last timing misses on the routed database and routes
# its new cells, and its count of router violations is the route's.
pnr-tdx_port-route:
	$(call pnr_flow,tdx_port) do-5_2_route
	$(call pnr_flow,tdx_port) RUN_SCRIPT=$(CURDIR)/flow/tdx_port/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco run
	$(call pnr_route_count,tdx_port)

# Filler cells, the final database with extraction, DEF and GDS. The kit
# has no metal fill rules, so the density fill step only copies.
pnr-tdx_port-final:
	$(call pnr_flow,tdx_port) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(call pnr_flow,tdx_port) do-gds
	$(call pnr_figures,tdx_port,6_final,spef,final)
	$(call pnr_final_picture,tdx_port,,clknet_0*)

# ----------------------------------------------------------------------------
# Top from detailed placement to GDS
# ----------------------------------------------------------------------------

# The stages follow the partition's. The top's own figures add the trunk,
# the trees and the partitions' registers behind their views.
define pnr_top_figures
	$(call pnr_flow,tdx_top) FIGURES_STAGE=$(1) FIGURES_PARASITICS=$(2) \
	  FIGURES_SPEF=$(call pnr_results,tdx_top)/6_final.spef \
	  FIGURES_FILE=$(call pnr_reports,tdx_top)/$(3)_figures.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/tdx_top/stage_figures.tcl RUN_LOG_NAME_STEM=$(1)_figures run
endef

pnr-tdx_top-layout:
	$(PNR_MAKE) pnr-tdx_top-cts
	$(PNR_MAKE) pnr-tdx_top-grt
	$(PNR_MAKE) pnr-tdx_top-route
	$(PNR_MAKE) pnr-tdx_top-final

pnr-tdx_top-cts:
	$(call pnr_flow,tdx_top) CTS_ARGS="$(PNR_CTS_ARGS)" do-cts
	$(call pnr_def,tdx_top,4_cts)
	$(call pnr_top_figures,4_cts,placement,cts)

pnr-tdx_top-grt:
	$(call pnr_flow,tdx_top) do-5_1_grt
	$(call pnr_def,tdx_top,5_1_grt)
	$(call pnr_top_figures,5_1_grt,global_routing,grt)
	@log=$(call pnr_work,tdx_top)/logs/asap7/tdx_top/$(PNR_VARIANT_tdx_top)/5_1_grt.log; \
	  reserve=$$(grep 'GRT-9010' $$log | tail -1); \
	  echo "$${reserve:-no gcell edge over the adjusted capacity}" >> $(call pnr_reports,tdx_top)/grt_figures.txt; \
	  if grep 'GRT-9010' $$log | tail -1 | grep -qv 'all have free tracks'; then \
	    echo "global route: gcell edges short of tracks"; exit 1; fi

# The ECO mends the last timing misses of both modes on the routed
# database and routes its new cells, and its count of router violations is
# the route's.
pnr-tdx_top-route:
	$(call pnr_flow,tdx_top) do-5_2_route
	$(call pnr_flow,tdx_top) RUN_SCRIPT=$(CURDIR)/flow/tdx_top/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco run

pnr-tdx_top-route-count:
	$(call pnr_route_count,tdx_top)

# The top's picture draws the trunk over the cells.
pnr-tdx_top-final:
	$(call pnr_flow,tdx_top) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(call pnr_flow,tdx_top) do-gds
	$(call pnr_top_figures,6_final,spef,final)
	$(call pnr_final_picture,tdx_top,$(PNR_VIEWS)/tdx_port.lef,clk_root_net* clk_trunk_net* clk_ungated_net*)

# ----------------------------------------------------------------------------
# Partition views for the top, one session a corner
# ----------------------------------------------------------------------------

# The views come from the routed partition, its extracted wires and its
# functional SDC without the driving cells, which would otherwise be counted
# into every arc, and without the case analysis on the scan ports, so that
# one view carries the shift paths as well and serves the top in both
# modes. Each corner is written in a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output.
PNR_VIEW_STAGE ?= 6_final

# The top's drop analysis loads a macro at the centre of each supply pin
# shape, so the LEF's M5 straps are written in pieces of 5.4 um, the top's
# M6 pitch, which spread a partition's current over its height as its cells
# draw it. The joints lie midway between the top's M6 pairs (from 8.1 um
# up, the partition standing 2.688 um up), so each via lands in one piece.
PNR_PIN_PIECE_PITCH  ?= 5.4
PNR_PIN_PIECE_OFFSET ?= 2.904

pnr-tdx_port-views:
	mkdir -p $(PNR_VIEWS)
	grep -Ev '^[[:space:]]*(set_driving_cell|set_case_analysis)' $(PNR_ABSTRACT_SDC) > $(call pnr_results,tdx_port)/views.sdc
	for corner in fast slow typical; do \
	  $(call pnr_flow,tdx_port) CORNERS=$$corner VIEW_STAGE=$(PNR_VIEW_STAGE) VIEW_DIR=$(PNR_VIEWS) \
	    VIEW_SPEF=$(if $(filter 6_final,$(PNR_VIEW_STAGE)),$(call pnr_results,tdx_port)/6_final.spef) \
	    VIEW_SDC=$(call pnr_results,tdx_port)/views.sdc RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	$(PYTHON) flow/split_supply_pins.py --layer M5 --pitch $(PNR_PIN_PIECE_PITCH) \
	  --offset $(PNR_PIN_PIECE_OFFSET) $(PNR_VIEWS)/tdx_port.lef
	$(PNR_KLAYOUT_PY) flow/rename_gds_cells.py --top tdx_port \
	  $(call pnr_results,tdx_port)/6_final.gds $(PNR_MERGE_GDS)

# ----------------------------------------------------------------------------
# Global route trial of the top
# ----------------------------------------------------------------------------

pnr-tdx_top-trial:
	$(call pnr_flow,tdx_top) TRIAL_STAGE=3_place TRIAL_REPORT=$(call pnr_reports,tdx_top)/congestion_trial.rpt \
	  RUN_SCRIPT=$(CURDIR)/flow/grt_trial.tcl RUN_LOG_NAME_STEM=5_1_grt_trial run

# ----------------------------------------------------------------------------
# Pictures and the floorplan check
# ----------------------------------------------------------------------------

# The final picture of a level, with the given nets drawn over the cells
define pnr_final_picture
	PICTURE_LEFS="$(PNR_LEFS) $(2)" PICTURE_DEF=$(call pnr_results,$(1))/6_final.def \
	  PICTURE_PNG=$(call pnr_reports,$(1))/$(1)_final.png PICTURE_NETS="$(3)" QT_QPA_PLATFORM=offscreen \
	  $(PNR_VIEWER) -exit -no_init flow/picture.tcl
endef

define pnr_picture
	mkdir -p $(PNR_DOC_IMAGES)
	PICTURE_LEFS="$(PNR_LEFS) $(2)" PICTURE_DEF=$(call pnr_results,$(1))/3_place.def \
	  PICTURE_PNG=$(call pnr_reports,$(1))/$(1)_place.png QT_QPA_PLATFORM=offscreen \
	  $(PNR_VIEWER) -exit -no_init flow/picture.tcl
	PICTURE_LEFS="$(PNR_LEFS) $(2)" PICTURE_DEF=$(call pnr_results,$(1))/3_place.def \
	  PICTURE_PNG=$(PNR_DOC_IMAGES)/$(1).png PICTURE_WIDTH=$(3) QT_QPA_PLATFORM=offscreen \
	  $(PNR_VIEWER) -exit -no_init flow/picture.tcl
endef

pnr-pictures:
	$(call pnr_picture,tdx_port,,600)
	$(if $(wildcard $(call pnr_results,tdx_top)/3_place.def),\
	  $(call pnr_picture,tdx_top,$(PNR_VIEWS)/tdx_port.lef,1200))

# PNR_CHECK_STAGE names the DEF that is checked, 6_final once both levels
# are routed.
PNR_CHECK_STAGE ?= 3_place

# No layout holds a dont-use cell but the clock gates, which the RTL
# instantiates and the trunk sizes.
PNR_CHECK_BARRED = --dont-use $(PNR_DONT_USE) --allow 'ICG*'

pnr-check:
	$(PNR_VIEWER) -exit -no_init -python flow/check_floorplan.py --level tdx_port \
	  --def $(call pnr_results,tdx_port)/$(PNR_CHECK_STAGE).def --values $(PNR_FLOORPLAN)/floorplan.json \
	  --config flow/tdx_port/config.mk --lef $(PNR_LEFS) $(PNR_CHECK_BARRED)
	$(PNR_VIEWER) -exit -no_init -python flow/check_floorplan.py --level tdx_top \
	  --def $(call pnr_results,tdx_top)/$(PNR_CHECK_STAGE).def --values $(PNR_FLOORPLAN)/floorplan.json \
	  --config flow/tdx_top/config.mk --lef $(PNR_LEFS) $(PNR_VIEWS)/tdx_port.lef $(PNR_CHECK_BARRED)
