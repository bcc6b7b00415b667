# ==========================================================================
# Makefile: Silverside-TDX build, checks and sign-off
# ==========================================================================

SHELL  := /bin/bash
BUILD  := build
LEVELS := tdx_port tdx_top

.DEFAULT_GOAL := synth

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------

RTL_PORT := rtl/tdx_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/port/*.sv))
RTL_TOP  := $(RTL_PORT) $(sort $(wildcard rtl/top/*.sv))

SDC_tdx_port_func  := constraints/tdx_port.func.sdc
SDC_tdx_port_shift := constraints/tdx_port.shift.sdc
SDC_tdx_top_func   := constraints/tdx_top.func.sdc
SDC_tdx_top_shift  := constraints/tdx_top.shift.sdc

include tools/tools.mk

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

.PHONY: synth $(addprefix synth-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval synth-$(level): $(NETLIST_$(level))))

# --------------------------------------------------------------------------
# Equivalence of each synthesized netlist with the RTL
# --------------------------------------------------------------------------

.PHONY: equiv

equiv: $(foreach level,$(LEVELS),$(EQUIV_$(level)))

# --------------------------------------------------------------------------
# Step runner
# --------------------------------------------------------------------------

# Runs each step in its own make call, logs it to FOLDER/STEP.log and counts
# it as passed or failed. A failed step does not stop the later ones, and
# the run fails if any failed. A third argument sets the steps' threads.
define run_steps
mkdir -p $(2); passed=0; failed=0; \
for step in $(1); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step THREADS=$(or $(3),$(THREADS)) > $(2)/$$step.log 2>&1; then \
    passed=$$((passed + 1)); verdict=PASS; \
  else \
    failed=$$((failed + 1)); verdict=FAIL; \
  fi; \
  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
  grep -h '^\(PASS\|FAIL\|ERROR\|OPEN\|SIGNOFF\)' $(2)/$$step.log | sed 's/^/    /' || true; \
  [ $$verdict = PASS ] || tail -25 $(2)/$$step.log | sed 's/^/    /'; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Every run writes to its own folder, since a run empties its folder first
SIGNOFF     := signoff
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: validate check early signoff model

validate:
	for level in $(LEVELS); do $(SIGNOFF) validate signoff/$$level.toml || exit 1; done

check:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/$$level.check || exit 1; \
	done

early: synth
	$(foreach level,$(LEVELS),\
	  $(SIGNOFF) run signoff/$(level).toml --early $(NETLIST_$(level)) -j $(THREADS) --out $(SIGNOFF_OUT)/$(level).early &&) true

# make signoff rebuilds both levels from the netlists to GDS, ECOs included,
# signs off the partition and then the top, whose levels check reads the
# partition's report, and runs the project's own checks on the final
# layouts. Every step runs, and the target fails if any step failed.
SIGNOFF_JOBS   ?= 8
SIGNOFF_RECORD ?= --record
SIGNOFF_STEPS  := synth pnr layout equiv-final signoff-tdx_port signoff-tdx_top \
                  checks check-drc-nested shift-sim sim-reset
SIGNOFF_LOGS   := $(BUILD)/signoff_steps

.PHONY: $(addprefix signoff-,$(LEVELS)) release $(addprefix release-,$(LEVELS))

signoff:
	@$(call run_steps,$(SIGNOFF_STEPS),$(SIGNOFF_LOGS))

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$*

# The release bars, on the layouts that make signoff built
release: $(addprefix release-,$(LEVELS))

$(addprefix release-,$(LEVELS)): release-%:
	$(SIGNOFF) run signoff/$*.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$*.release

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

# Two lanes side by side: the RTL checks, and the build of both levels to
# GDS. They share no step and no output folder.
CI_CHECK_STEPS   := check probes line-rate delim-bench formal-delim formal-first-ptr formal-link-reset formal-top30 \
                    model-test sim-reset
CI_BUILD_STEPS   := synth equiv pnr early-placed layout equiv-final shift-sim checks
CI_STEPS         := $(CI_CHECK_STEPS) $(CI_BUILD_STEPS)
CI_CHECK_THREADS ?= 6
CI_LOGS          := $(BUILD)/ci

.PHONY: ci model-test early-placed equiv-final shift-sim layout $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_LOGS); \
	( $(call run_steps,$(CI_CHECK_STEPS),$(CI_LOGS),$(CI_CHECK_THREADS)) ) > $(CI_LOGS)/checks.txt 2>&1 & checks=$$!; \
	( $(call run_steps,$(CI_BUILD_STEPS),$(CI_LOGS)) ) > $(CI_LOGS)/build.txt 2>&1; build=$$?; \
	wait $$checks; checks=$$?; \
	echo "== RTL checks"; cat $(CI_LOGS)/checks.txt; \
	echo "== Build"; cat $(CI_LOGS)/build.txt; \
	[ $$checks -eq 0 ] && [ $$build -eq 0 ]

model-test:
	cd model && $(PYTHON) -m unittest discover -s tdx_ref/tests -t . -v

# Early sign-off of each level on its placed DEF
early-placed:
	$(SIGNOFF) run signoff/tdx_port.toml --early $(call pnr_results,tdx_port)/3_place.def \
	  --out $(SIGNOFF_OUT)/tdx_port.early
	$(SIGNOFF) run signoff/tdx_top.toml --early $(call pnr_results,tdx_top)/3_place.def \
	  --out $(SIGNOFF_OUT)/tdx_top.early

# The top from its tree to GDS (the partition is routed in pnr), then the
# floorplan and chain checks on both final layouts
layout:
	$(MAKE) --no-print-directory pnr-tdx_top-cts pnr-tdx_top-grt pnr-tdx_top-route THREADS=$(THREADS)
	$(MAKE) --no-print-directory pnr-tdx_top-route-count
	$(MAKE) --no-print-directory pnr-tdx_top-final THREADS=$(THREADS)
	$(MAKE) --no-print-directory pnr-check PNR_CHECK_STAGE=6_final SCAN_STAGE=6_final

# The routed netlists of both levels against their RTL
equiv-final: $(EQUIV_FINAL_tdx_port) $(EQUIV_FINAL_tdx_top)

# Shift simulation through every chain of both routed levels
shift-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=6_final THREADS=$(THREADS)

# --------------------------------------------------------------------------
# Mutant copies of the RTL
# --------------------------------------------------------------------------

# make mutant-copy MUTANT=port94 writes build/mutants/port94/rtl, a copy of
# rtl/ with tests/mutants/port94.patch applied, for a bench to fail on
MUTANT_OUT := $(BUILD)/mutants

.PHONY: mutant-copy

mutant-copy:
	@test -f tests/mutants/$(MUTANT).patch || { echo "no patch tests/mutants/$(MUTANT).patch"; exit 1; }
	rm -rf $(MUTANT_OUT)/$(MUTANT) && mkdir -p $(MUTANT_OUT)/$(MUTANT)
	cp -r rtl $(MUTANT_OUT)/$(MUTANT)/rtl
	patch -s -p1 -d $(MUTANT_OUT)/$(MUTANT)/rtl < tests/mutants/$(MUTANT).patch

# --------------------------------------------------------------------------
# Formal checks
# --------------------------------------------------------------------------

# Skip markers of the delimiter's walk. The check passes only on a proof:
# a counterexample, an undecided engine or the time limit fails it.
FORMAL_OUT := $(CURDIR)/$(BUILD)/formal

.PHONY: formal-delim

formal-delim:
	@mkdir -p $(FORMAL_OUT)
	cd formal && timeout 900 sby -f -d $(FORMAL_OUT)/delim_skip tdx_delim_skip.sby \
	  > $(FORMAL_OUT)/delim_skip.log 2>&1 || { grep 'summary\|DONE' $(FORMAL_OUT)/delim_skip.log; exit 1; }
	@grep 'DONE' $(FORMAL_OUT)/delim_skip.log
	@grep -q 'DONE (PASS' $(FORMAL_OUT)/delim_skip.log

# The link side reads first_ptr_q only after its first write since the full
# reset, proved on the partition with the receive buffer, core side and
# credit return cut out. The check passes only on the proof and on both
# covers, which show that each read occurs.
# FIRST_RTL points the run at another copy of rtl/, such as a mutant copy.
FIRST_RTL ?= rtl

.PHONY: formal-first-ptr

formal-first-ptr:
	@test -f $(FIRST_RTL)/port/tdx_lnk_rx.sv || { echo "no RTL at $(FIRST_RTL)"; exit 1; }
	@mkdir -p $(FORMAL_OUT)
	cd formal && sed 's|^rtl \.\./rtl$$|rtl $(abspath $(FIRST_RTL))|' tdx_first_ptr_read.sby \
	  | timeout 900 sby -f --prefix $(FORMAL_OUT)/first_ptr > $(FORMAL_OUT)/first_ptr.log 2>&1 \
	  || { grep 'summary\|DONE' $(FORMAL_OUT)/first_ptr.log; exit 1; }
	@grep 'DONE' $(FORMAL_OUT)/first_ptr.log
	@grep -q 'first_ptr_prove\] DONE (PASS' $(FORMAL_OUT)/first_ptr.log
	@grep -q 'first_ptr_cover\] DONE (PASS' $(FORMAL_OUT)/first_ptr.log

# Commit pointer across a link reset assertion. The link reset falls between
# lnk_clk edges, so at the edge that ends its first low cycle every flop bit
# whose next value depends on link_rst_n takes either of its two values, each
# bit on its own. The preparation finds those bits in the gate netlist and
# gives each a copy of its cone. The check passes only on the proof and on the
# covers. LINK_RST_RTL points the run at another copy of rtl/.
LINK_RST_RTL ?= rtl
LINK_RST_OUT := $(FORMAL_OUT)/link_reset

.PHONY: formal-link-reset

formal-link-reset:
	@test -f $(LINK_RST_RTL)/port/tdx_rxbuf.sv || { echo "no RTL at $(LINK_RST_RTL)"; exit 1; }
	rm -rf $(LINK_RST_OUT) $(LINK_RST_OUT).log && mkdir -p $(LINK_RST_OUT)
	ln -s $(abspath $(LINK_RST_RTL)) $(LINK_RST_OUT)/rtl
	cd $(LINK_RST_OUT) && timeout 300 yosys -q -l prep.log -s $(CURDIR)/formal/tdx_link_reset_prep.ys
	timeout 300 python3 formal/tdx_link_reset_mix.py $(LINK_RST_OUT)/tdx_port_gates.json \
	  $(LINK_RST_OUT)/tdx_port_mixed.json --top tdx_port --name tdx_port_mixed \
	  --net link_rst_n --mix-port link_rst_mix --probe link_rst=link_rst_n \
	  --probe commit_ptr=u_rxbuf.commit_ptr_q --probe commit_gray=u_rxbuf.commit_gray_q \
	  --report $(LINK_RST_OUT)/mixed_bits.txt
	@head -2 $(LINK_RST_OUT)/mixed_bits.txt
	cd formal && sed -e 's|^tdx_port_mixed.json .*|tdx_port_mixed.json $(LINK_RST_OUT)/tdx_port_mixed.json|' \
	  -e 's|^tdx_pkg.sv .*|tdx_pkg.sv $(abspath $(LINK_RST_RTL))/tdx_pkg.sv|' tdx_link_reset.sby \
	  | timeout 1800 sby -f --prefix $(LINK_RST_OUT)/sby > $(LINK_RST_OUT).log 2>&1 \
	  || { grep 'summary\|DONE' $(LINK_RST_OUT).log; exit 1; }
	@grep 'DONE' $(LINK_RST_OUT).log
	@grep -q 'sby_prove\] DONE (PASS' $(LINK_RST_OUT).log
	@grep -q 'sby_cover\] DONE (PASS' $(LINK_RST_OUT).log

# Mutant top30 against the walk. The mutant's next-start table is built from
# its patch beside the design's own, and the walk must never read an entry in
# which the two differ. TOP30_TASK=short lets frames down to 4 DWs through,
# where the check must fail, and TOP30_TASK=reach covers the differing entries.
TOP30_TASK ?= proof
TOP30_OUT  := $(FORMAL_OUT)/top30

.PHONY: formal-top30

formal-top30:
	@$(MAKE) --no-print-directory mutant-copy MUTANT=top30
	@mkdir -p $(TOP30_OUT)
	sed 's/^module tdx_next_table /module tdx_next_table_top30 /' $(MUTANT_OUT)/top30/rtl/port/tdx_next_table.sv \
	  > $(TOP30_OUT)/tdx_next_table_top30.sv
	cd formal && timeout 900 sby -f -d $(TOP30_OUT)/$(TOP30_TASK) tdx_delim_top30.sby $(TOP30_TASK) \
	  > $(TOP30_OUT)/$(TOP30_TASK).log 2>&1 || { grep 'summary\|DONE' $(TOP30_OUT)/$(TOP30_TASK).log; exit 1; }
	@grep 'DONE' $(TOP30_OUT)/$(TOP30_TASK).log
	@grep -q 'DONE (PASS' $(TOP30_OUT)/$(TOP30_TASK).log

# --------------------------------------------------------------------------
# Protocol models
# --------------------------------------------------------------------------

model:
	$(MAKE) -C model/rumur model

# --------------------------------------------------------------------------
# Housekeeping
# --------------------------------------------------------------------------

.PHONY: clean

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth) $(SIGNOFF_OUT)
