# ==========================================================================
# sim.mk: reset simulation and probe bench in the team's simulator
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

# --------------------------------------------------------------------------
# Probe bench
# --------------------------------------------------------------------------

# The sign-off's bench keeps to the block's ports. The checks that need the
# receive buffer reads, the queue writes and the gate enables are bound into
# the RTL here and run with every run of design.json.
# PROBE_RTL points the run at another copy of rtl/, such as a trial copy.
PROBE_RTL   ?= rtl
PROBE_OUT   ?= $(BUILD)/probes
PROBE_FILES  = tb/tdx_cells.sv $(PROBE_RTL)/models/fakeram7_64x256.sv $(PROBE_RTL)/models/fakeregfile_64x64.sv \
               $(patsubst rtl/%,$(PROBE_RTL)/%,$(RTL_TOP)) tb/tdx_tb_pkg.sv tb/tdx_probes.sv tb/tdx_tb.sv

# The build is shared with the line-rate run below
define probe_build
@mkdir -p $(PROBE_OUT)
$(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tdx_tb --Mdir $(PROBE_OUT)/obj -o bench -j $(THREADS) \
  $(PROBE_FILES) > $(PROBE_OUT)/build.log 2>&1 || { tail -20 $(PROBE_OUT)/build.log; exit 1; }
endef

.PHONY: probes

probes:
	$(probe_build)
	$(PYTHON) -c "import json; print(*json.load(open('design.json'))['bench']['plusargs'], sep='\n')" \
	  > $(PROBE_OUT)/runs
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  if timeout 300 $(PROBE_OUT)/obj/bench $$args +probes > $(PROBE_OUT)/$$name.log 2>&1 \
	     && grep -q '^BENCH PASS' $(PROBE_OUT)/$$name.log && ! grep -q '^BENCH FAIL' $(PROBE_OUT)/$$name.log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  echo "$$verdict probes $$name"; \
	  grep -h '^INFO read to write\|^INFO queue gates\|^BENCH FAIL\|^ERROR' $(PROBE_OUT)/$$name.log | head -6 | sed 's/^/    /'; \
	done < $(PROBE_OUT)/runs; \
	echo "$$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]

# --------------------------------------------------------------------------
# Line-rate run
# --------------------------------------------------------------------------

# Line-rate runs on the probe bench, judged on the messages the agents take
#   linerate    four ports at the 24-byte load from reset
#   linelate    the same, one port starting 10,000 core cycles late
#   linefollow  one port at the 18-byte load after another sent it and stopped
#   lineafter2  the same after two other ports in turn
#   lineafter4  the same after all four sent the 24-byte load and stopped
#   linelight   one port at the 18-byte load from reset, light traffic at the rest
LINE_RATE_SEEDS   ?= 1 2 3 4 5 6 7 8
LINE_LATE_SEEDS   ?= 1 2 3 4 5 6 7 8
LINE_FOLLOW_SEEDS ?= 1 2 3 4 5 6 7 8
LINE_AFTER2_SEEDS ?= 1 2 3 4 5 6 7 8
LINE_AFTER4_SEEDS ?= $(shell seq 1 32)
LINE_LIGHT_SEEDS  ?= 1 2 3 4 5 6 7 8
LINE_RUNS          = $(foreach seed,$(LINE_RATE_SEEDS),linerate:$(seed)) \
                     $(foreach seed,$(LINE_LATE_SEEDS),linelate:$(seed)) \
                     $(foreach seed,$(LINE_FOLLOW_SEEDS),linefollow:$(seed)) \
                     $(foreach seed,$(LINE_AFTER2_SEEDS),lineafter2:$(seed)) \
                     $(foreach seed,$(LINE_AFTER4_SEEDS),lineafter4:$(seed)) \
                     $(foreach seed,$(LINE_LIGHT_SEEDS),linelight:$(seed))
LINE_TIMEOUT      ?= 120

# A run without both figures fails, whatever its last line says.
.PHONY: line-rate

line-rate:
	$(probe_build)
	@passed=0; failed=0; \
	for run in $(LINE_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; \
	  log=$(PROBE_OUT)/$$test,seed=$$seed.log; \
	  start=$$(date +%s); \
	  timeout $(LINE_TIMEOUT) $(PROBE_OUT)/obj/bench +test=$$test +seed=$$seed +probes > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(($$(date +%s) - start)); \
	  msgs=$$(sed -n "s/^FIGURE $${test}_msgs //p" $$log); \
	  rate=$$(sed -n "s/^FIGURE $${test}_gbps //p" $$log); \
	  if [ $$status -eq 0 ] && [ -n "$$msgs" ] && [ -n "$$rate" ] \
	     && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  [ $$status -eq 124 ] && note=", timed out after $(LINE_TIMEOUT) s" || note=""; \
	  echo "$$verdict $$test seed=$$seed: $${msgs:-none} messages per cycle, lowest judged port $${rate:-none} Gb/s, $$seconds s$$note"; \
	  grep -h '^INFO late start: port [0-3] starts\|^INFO follow: port [0-3] sends\|^INFO after [a-z]*: port [0-3] sends\|^INFO light: \|^INFO port [0-3]: [0-9.]* messages\|^INFO mean frame length\|^INFO credits at rest\|^BENCH FAIL\|^ERROR' $$log \
	    | head -12 | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]

# --------------------------------------------------------------------------
# Delimiter unit bench
# --------------------------------------------------------------------------

# DELIM_RTL points the run at another copy of rtl/, such as a mutant copy
DELIM_RTL   ?= rtl
DELIM_OUT   ?= $(BUILD)/delim
DELIM_FILES  = $(DELIM_RTL)/tdx_pkg.sv $(DELIM_RTL)/port/tdx_next_table.sv $(DELIM_RTL)/port/tdx_delim.sv \
               tb/tdx_delim_tb.sv

.PHONY: delim-bench

delim-bench:
	@mkdir -p $(DELIM_OUT)
	@printf '%s\n' $(DELIM_FILES) > $(DELIM_OUT)/delim.f
	$(SIMULATOR) sim -f $(DELIM_OUT)/delim.f --top tdx_delim_tb --seed 1 --timescale 1ns/1ps \
	  --threads 1 --cache $(DELIM_OUT)/cache > $(DELIM_OUT)/delim.log 2>&1 \
	  || { grep '^ERROR\|^DELIM' $(DELIM_OUT)/delim.log || tail -20 $(DELIM_OUT)/delim.log; exit 1; }
	@grep '^DELIM' $(DELIM_OUT)/delim.log
	@grep -q '^DELIM PASS' $(DELIM_OUT)/delim.log
