# ==========================================================================
# Makefile: generate, compile and run the Rumur models
# ==========================================================================

RUMUR   ?= rumur
THREADS ?= 2
LIMIT   ?= 300
BUILD   ?= ../../build/rumur

MODELS      := tdx_msg tdx_grant
RUMUR_FLAGS  := --threads $(THREADS) --deadlock-detection stuck --pack-state off --colour off
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model clean $(MODELS:%=run-%)

model: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

# A run fails on any error the checker reports and on a run over LIMIT seconds.
$(MODELS:%=run-%): run-%: $(BUILD)/%.checker
	@echo "checking $*"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -h "rules fired in" $(BUILD)/$*.log | grep -v thread; \
	if [ $$status -eq 124 ]; then echo "$*: over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -80 $(BUILD)/$*.log; echo "$*: failed, log in $(BUILD)/$*.log"; exit 1; fi

clean:
	rm -rf $(BUILD)
