BANK_CONFIG := flow/jre_bank/config.mk
BANK_WORK := $(BUILD)/flow/jre_bank
BANK_VARIANT ?= base
BANK_RESULTS := $(BANK_WORK)/results/asap7/jre_bank/$(BANK_VARIANT)
BANK_ECO_RESULTS := $(BANK_WORK)/results/asap7/jre_bank/eco
BANK_LOGS := $(BANK_WORK)/logs/asap7/jre_bank/$(BANK_VARIANT)

# The project's synthesis settings go on the command line, where the
# platform cannot overwrite DONT_USE_CELLS. ORFS runs with -j1 because its
# stage rules are not safe under a parallel make (under make ci -j3 the
# floorplan stage found no rule for 2_1_floorplan.sdc).
# The bank's layout runs alone under make signoff (the top waits for its
# views), so its stages take twelve threads, pinned so that a run repeats
# exactly; the setting stands over the four of SYNTH_SETTINGS, since make
# takes the last of two settings on its command line.
BANK_NUM_CORES ?= 12
BANK_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
  FLOW_VARIANT=$(BANK_VARIANT) $(SYNTH_SETTINGS) NUM_CORES=$(BANK_NUM_CORES)
BANK_CHECK = openroad -exit -no_splash -threads 4

# STAGE RESTARTS
# ORFS tracks the RTL, the LEFs and some hook scripts, but not the settings
# or the other hooks. The bank's settings of the clock tree and later stages
# stand in a file of their own. A stage whose own inputs are newer than its database
# loses it here, and ORFS then rebuilds it and every later stage.
BANK_STAGE_INPUTS = \
  1_1_yosys_canonicalize.rtlil:mk/synth.mk,flow/common/synth.tcl,flow/common/jre_clock_gate_map.v \
  1_synth.odb:$(BANK_CONFIG),flow/common/checks.tcl,flow/common/netlist_checks.tcl,$(subst $(space),$(comma),$(wildcard constraints/jre_bank/*.sdc)) \
  2_1_floorplan.odb:flow/common/pins.tcl,flow/common/scan_swap.tcl \
  2_2_floorplan_macro.odb:flow/common/macros.tcl \
  2_4_floorplan_pdn.odb:flow/common/pdn.tcl,flow/common/pdn_checks.tcl \
  3_3_place_gp.odb:flow/common/scan_stitch.tcl \
  3_5_place_dp.odb:flow/common/place_checks.tcl \
  4_1_cts.odb:flow/jre_bank/cts_route.mk,flow/common/cts_pre.tcl,flow/common/cts_post.tcl
comma := ,
space := $(subst ,, )

# $(call stale-stages,RESULTS,ENTRIES) removes each stage database that is
# older than one of its inputs.
define stale-stages
	@for entry in $(2); do \
	  stage=$(1)/$${entry%%:*}; \
	  for input in $$(echo $${entry#*:} | tr , ' '); do \
	    if [ -e $$stage ] && [ $$input -nt $$stage ]; then \
	      echo "$$input changed: $$(basename $$stage) is rebuilt"; rm -f $$stage; \
	    fi; \
	  done; \
	done
endef

.PHONY: bank-stale
bank-stale:
	$(call stale-stages,$(BANK_RESULTS),$(BANK_STAGE_INPUTS))

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-gds check-floorplan-bank check-floorplan-bank-bad bank-clean

bank-synth: $(PLATFORM_STAMP) bank-stale ## synthesize jre_bank and count its cells
	$(BANK_ORFS) synth
	@grep -E 'Chip area|cells$$' $(BANK_WORK)/reports/asap7/jre_bank/$(BANK_VARIANT)/synth_stat.txt | tail -2

bank-floorplan: $(PLATFORM_STAMP) bank-stale ## jre_bank floorplan: outline, pins, scan swap, macros, taps, power grid
	$(BANK_ORFS) floorplan

bank-place: $(PLATFORM_STAMP) bank-stale ## jre_bank through global and detailed placement, with the scan chains stitched
	$(BANK_ORFS) place
	@grep -h 'jre ' $(BANK_LOGS)/2_*.log $(BANK_LOGS)/3_*.log

bank-cts: bank-place ## jre_bank clock tree, the SRAMs on the register tree, and repair with the built tree's budgets
	$(BANK_ORFS) cts
	@grep -h 'jre ' $(BANK_LOGS)/4_*.log

bank-route: bank-cts ## jre_bank global route with antenna repair, then detailed route
	$(BANK_ORFS) route

bank-gds: bank-route ## jre_bank fill, final report and GDS
	$(BANK_ORFS) finish

check-floorplan-bank: bank-place ## hold the placed jre_bank and its settings to the floorplan and scan targets
	set -o pipefail; $(BANK_ORFS) print-MAX_ROUTING_LAYER print-JRE_SCAN_CHAINS print-JRE_PIN_CHANNEL_UM \
	  print-MIN_ROUTING_LAYER | sed -n 's/^\([A-Z_]*\): /\1=/p' >$(BANK_WORK)/settings.txt
	FLOORPLAN_ODB=$(BANK_RESULTS)/3_place.odb FLOW_SETTINGS=$(BANK_WORK)/settings.txt \
	  $(BANK_CHECK) scripts/check_floorplan.tcl

# The bad case edits a copy of the placed bank (a west macro turned R0, a pin
# on the north edge, an open chain) and gives a top layer of M7. The check
# must fail on each of them.
check-floorplan-bank-bad: check-floorplan-bank ## the floorplan check, expected to fail on a spoiled copy of the bank
	@mkdir -p $(BANK_WORK)/bad
	SOURCE_ODB=$(BANK_RESULTS)/3_place.odb BAD_ODB=$(BANK_WORK)/bad/3_place.odb \
	  $(BANK_CHECK) tests/cases/floorplan_bad_bank.tcl
	sed 's/^MAX_ROUTING_LAYER=.*/MAX_ROUTING_LAYER=M7/' $(BANK_WORK)/settings.txt >$(BANK_WORK)/bad/settings.txt
	! FLOORPLAN_ODB=$(BANK_WORK)/bad/3_place.odb FLOW_SETTINGS=$(BANK_WORK)/bad/settings.txt \
	  $(BANK_CHECK) scripts/check_floorplan.tcl >$(BANK_WORK)/bad/check.log 2>&1
	@for miss in 'orientation' 'north edge' 'chain' 'routing layer'; do \
	  grep -q "FAIL.*$$miss" $(BANK_WORK)/bad/check.log || { echo "the check missed: $$miss"; exit 1; }; \
	done
	@echo "check_floorplan failed on the spoiled bank as expected"

bank-clean: ## remove the jre_bank flow results of BANK_VARIANT
	rm -rf $(BANK_WORK)/*/asap7/jre_bank/$(BANK_VARIANT)

# The routed bank, for the top's views when it is missing. make bank-gds
# brings an existing one up to date.
$(BANK_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory bank-gds

# PORT BUFFER ECO
# A scripted stage on the routed bank: a port that meets logic with no
# buffer between gets one, and only the changed nets are routed again. The
# result is the fill database of the results variant eco, from which ORFS
# writes the final report and the GDS. With nothing to mend it copies the
# database unchanged.

.PHONY: bank-eco

$(BANK_ECO_RESULTS)/6_final.odb: $(BANK_RESULTS)/6_final.odb flow/common/eco_port_buffers.tcl flow/common/eco_route.tcl
	mkdir -p $(BANK_ECO_RESULTS) $(BANK_WORK)/logs/asap7/jre_bank/eco
	cp $(BANK_RESULTS)/6_final.sdc $(BANK_ECO_RESULTS)/6_1_fill.sdc
	set -o pipefail; JRE_ECO_IN=$< JRE_ECO_OUT=$(BANK_ECO_RESULTS)/6_1_fill.odb JRE_ECO_BUFFER=BUFx2_ASAP7_75t_L \
	  JRE_ECO_MIN_LAYER=M2 JRE_ECO_MAX_LAYER=M6 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 \
	  FASTROUTE_TCL=$(PLATFORM_COPY)/fastroute.tcl \
	  JRE_ECO_FILL_CELLS="$$($(BANK_ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	  openroad -exit -no_splash -threads $(BANK_NUM_CORES) flow/common/eco_port_buffers.tcl 2>&1 | tee $(BANK_WORK)/logs/asap7/jre_bank/eco/6_0_eco.log | grep '^jre '
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
	  FLOW_VARIANT=eco $(SYNTH_SETTINGS) do-6_report do-gds
	test -f $@ && test -f $(BANK_ECO_RESULTS)/6_final.gds

bank-eco: $(BANK_ECO_RESULTS)/6_final.odb ## jre_bank port buffer ECO on the routed database, with its final report and GDS
