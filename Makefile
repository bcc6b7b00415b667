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
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/$$level.check || exit 1; \
	done

early: synth
	$(foreach level,$(LEVELS),\
	  $(SIGNOFF) run signoff/$(level).toml --early $(NETLIST_$(level)) -j $(THREADS) --out $(SIGNOFF_OUT)/$(level).early &&) true

# The partition signs off first, because the top's levels check reads its report
signoff:
	$(SIGNOFF) run signoff/tdx_port.toml -j $(THREADS) --out $(SIGNOFF_OUT)/tdx_port
	$(SIGNOFF) run signoff/tdx_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/tdx_top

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
