# SETTINGS

MODEL_DIR     := $(BUILD)/model
MODEL_SOURCES := model/murphi
MODEL_NAMES   := jre_apply_pipe jre_messages
MODEL_THREADS := 4
MODEL_SECONDS ?= 300
RUMUR_FLAGS   := --deadlock-detection off --threads $(MODEL_THREADS) --colour off --quiet

.PHONY: model model-fault model-force
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin $(MODEL_DIR)/%.m

model: $(addprefix model-,$(MODEL_NAMES)) ## model-check the pipeline and message models (rumur)

# Generated verifiers. Both are rebuilt whenever their model changes.
$(MODEL_DIR)/%.c: $(MODEL_SOURCES)/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model-force:

# A run passes only with exit status 0, "No error found." and a state count.
# A time-out, a crash or an uncovered cover fails it.
model-%: $(MODEL_DIR)/%.bin model-force
	@echo "model $*: running, log in $(MODEL_DIR)/$*.log"
	@rumur --version > $(MODEL_DIR)/$*.log
	@set -o pipefail; start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $< >> $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	  echo "wall seconds: $$(( $$(date +%s) - start ))" >> $(MODEL_DIR)/$*.log; \
	  if [ $$status -ne 0 ]; then echo "model $*: FAIL (exit $$status)"; \
	    grep -m3 -E 'error|Assertion|Invariant|cover|liveness' $(MODEL_DIR)/$*.log | grep -v 'hit [0-9]'; exit 1; fi; \
	  grep -q '^	No error found\.' $(MODEL_DIR)/$*.log || { echo "model $*: FAIL (no verdict)"; exit 1; }; \
	  grep -E '^	[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log || { echo "model $*: FAIL (no state count)"; exit 1; }; \
	  echo "model $*: PASS"

# Broken copies that must fail, which shows that the runs above can fail:
# the pipeline without the same-set bypass, and the message model with
# journal evictions no longer held for the snapshot responses.
FAULT_NAMES := fault_no_bypass fault_no_snapshot_hold

$(MODEL_DIR)/fault_no_bypass.m: $(MODEL_SOURCES)/jre_apply_pipe.m
	mkdir -p $(MODEL_DIR)
	sed 's/next_a2.bypass := a2.valid & a2.set = a1.set;/next_a2.bypass := false;/' $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/fault_no_snapshot_hold.m: $(MODEL_SOURCES)/jre_messages.m
	mkdir -p $(MODEL_DIR)
	sed 's/!chain_valid & snapshot_answered() &/!chain_valid \&/' $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/fault_%.c: $(MODEL_DIR)/fault_%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

model-fault: $(foreach name,$(FAULT_NAMES),$(MODEL_DIR)/$(name).bin) ## run broken copies of both models, which must fail
	@for name in $(FAULT_NAMES); do \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "model-fault $$name: FAIL (exit $$status, the fault was not found)"; exit 1; fi; \
	  grep -m1 -E 'Assertion failed|invariant .* failed' $(MODEL_DIR)/$$name.log || \
	    { echo "model-fault $$name: FAIL (no failed check in the log)"; exit 1; }; \
	  echo "model-fault $$name: PASS (the broken model fails)"; \
	done
