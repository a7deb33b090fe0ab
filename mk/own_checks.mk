# PROJECT CHECKS
# The targets that the sign-off command does not measure. Each reads the
# final databases that the sign-off configurations name and the sign-off
# runs' outputs, and fails with "missing FILE" while one of them is not
# built. Each has a bad case that must fail on a spoiled copy of its input.
OWN_WORK := $(BUILD)/own_checks
own_signoff_file = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' $(1) $(2))
OWN_BANK_ODB := $(call own_signoff_file,signoff/jre_bank.toml,odb)
OWN_TOP_ODB := $(call own_signoff_file,signoff/jre_top.toml,odb)
OWN_BANK_SIGNOFF := $(BUILD)/signoff/jre_bank
OWN_TOP_SIGNOFF := $(BUILD)/signoff/jre_top
OWN_BANK_NETLIST = $(OWN_BANK_SIGNOFF)/layout/final.v
OWN_TOP_NETLIST = $(OWN_TOP_SIGNOFF)/layout/final.v
OWN_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
OWN_STA = sta -no_init -no_splash -threads 4 -exit
own_need = test -e $(1) || { echo "missing $(1)"; exit 1; }

.PHONY: own-checks-bad check-floorplan-top-final check-floorplan-top-final-bad check-slvt check-slvt-bad check-passthrough check-passthrough-bad check-clock-tree \
  check-clock-tree-bad check-ir-sum check-ir-sum-bad check-flat-timing check-flat-timing-bad \
  check-bank-utilization check-bank-utilization-bad eco-timing-bad eco-hold-bad eco-drc-nets-bad

own-checks-bad: ## the bad case of every project check of the layout, each expected to fail
	@failed=; for check in check-floorplan-top-final-bad check-slvt-bad check-passthrough-bad check-clock-tree-bad check-ir-sum-bad \
	                       check-flat-timing-bad check-bank-utilization-bad eco-timing-bad eco-hold-bad \
	                       eco-drc-nets-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory TOP_BANK=routed check-abstract-bad || failed="$$failed check-abstract-bad"; \
	if [ -n "$$failed" ]; then echo "bad cases that did not fail as expected:$$failed"; exit 1; fi

