# SIGN-OFF
# make signoff rebuilds both levels from the committed files to GDS, writes
# the bank's views from its routed database, runs the signoff command whole
# on jre_bank and then jre_top, and then the project's own checks. Every
# step runs even when an earlier one fails, and the target fails at the end
# if any did. Only SIGNOFF PASS is signed off; the pending rows of
# signoff/pending and tb/pending list what is open.
SIGNOFF_JOBS ?= 8
SIGNOFF_FULL = signoff run -j $(SIGNOFF_JOBS) --record
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS ?= scan-sim-bank scan-sim-top four-state gate-bench check-floorplan-top-final check-slvt check-passthrough \
  check-clock-tree check-bank-utilization check-ir-sum check-flat-timing check-withdrawn scan-sim-bad four-state-bad \
  gate-bench-bad own-checks-bad

.PHONY: signoff signoff-bank signoff-top signoff-layout own-checks

signoff-layout: ## both levels to GDS: the bank and its ECO, its views, then the top on them and its ECO
	$(MAKE) --no-print-directory bank-gds bank-eco
	$(MAKE) --no-print-directory TOP_BANK=routed top-eco

signoff-bank: ## the signoff command, whole, on the routed jre_bank
	$(SIGNOFF_FULL) signoff/jre_bank.toml --out $(SIGNOFF_OUT)/jre_bank

# The top's run has the machine to itself, and its drc took most of its 65
# minutes on eight jobs.
SIGNOFF_TOP_JOBS ?= 14
signoff-top: ## the signoff command, whole, on the routed jre_top
	signoff run -j $(SIGNOFF_TOP_JOBS) --record signoff/jre_top.toml --out $(SIGNOFF_OUT)/jre_top

own-checks: ## the project's own checks of what the signoff command does not measure
	@failed=; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# The bank's sign-off run needs only the bank, so it runs beside the top's
# layout, on three jobs, since the top's detailed router takes twelve.
signoff: ## from a clean checkout: both levels to GDS, the signoff command on each, and the own checks
	@failed=; \
	$(MAKE) --no-print-directory bank-gds bank-eco || failed="$$failed bank-layout"; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=3 signoff-bank & bank=$$!; \
	$(MAKE) --no-print-directory TOP_BANK=routed top-eco || failed="$$failed top-layout"; \
	wait $$bank || failed="$$failed signoff-bank"; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed signoff-top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# RELEASE
# After make signoff on a clean checkout: the signoff command's release bars
# at both levels (nothing may be open, so any pending row fails them), then
# the hand-off views from the same routed databases. Each step runs even
# when an earlier one fails, and the target fails at the end if any did.
.PHONY: release
release: ## after make signoff: the signoff command's release bars at both levels, then make handoff
	@failed=; \
	for level in jre_bank jre_top; do \
	  signoff run -j $(SIGNOFF_JOBS) signoff/$$level.toml --release --out $(SIGNOFF_OUT)/release_$$level \
	    || failed="$$failed release-$$level"; \
	done; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "make release failed:$$failed"; exit 1; fi
