# CONTINUOUS INTEGRATION
# The README's test command. Three groups run side by side (make -j3): the
# sign-off function checks, the bank's flow to placement with the checks on
# its database, and the project's own checks. The withdrawn-shape check
# reads what the layout group wrote, so it runs last. Each signoff run has its own
# output folder, because a run empties its folder first.
SIGNOFF_CI := signoff run -j 4
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-layout ci-own ci-early-bank ci-early-top

ci: ## everything CI runs: function checks, bank flow to placement, early sign-off of both levels, own checks
	$(MAKE) --no-print-directory -j3 ci-function ci-layout ci-own
	$(MAKE) --no-print-directory check-withdrawn

ci-function:
	$(SIGNOFF_CI) signoff/jre_top_early.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ci_top_function
	$(SIGNOFF_CI) signoff/jre_bank.toml --only lock,design,bench --out $(CI_OUT)/ci_bank_function

ci-layout: ci-early-bank ci-early-top

ci-early-bank: check-floorplan-bank-bad
	$(SIGNOFF_CI) signoff/jre_bank.toml --early $(BANK_RESULTS)/3_place.odb --out $(CI_OUT)/ci_bank_early

ci-early-top: $(SYNTH_DIR)/jre_top/report.txt
	$(SIGNOFF_CI) signoff/jre_top_early.toml --early $(SYNTH_DIR)/jre_top/netlist.v --out $(CI_OUT)/ci_top_early

ci-own: check-withdrawn-fault refmodel unit-bank unit-csr unit-top bench-bad eco-drc-nets-bad