# FLOW SETTINGS
# Kit files, corners and extraction rules as each level's flow uses them.
# The top's are those of its run on the routed bank's views.
$(OWN_WORK)/settings_jre_bank.sh: $(BANK_CONFIG) $(ROOT_STAMP) | $(PLATFORM_STAMP)
	mkdir -p $(dir $@)
	$(BANK_ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-SET_RC_TCL print-RCX_RULES \
	  | sed -n "s/^\([A-Z_]*\): \(.*\)$$/\1='\2'/p" > $@.new
	test $$(wc -l < $@.new) -eq 4
	mv $@.new $@

$(OWN_WORK)/settings_jre_top.sh: TOP_BANK = routed
$(OWN_WORK)/settings_jre_top.sh: $(TOP_CONFIG) $(ROOT_STAMP) | $(PLATFORM_STAMP)
	mkdir -p $(dir $@)
	$(TOP_ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-SET_RC_TCL print-RCX_RULES \
	  | sed -n "s/^\([A-Z_]*\): \(.*\)$$/\1='\2'/p" > $@.new
	test $$(wc -l < $@.new) -eq 4
	mv $@.new $@

# FLOORPLAN OF THE FINAL TOP
# The top's floorplan check on the database that its sign-off names. There
# it also holds every routed signal wire to M7 and below, and a database
# without wires fails (FLOORPLAN_ROUTED). A pass needs the check's own
# summary line as well as its exit status.
$(OWN_WORK)/floorplan_jre_top.txt: TOP_BANK = routed
$(OWN_WORK)/floorplan_jre_top.txt: $(TOP_CONFIG) | $(PLATFORM_STAMP)
	mkdir -p $(dir $@)
	$(TOP_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-JRE_GCELL_UM \
	  | sed -n 's/^\([A-Z_]*\): /\1=/p' > $@.new
	test $$(wc -l < $@.new) -eq 3
	mv $@.new $@

own_floorplan_top = FLOORPLAN_ODB=$(1) FLOW_SETTINGS=$(2) FLOORPLAN_ROUTED=1 $(OWN_OPENROAD) flow/jre_top/check_floorplan.tcl

check-floorplan-top-final: $(OWN_WORK)/floorplan_jre_top.txt ## the top's floorplan check on its final routed database, wires included
	@$(call own_need,$(OWN_TOP_ODB))
	@status=0; $(call own_floorplan_top,$(OWN_TOP_ODB),$<) > $(OWN_WORK)/floorplan_jre_top.log 2>&1 || status=$$?; \
	grep -v 'ODB-0227' $(OWN_WORK)/floorplan_jre_top.log; \
	[ $$status -eq 0 ] && grep -q '^check_floorplan jre_top: [0-9]* checks, 0 failed$$' $(OWN_WORK)/floorplan_jre_top.log \
	  || { echo "check_floorplan jre_top failed on $(OWN_TOP_ODB) (exit status $$status)"; exit 1; }

# The spoiled copy of the final top has the faults of check-floorplan-top-bad
# and a piece of M8 on ptn_valid's routed net. Each must fail.
check-floorplan-top-final-bad: $(OWN_WORK)/floorplan_jre_top.txt ## check-floorplan-top-final, expected to fail on a spoiled copy of the final top
	@$(call own_need,$(OWN_TOP_ODB))
	mkdir -p $(OWN_WORK)/bad
	SOURCE_ODB=$(OWN_TOP_ODB) BAD_ODB=$(OWN_WORK)/bad/floorplan_top.odb $(OWN_OPENROAD) tests/cases/floorplan_bad_top.tcl \
	  > $(OWN_WORK)/bad/floorplan_top_spoil.log 2>&1 || { tail -20 $(OWN_WORK)/bad/floorplan_top_spoil.log; exit 1; }
	@grep '^floorplan_bad_top: M8 wire added' $(OWN_WORK)/bad/floorplan_top_spoil.log \
	  || { echo "the spoiler found no routed wire on ptn_valid's net"; exit 1; }
	sed 's/^MAX_ROUTING_LAYER=.*/MAX_ROUTING_LAYER=M8/' $< > $(OWN_WORK)/bad/floorplan_top_settings.txt
	! $(call own_floorplan_top,$(OWN_WORK)/bad/floorplan_top.odb,$(OWN_WORK)/bad/floorplan_top_settings.txt) \
	  > $(OWN_WORK)/bad/floorplan_top.log 2>&1
	@grep -E '^(FAIL|check_floorplan)' $(OWN_WORK)/bad/floorplan_top.log
	@for miss in 'orientation u_bank5' 'channel between columns 2 and 3' 'pin sides' \
	             'bank scan columns' 'pass-through stages' 'routing layer MAX' 'signal layers: 1 of'; do \
	  grep -q "^FAIL $$miss" $(OWN_WORK)/bad/floorplan_top.log || { echo "the check missed: $$miss"; exit 1; }; \
	done
	@echo "check_floorplan jre_top failed on the spoiled final top as expected"

# SLVT SHARE
check-slvt: ## SLVT cells of each level's final database against the specification's 28 %
	@status=0; \
	for level in jre_bank:$(OWN_BANK_ODB) jre_top:$(OWN_TOP_ODB); do \
	  CHECK_LEVEL=$${level%%:*} CHECK_ODB=$${level#*:} $(OWN_OPENROAD) scripts/check_slvt.tcl || status=1; \
	done; exit $$status

check-slvt-bad: ## check-slvt, expected to fail on a copy of the bank with half its cells SLVT
	@$(call own_need,$(OWN_BANK_ODB))
	mkdir -p $(OWN_WORK)/bad
	SOURCE_ODB=$(OWN_BANK_ODB) BAD_ODB=$(OWN_WORK)/bad/slvt.odb $(OWN_OPENROAD) tests/cases/slvt_spoil.tcl
	! CHECK_LEVEL=jre_bank CHECK_ODB=$(OWN_WORK)/bad/slvt.odb $(OWN_OPENROAD) scripts/check_slvt.tcl \
	  > $(OWN_WORK)/bad/slvt.log 2>&1
	@cat $(OWN_WORK)/bad/slvt.log
	@grep -q '^FAIL jre_bank/slvt:' $(OWN_WORK)/bad/slvt.log || { echo "the check missed the SLVT share"; exit 1; }
	@echo "check_slvt failed on the spoiled bank as expected"

# PASS-THROUGH STAGES
# Only the kit's Liberty is read, so a bank is a cell without a view, and
# the check fails on any path that reaches one.
own_kit_libs = $$(tr ' ' '\n' <<< "$$SLOW_LIB_FILES" | grep /asap7sc7p5t_)
check-passthrough: $(OWN_WORK)/settings_jre_top.sh ## two clk_pt flop stages on every pass-through bit of the top's netlist
	set -a; . $<; set +a; \
	python3 scripts/check_passthrough.py --netlist $(OWN_TOP_NETLIST) --liberty $(own_kit_libs)

# The spoiled copy has a second stage fed straight from its port, an OR gate
# from an input to its output around the stages, two crossed bits and a
# credit flop on clk_core. Each must fail.
check-passthrough-bad: $(OWN_WORK)/settings_jre_top.sh ## check-passthrough, expected to fail on a spoiled copy of the netlist
	@$(call own_need,$(OWN_TOP_NETLIST))
	mkdir -p $(OWN_WORK)/bad
	set -a; . $<; set +a; \
	python3 tests/cases/passthrough_spoil.py --netlist $(OWN_TOP_NETLIST) --output $(OWN_WORK)/bad/passthrough.v \
	  --liberty $(own_kit_libs) && \
	! python3 scripts/check_passthrough.py --netlist $(OWN_WORK)/bad/passthrough.v --liberty $(own_kit_libs) \
	  > $(OWN_WORK)/bad/passthrough.log 2>&1
	@cat $(OWN_WORK)/bad/passthrough.log
	@for miss in 'stages/ptn_side: .*ptn_side\[3\] reaches pts_side\[3\] after 1 flop' \
	             'stages/ptn_data: .*ptn_data\[7\] reaches pts_data\[7\] after 0 flops' \
	             'sources/pts_data: .*pts_data\[9\] from ptn_data\[10\]' 'clock/pts_credit: .*on clk_core'; do \
	  grep -q "^FAIL $$miss" $(OWN_WORK)/bad/passthrough.log || { echo "the check missed: $$miss"; exit 1; }; \
	done
	@echo "check_passthrough failed on the spoiled netlist as expected"

# CLOCK TREE
# One session per level and corner. The bank runs first, because the top
# adds the bank's own insertion to each bank's clock pin.
OWN_CLOCK_WORK = $(OWN_WORK)/clock_tree
own_clock_tree = set -a; . $(OWN_WORK)/settings_$(1).sh; set +a; \
  libs=SLOW_LIB_FILES; [ $(2) = fast ] && libs=FAST_LIB_FILES; \
  CHECK_ODB=$(3) CHECK_LIBS="$${!libs}" CHECK_CORNER=$(2) CHECK_SET_RC=$$SET_RC_TCL CHECK_RCX_RULES=$$RCX_RULES \
  CHECK_SDC="constraints/$(1)/func.sdc constraints/$(1)/scan_ports.sdc" \
  CHECK_RESULT=$(OWN_CLOCK_WORK)/$(4)_$(2).txt CHECK_BANK_RESULT=$(OWN_CLOCK_WORK)/jre_bank_$(2).txt \
  $(OWN_OPENROAD) scripts/check_clock_tree.tcl

check-clock-tree: $(OWN_WORK)/settings_jre_bank.sh $(OWN_WORK)/settings_jre_top.sh ## clock skew, insertion and SRAM and bank clock pins per level, slow and fast
	rm -rf $(OWN_CLOCK_WORK)
	mkdir -p $(OWN_CLOCK_WORK)
	@status=0; \
	for corner in slow fast; do \
	  ( $(call own_clock_tree,jre_bank,$$corner,$(OWN_BANK_ODB),jre_bank) ) > $(OWN_CLOCK_WORK)/jre_bank_$$corner.log 2>&1 \
	    || status=1; \
	  ( $(call own_clock_tree,jre_top,$$corner,$(OWN_TOP_ODB),jre_top) ) > $(OWN_CLOCK_WORK)/jre_top_$$corner.log 2>&1 \
	    || status=1; \
	  grep -hE '^(PASS|FAIL|check_|jre_|Error)' $(OWN_CLOCK_WORK)/jre_bank_$$corner.log $(OWN_CLOCK_WORK)/jre_top_$$corner.log; \
	done; exit $$status

# The spoiled copy of the bank has one SRAM on the root of the tree and one
# flop behind twenty more buffers. The SRAM's lead must fail, and the
# insertion and the skew must fail at that flop.
check-clock-tree-bad: $(OWN_WORK)/settings_jre_bank.sh ## check-clock-tree, expected to fail on a spoiled copy of the bank
	@$(call own_need,$(OWN_BANK_ODB))
	mkdir -p $(OWN_WORK)/bad $(OWN_CLOCK_WORK)
	SOURCE_ODB=$(OWN_BANK_ODB) BAD_ODB=$(OWN_WORK)/bad/clock_tree.odb \
	  $(OWN_OPENROAD) tests/cases/clock_tree_spoil.tcl > $(OWN_WORK)/bad/clock_tree_spoil.log 2>&1
	grep '^clock_tree_spoil' $(OWN_WORK)/bad/clock_tree_spoil.log
	! ( $(call own_clock_tree,jre_bank,slow,$(OWN_WORK)/bad/clock_tree.odb,bad_jre_bank) ) \
	  > $(OWN_WORK)/bad/clock_tree.log 2>&1
	@grep -E '^(PASS|FAIL|check_)' $(OWN_WORK)/bad/clock_tree.log
	@sram=$$(sed -n 's|^clock_tree_spoil: \(.*\)/clk on .*|\1|p' $(OWN_WORK)/bad/clock_tree_spoil.log); \
	flop=$$(sed -n 's|^clock_tree_spoil: \(.*\)/CLK behind .*|\1|p' $(OWN_WORK)/bad/clock_tree_spoil.log); \
	item="FAIL jre_bank/slow/clk_core"; \
	log=$(OWN_WORK)/bad/clock_tree.log; \
	grep -F "$$item/sram/$$sram/clk: " $$log | grep -q '^FAIL' \
	  || { echo "the check missed the SRAM on the root"; exit 1; }; \
	grep -F "$$item/insertion: " $$log | grep -qF " at $$flop/CLK " \
	  || { echo "the check missed the late flop"; exit 1; }; \
	grep -F "$$item/skew: " $$log | grep -qF " at $$flop/CLK (at most" \
	  || { echo "the check missed the skew"; exit 1; }
	@echo "check_clock_tree failed on the spoiled bank as expected"

# SUMMED IR DROP
check-ir-sum: ## the bank's and the top's static IR drop on each rail, added, against 2.5 % of the supply
	python3 scripts/check_ir_sum.py --bank $(OWN_BANK_SIGNOFF)/report.json --top $(OWN_TOP_SIGNOFF)/report.json

# The committed cases are reports cut down to what the check reads: one pair
# that passes, then a sum over the limit, a report without the ir check, a
# rail that only one level gives and an item without a figure.
IR_CASES := tests/cases/ir_sum
check-ir-sum-bad: ## check-ir-sum, expected to pass its clean case and fail each spoiled report
	mkdir -p $(OWN_WORK)
	python3 scripts/check_ir_sum.py --bank $(IR_CASES)/bank.json --top $(IR_CASES)/top.json
	@for case in top_over:'^FAIL rail/VSS' top_no_ir:'^FAIL jre_top/ir: .* no ir check' \
	             top_one_rail:'^FAIL rail/VSS: only the bank' top_unread:'^FAIL jre_top/ir: drop/VDD has no figure'; do \
	  name=$${case%%:*}; \
	  ! python3 scripts/check_ir_sum.py --bank $(IR_CASES)/bank.json --top $(IR_CASES)/$$name.json \
	    > $(OWN_WORK)/ir_sum_$$name.log 2>&1 || { echo "the check passed $$name"; exit 1; }; \
	  grep -q "$${case#*:}" $(OWN_WORK)/ir_sum_$$name.log || { cat $(OWN_WORK)/ir_sum_$$name.log; \
	    echo "the check missed the fault of $$name"; exit 1; }; \
	  echo "check_ir_sum failed on $$name as expected"; \
	done

# FLAT TIMING
# OpenSTA passes no rising edge through an ASAP7 clock gate whose enable or
# test enable is held at 1, which leaves every register behind it untimed in
# shift. The copies of the sequential Liberty drop that arc's condition.
OWN_LIBERTY = $(OWN_WORK)/liberty
OWN_ICG_MEND := s/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g and $$mended++; \
  END { exit($$mended ? 0 : 1) }
$(OWN_LIBERTY)/.complete: | $(PLATFORM_STAMP)
	mkdir -p $(OWN_LIBERTY)
	for lib in $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib; do \
	  perl -0777 -pe '$(OWN_ICG_MEND)' $$lib > $(OWN_LIBERTY)/$$(basename $$lib) \
	    || { echo "no clock gate arc mended in $$lib"; exit 1; }; \
	done
	touch $@

own_flat_timing = set -a; . $(OWN_WORK)/settings_jre_bank.sh; set +a; \
  libs=SLOW_LIB_FILES; spef=SS; [ $(1) = fast ] && { libs=FAST_LIB_FILES; spef=FF; }; \
  CHECK_LIBS=$$(for lib in $${!libs}; do \
    if [ -e $(OWN_LIBERTY)/$$(basename $$lib) ]; then echo $(OWN_LIBERTY)/$$(basename $$lib); else echo $$lib; fi; done) \
  CHECK_BANK_NETLIST=$(OWN_BANK_NETLIST) CHECK_TOP_NETLIST=$(OWN_TOP_NETLIST) \
  CHECK_BANK_SPEF=$(3)/$$spef.spef CHECK_TOP_SPEF=$(OWN_TOP_SIGNOFF)/parasitics/$$spef.spef \
  CHECK_SDC="constraints/jre_top/$(2).sdc constraints/jre_top/scan_ports.sdc" \
  CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_REPORT=$(4) \
  $(OWN_STA) scripts/check_flat_timing.tcl

check-flat-timing: $(OWN_WORK)/settings_jre_bank.sh $(OWN_LIBERTY)/.complete ## setup and hold across both levels' netlists and parasitics, each corner and mode
	mkdir -p $(OWN_WORK)/flat_timing
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    log=$(OWN_WORK)/flat_timing/$${corner}_$${mode}.log; \
	    ( $(call own_flat_timing,$$corner,$$mode,$(OWN_BANK_SIGNOFF)/parasitics,$(OWN_WORK)/flat_timing/$${corner}_$${mode}.rpt) ) \
	      > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|check_|Error)' $$log; \
	  done; \
	done; exit $$status

# The spoiled copy of the bank's slow parasitics has every resistance a
# hundred times larger. Setup must fail, with a total negative slack at
# least 1 ns worse than with the bank's own file.
own_tns = sed -n 's|^[A-Z]* flat/slow/func/setup: .*total negative \([-0-9.]*\) ps.*|\1|p' $(1)
check-flat-timing-bad: $(OWN_WORK)/settings_jre_bank.sh $(OWN_LIBERTY)/.complete ## check-flat-timing, expected to fail with a spoiled bank SPEF
	@$(call own_need,$(OWN_BANK_SIGNOFF)/parasitics/SS.spef)
	mkdir -p $(OWN_WORK)/bad/parasitics
	python3 tests/cases/spef_spoil.py $(OWN_BANK_SIGNOFF)/parasitics/SS.spef $(OWN_WORK)/bad/parasitics/SS.spef
	-( $(call own_flat_timing,slow,func,$(OWN_BANK_SIGNOFF)/parasitics,$(OWN_WORK)/bad/flat_timing_clean.rpt) ) \
	  > $(OWN_WORK)/bad/flat_timing_clean.log 2>&1
	! ( $(call own_flat_timing,slow,func,$(OWN_WORK)/bad/parasitics,$(OWN_WORK)/bad/flat_timing.rpt) ) \
	  > $(OWN_WORK)/bad/flat_timing.log 2>&1
	@grep -E '^(PASS|FAIL|check_)' $(OWN_WORK)/bad/flat_timing_clean.log $(OWN_WORK)/bad/flat_timing.log
	@grep -q '^FAIL flat/slow/func/setup' $(OWN_WORK)/bad/flat_timing.log || { echo "the check missed the setup miss"; exit 1; }
	@clean=$$($(call own_tns,$(OWN_WORK)/bad/flat_timing_clean.log)); \
	spoiled=$$($(call own_tns,$(OWN_WORK)/bad/flat_timing.log)); \
	echo "total negative setup slack: $$clean ps with the bank's own parasitics, $$spoiled ps spoiled"; \
	awk -v clean="$$clean" -v spoiled="$$spoiled" 'BEGIN { exit !(clean != "" && spoiled != "" && spoiled < clean - 1000) }' \
	  || { echo "the spoiled parasitics did not worsen setup by 1 ns"; exit 1; }
	@echo "check_flat_timing failed on the spoiled parasitics as expected"

# ROUTED BANK UTILIZATION
check-bank-utilization: ## standard cells and macros of the routed bank over its core, against the specification's 52 %
	CHECK_ODB=$(OWN_BANK_ODB) $(OWN_OPENROAD) scripts/check_utilization.tcl

# The spoiled copy has buffers of 8 % of the core area added, so the figure
# must fail and lie at least 7.5 points above the clean database's.
own_utilization = sed -n 's|^[A-Z]* jre_bank/utilization: \([0-9.]*\) %.*|\1|p' $(1)
check-bank-utilization-bad: ## check-bank-utilization, expected to fail on a copy of the bank with 8 % more cells
	@$(call own_need,$(OWN_BANK_ODB))
	mkdir -p $(OWN_WORK)/bad
	SOURCE_ODB=$(OWN_BANK_ODB) BAD_ODB=$(OWN_WORK)/bad/utilization.odb $(OWN_OPENROAD) tests/cases/utilization_spoil.tcl
	-CHECK_ODB=$(OWN_BANK_ODB) $(OWN_OPENROAD) scripts/check_utilization.tcl > $(OWN_WORK)/bad/utilization_clean.log 2>&1
	! CHECK_ODB=$(OWN_WORK)/bad/utilization.odb $(OWN_OPENROAD) scripts/check_utilization.tcl \
	  > $(OWN_WORK)/bad/utilization.log 2>&1
	@cat $(OWN_WORK)/bad/utilization.log
	@grep -q '^FAIL jre_bank/utilization:' $(OWN_WORK)/bad/utilization.log || { echo "the check missed the utilization"; exit 1; }
	@clean=$$($(call own_utilization,$(OWN_WORK)/bad/utilization_clean.log)); \
	spoiled=$$($(call own_utilization,$(OWN_WORK)/bad/utilization.log)); \
	echo "utilization: $$clean % clean, $$spoiled % spoiled"; \
	awk -v clean="$$clean" -v spoiled="$$spoiled" 'BEGIN { exit !(clean != "" && spoiled >= clean + 7.5) }' \
	  || { echo "the added cells did not raise the figure by 7.5 points"; exit 1; }
	@echo "check_utilization failed on the spoiled bank as expected"

# TIMING ECO, BAD CASE
# The top's timing ECO (flow/common/eco_timing.tcl) keeps only swaps that
# leave a cell's outline and pins as they were. On the signed-off bank, with
# a 150 ps setup margin and a sequence that sizes cells up, it must stop on
# that check and write nothing.
OWN_ECO_BAD = $(OWN_WORK)/bad/eco_timing
eco-timing-bad: ## the timing ECO, expected to stop on a repair that changes a cell's outline
	@$(call own_need,$(BANK_ECO_RESULTS)/6_final.odb)
	mkdir -p $(OWN_ECO_BAD)
	rm -f $(OWN_ECO_BAD)/eco.odb.swaps
	-JRE_ECO_IN=$(abspath $(BANK_ECO_RESULTS))/6_final.odb \
	  JRE_ECO_OUT=$(abspath $(OWN_ECO_BAD))/eco.odb JRE_ECO_SETUP_MARGIN=150 JRE_ECO_SEQUENCE=sizeup \
	  $(BANK_ORFS) FLOW_VARIANT=eco_bad run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  > $(OWN_ECO_BAD)/eco.log 2>&1
	@grep -q 'jre eco: .* differ in outline or pins' $(OWN_ECO_BAD)/eco.log && test ! -e $(OWN_ECO_BAD)/eco.odb.swaps \
	  || { echo "the ECO did not stop on a resized cell"; tail -5 $(OWN_ECO_BAD)/eco.log; exit 1; }
	@grep -m1 'jre eco: .* differ in outline or pins' $(OWN_ECO_BAD)/eco.log
	@echo "the timing ECO stopped on a resized cell as expected"

# The hold round of the top's ECO (flow/common/eco_hold.tcl) fails when the
# detailed router leaves a violation or writes no report. Its counter is run
# on a report in the router's own format with the two M3 spacing violations
# of the top's third pass typed in, and on a missing report; each must fail.
eco-hold-bad: ## the hold round's router check, expected to fail on a report with violations and on none
	mkdir -p $(OWN_ECO_BAD)
	printf '%s\n' 'violation type: Metal Spacing' '	srcs: net:VSS net:net8961' \
	  '	bbox = (568.5120, 104.1890) - (568.5300, 104.2030) on Layer M3' 'violation type: Metal Spacing' \
	  '	srcs: net:VSS net:net8971' '	bbox = (746.4600, 87.9890) - (746.4780, 88.0030) on Layer M3' \
	  > $(OWN_ECO_BAD)/hold_drc.rpt
	rm -f $(OWN_ECO_BAD)/hold_missing.rpt
	@for report in hold_drc.rpt hold_missing.rpt; do \
	  printf '%s\n' 'source $(CURDIR)/flow/common/eco_route.tcl' \
	    "set n [jre_drc_violations eco $(abspath $(OWN_ECO_BAD))/$$report]" \
	    'puts "jre eco: $$n detailed routing violations"' \
	    'if { $$n > 0 } { error "jre eco: the detailed router left $$n violations" }' > $(OWN_ECO_BAD)/hold_check.tcl; \
	  if openroad -no_init -no_splash -exit $(OWN_ECO_BAD)/hold_check.tcl > $(OWN_ECO_BAD)/hold_$$report.log 2>&1; then \
	    echo "the hold round's router check passed on $$report"; cat $(OWN_ECO_BAD)/hold_$$report.log; exit 1; \
	  fi; \
	  expected='the detailed router left 2 violations'; [ $$report = hold_missing.rpt ] && expected='wrote no report'; \
	  grep -q "$$expected" $(OWN_ECO_BAD)/hold_$$report.log \
	    || { echo "the hold round's router check failed on $$report for another reason"; cat $(OWN_ECO_BAD)/hold_$$report.log; exit 1; }; \
	  grep -h 'jre eco' $(OWN_ECO_BAD)/hold_$$report.log | tail -1; \
	done
	@echo "the hold round's router check failed on both bad reports as expected"

# The hold round reads the route stage's report and routes again the signal
# nets in its violations (flow/common/eco_drc_nets.tcl). On a database of
# its own (scripts/eco_drc_nets_case.tcl): the top's three violations at
# 601007f must give net8817 and net8969 and never VSS; a report that names
# a net the database lacks, one whose violation has no source line and a
# missing report must each fail.
OWN_DRC_NETS = $(OWN_WORK)/bad/eco_drc_nets
eco-drc-nets-bad: ## the hold round's list of nets to route again: right on the top's report, failing on three bad ones
	rm -rf $(OWN_DRC_NETS); mkdir -p $(OWN_DRC_NETS)
	printf '%s\n' 'violation type: Metal Spacing' '	srcs: net:VSS net:net8817' \
	  '	bbox = (28.1880, 77.7770) - (28.2060, 77.7910) on Layer M3' 'violation type: Metal Spacing' \
	  '	srcs: net:VSS net:net8817' '	bbox = (28.1880, 78.2690) - (28.2060, 78.2830) on Layer M3' \
	  'violation type: Metal Spacing' '	srcs: net:VSS net:net8969' \
	  '	bbox = (811.3680, 107.4770) - (811.3860, 107.4910) on Layer M3' > $(OWN_DRC_NETS)/good.rpt
	sed 's/net:net8969/net:net9999/' $(OWN_DRC_NETS)/good.rpt > $(OWN_DRC_NETS)/unknown.rpt
	sed '2d' $(OWN_DRC_NETS)/good.rpt > $(OWN_DRC_NETS)/nosource.rpt
	JRE_CASE_REPORT=$(OWN_DRC_NETS)/good.rpt openroad -no_init -no_splash -exit scripts/eco_drc_nets_case.tcl \
	  > $(OWN_DRC_NETS)/good.log 2>&1 || { cat $(OWN_DRC_NETS)/good.log; exit 1; }
	@grep -qx 'jre eco case: nets routed again: net8817 net8969' $(OWN_DRC_NETS)/good.log \
	  || { echo "the hold round read the wrong nets from the top's report"; cat $(OWN_DRC_NETS)/good.log; exit 1; }
	@grep -x 'jre eco case: nets routed again: .*' $(OWN_DRC_NETS)/good.log
	@for case in unknown:'which the database does not hold' nosource:'but 2 source lines' missing:'wrote no report'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if JRE_CASE_REPORT=$(OWN_DRC_NETS)/$$name.rpt openroad -no_init -no_splash -exit scripts/eco_drc_nets_case.tcl \
	       > $(OWN_DRC_NETS)/$$name.log 2>&1; then \
	    echo "the hold round read the $$name report without failing"; cat $(OWN_DRC_NETS)/$$name.log; exit 1; \
	  fi; \
	  grep -q "$$expected" $(OWN_DRC_NETS)/$$name.log \
	    || { echo "the $$name report failed for another reason"; cat $(OWN_DRC_NETS)/$$name.log; exit 1; }; \
	  echo "the $$name report failed as expected: $$expected"; \
	done
