TOP_CONFIG := flow/jre_top/config.mk
TOP_WORK := $(BUILD)/flow/jre_top
TOP_NETLIST = $(SYNTH_DIR)/jre_top/netlist.v
TOP_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
TOP_BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/jre_bank.json"))["files"]))')

# STAGE RESTARTS
# As for the bank: a stage database older than one of its inputs is removed,
# and ORFS rebuilds it and every later stage.
TOP_STAGE_INPUTS = \
  2_1_floorplan.odb:$(TOP_CONFIG),flow/jre_top/die.tcl,flow/jre_top/geometry.tcl,flow/jre_top/pins.tcl,flow/common/scan_swap.tcl,$(subst $(space),$(comma),$(wildcard constraints/jre_top/*.sdc)) \
  2_2_floorplan_macro.odb:flow/jre_top/banks.tcl \
  2_3_floorplan_tapcell.odb:flow/jre_top/fence.tcl \
  2_4_floorplan_pdn.odb:flow/jre_top/pdn.tcl,flow/common/pdn_checks.tcl \
  3_3_place_gp.odb:flow/jre_top/post_global_place.tcl,flow/jre_top/scan_stitch.tcl \
  3_4_place_resized.odb:flow/jre_top/pre_resize.tcl \
  3_5_place_dp.odb:flow/common/place_checks.tcl \
  4_1_cts.odb:flow/jre_top/cts_route.mk,flow/jre_top/clock_trunk.tcl,flow/jre_top/cts_post_top.tcl,flow/common/cts_pre.tcl,flow/common/cts_post.tcl \
  5_1_grt.odb:flow/jre_top/route.mk,flow/jre_top/grt_layers.tcl \
  5_2_route.odb:flow/jre_top/drt_prepare.tcl,flow/jre_top/scan_guides.tcl

.PHONY: top-stale
top-stale:
	$(call stale-stages,$(TOP_RESULTS),$(TOP_STAGE_INPUTS))

# BANK VIEWS
# TOP_BANK=placed takes the bank's placed database; TOP_BANK=shell takes a
# stand-in with the bank's outline, pins, supply pins and a flop behind every
# port, built from the RTL ports. Each source has its own results variant.
# TOP_BANK=routed takes the bank's final database after its port buffer ECO
# and its extracted parasitics, for the top's own sign-off (results variant
# final).
TOP_BANK ?= placed
TOP_BANK_DB_placed = $(BANK_RESULTS)/3_place.odb
TOP_BANK_DB_routed = $(BANK_ECO_RESULTS)/6_final.odb
TOP_BANK_DB_shell = $(TOP_WORK)/bank_shell/jre_bank.odb
TOP_BANK_SPEF_routed = $(abspath $(BANK_ECO_RESULTS)/6_final.spef)
TOP_VIEWS_placed = $(BUILD)/flow/jre_bank_abstract
TOP_VIEWS_routed = $(BUILD)/flow/jre_bank_views
TOP_VIEWS_shell = $(TOP_WORK)/bank_shell
TOP_VIEWS = $(abspath $(TOP_VIEWS_$(TOP_BANK)))
TOP_VARIANT_placed = base
TOP_VARIANT_routed = final
TOP_VARIANT_shell = shell
TOP_VARIANT = $(TOP_VARIANT_$(TOP_BANK))
TOP_RESULTS = $(TOP_WORK)/results/asap7/jre_top/$(TOP_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/jre_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/jre_top/$(TOP_VARIANT)

# The project's synthesis settings go on the command line, where the
# platform cannot overwrite DONT_USE_CELLS, and ORFS runs with -j1, as for
# the bank.
# With the bank's GDS merged, the cells left without layout are the banks'
# fakeram_256x64, which the kit has as LEF only; without it, the banks
# themselves. This setting on the command line stands over the one in
# flow/jre_top/cts_route.mk, which allowed nothing empty with the bank's GDS
# (the first merge stopped on fakeram_256x64), and which is left as it is
# so that its content does not restart the clock tree stage.
TOP_BANK_GDS_routed = $(abspath $(BANK_ECO_RESULTS)/6_final.gds)
TOP_GDS_ALLOW_EMPTY = $(if $(TOP_BANK_GDS_$(TOP_BANK)),fakeram_256x64,jre_bank)
# The top's stages run on a pinned number of threads, so that a run repeats
# exactly; it stands over the four of SYNTH_SETTINGS, since make takes the
# last of two settings on its command line. Ten threads: on twelve the
# detailed router peaked at 43.8 GB of the machine's 47 GB (fifth pass); on
# ten it reported 12.1 to 12.9 GB in its first three passes on the new
# trunk (runs record of the top's clock trunk).
TOP_NUM_CORES ?= 10
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  FLOW_VARIANT=$(TOP_VARIANT) JRE_BANK_VIEWS=$(TOP_VIEWS) JRE_BANK_CLOCK_FILE=$(TOP_VIEWS)/clock_slow.txt \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  JRE_BANK_GDS=$(TOP_BANK_GDS_$(TOP_BANK)) GDS_ALLOW_EMPTY=$(TOP_GDS_ALLOW_EMPTY) \
  $(SYNTH_SETTINGS) NUM_CORES=$(TOP_NUM_CORES)

# Started from a netlist, ORFS writes no 1_1_yosys_canonicalize.rtlil, and
# copies the netlist with its own date. The stand-in and the copy are dated
# just before 1_synth.odb whenever that is newer than the netlist, the bank's
# views and the clock period, so that synthesis counts as done. Otherwise
# every ORFS call synthesized again and rebuilt every stage once the views
# were newer than the netlist. A missing stand-in is made just older than
# the copy.
TOP_SYNTH_KEEP = r=$(TOP_RESULTS); \
  if [ -e $$r/1_synth.odb ] && [ -e $$r/1_2_yosys.v ] && [ -e $$r/clock_period.txt ] \
     && [ -z "$$(find $(abspath $(TOP_NETLIST)) $(TOP_VIEWS) $$r/clock_period.txt -newer $$r/1_synth.odb)" ]; then \
    t=$$(( $$(stat -c %Y $$r/1_synth.odb) - 2 )); touch -d @$$t $$r/1_1_yosys_canonicalize.rtlil; \
    touch -d @$$(( t + 1 )) $$r/1_2_yosys.v $$r/1_2_yosys.sdc; \
  elif [ -e $$r/1_2_yosys.v ] && [ ! -e $$r/1_1_yosys_canonicalize.rtlil ]; then \
    touch -d @$$(( $$(stat -c %Y $$r/1_2_yosys.v) - 1 )) $$r/1_1_yosys_canonicalize.rtlil; fi

.PHONY: check-abstract-bad top-bank-views top-floorplan top-place top-cts top-route top-gds top-grt top-timing check-floorplan-top \
  check-floorplan-top-bad top-clean

# The bank's own flow settings give the kit files and corners of both
# views, so the views always match the bank as it was built. Files of other
# areas are made by recursive make, because their rules are read after this
# file.
$(TOP_WORK)/bank_settings.sh: $(BANK_CONFIG)
	mkdir -p $(dir $@)
	$(MAKE) --no-print-directory platform
	$(BANK_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-SLOW_LIB_FILES \
	  print-FAST_LIB_FILES print-SET_RC_TCL print-PLACE_SITE print-MAKE_TRACKS print-DIE_AREA \
	  print-CORE_AREA print-HOLD_BUF_CELL print-TC_NLDM_LIB_FILES print-MAX_ROUTING_LAYER \
	  print-RCX_RULES | sed -n "s/^\([A-Z_]*\): \(.*\)$$/\1='\2'/p" > $@.new
	test $$(wc -l < $@.new) -eq 14
	mv $@.new $@

# SHELL
$(TOP_WORK)/bank_shell/ports.v: designs/jre_bank.json $(TOP_BANK_RTL) $(TOP_WORK)/bank_settings.sh
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)/ports.log -p "read_liberty -lib $(PLATFORM_COPY)/lib/NLDM/fakeram_256x64.lib; \
	  read_slang $(TOP_BANK_RTL) --top jre_bank; blackbox jre_bank; \
	  write_verilog -blackboxes $@"

$(TOP_BANK_DB_shell): $(TOP_WORK)/bank_shell/ports.v $(TOP_WORK)/bank_settings.sh flow/jre_top/bank_shell.tcl \
                      flow/common/pins.tcl flow/common/pdn.tcl
	set -a; . $(TOP_WORK)/bank_settings.sh; set +a; \
	JRE_CELL_LEFS="$$SC_LEF $$ADDITIONAL_LEFS" JRE_BANK_PORTS=$< JRE_BANK_DIE_AREA="$$DIE_AREA" \
	JRE_BANK_CORE_AREA="$$CORE_AREA" JRE_BANK_HOOKS=$(CURDIR)/flow/common JRE_BANK_DB=$@ \
	  $(TOP_OPENROAD) flow/jre_top/bank_shell.tcl > $(dir $@)/shell.log 2>&1 \
	  || { grep -v 'ODB-0227\|PPL-0070' $(dir $@)/shell.log | tail -20; exit 1; }

# ABSTRACT
# One session per corner, the LEF from the slow one. The bank's functional
# constraints are read without their driving cell. The typical view serves
# sign-off's power, and is written for the routed bank only. The bank's
# clock arrivals at the slow corner, counted from its clock pin, are
# measured by the clock tree check's script into clock_slow.txt, whose
# flop mean the top's tree stage balances its registers to
# (flow/jre_top/cts_post_top.tcl); the check's verdict is the own check's,
# not the views'.
TOP_VIEW_CORNERS = slow fast $(if $(filter routed,$(TOP_BANK)),typical)
$(TOP_VIEWS)/jre_bank.lef: $(TOP_BANK_DB_$(TOP_BANK)) $(TOP_WORK)/bank_settings.sh flow/jre_top/bank_abstract.tcl \
                           constraints/jre_bank/func.sdc constraints/jre_bank/scan_ports.sdc scripts/check_clock_tree.tcl
	mkdir -p $(TOP_VIEWS)
	set -a; . $(TOP_WORK)/bank_settings.sh; set +a; \
	TYPICAL_LIB_FILES="$$TC_NLDM_LIB_FILES $(abspath $(PLATFORM_COPY))/lib/NLDM/fakeram_256x64.lib"; \
	for corner in $(TOP_VIEW_CORNERS); do \
	  libs=SLOW_LIB_FILES; [ $$corner = fast ] && libs=FAST_LIB_FILES; [ $$corner = typical ] && libs=TYPICAL_LIB_FILES; \
	  JRE_BANK_SPEF=$(TOP_BANK_SPEF_$(TOP_BANK)) \
	  JRE_CELL_LEFS="$$SC_LEF $$ADDITIONAL_LEFS" JRE_LIB_FILES="$${!libs}" JRE_CORNER=$$corner \
	  JRE_WRITE_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) JRE_ABSTRACT_DIR=$(TOP_VIEWS) \
	  JRE_BANK_SDC="constraints/jre_bank/func.sdc constraints/jre_bank/scan_ports.sdc" \
	  JRE_BANK_HOOKS=$(CURDIR)/flow/common JRE_BANK_DB=$< \
	    $(TOP_OPENROAD) flow/jre_top/bank_abstract.tcl > $(TOP_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { grep -v 'ODB-0227' $(TOP_VIEWS)/abstract_$$corner.log | tail -20; exit 1; }; \
	  grep '^jre ' $(TOP_VIEWS)/abstract_$$corner.log; \
	done; \
	$(if $(filter shell,$(TOP_BANK)),: no clock tree in the shell,set -a; . $(TOP_WORK)/bank_settings.sh; set +a; \
	CHECK_ODB=$< CHECK_LIBS="$$SLOW_LIB_FILES" CHECK_CORNER=slow CHECK_SET_RC=$$SET_RC_TCL CHECK_RCX_RULES=$$RCX_RULES \
	  CHECK_SDC="constraints/jre_bank/func.sdc constraints/jre_bank/scan_ports.sdc" CHECK_RESULT=$(TOP_VIEWS)/clock_slow.txt \
	  $(TOP_OPENROAD) scripts/check_clock_tree.tcl > $(TOP_VIEWS)/clock_slow.log 2>&1; \
	grep '^flops clk_core ' $(TOP_VIEWS)/clock_slow.txt \
	  || { tail -20 $(TOP_VIEWS)/clock_slow.log; echo "no clock arrivals of the bank's flops"; exit 1; })
	set -a; . $(TOP_WORK)/bank_settings.sh; set +a; test -n "$$MAX_ROUTING_LAYER" && \
	python3 scripts/check_abstract.py $(TOP_VIEWS)/jre_bank.lef jre_bank --layers $$(seq -f 'M%g' 1 $${MAX_ROUTING_LAYER#M}) \
	  || { mv $(TOP_VIEWS)/jre_bank.lef $(TOP_VIEWS)/jre_bank.lef.failed; exit 1; }

# The spoiled copy leaves 1.08 um of M6 open at the east edge, as the
# first abstracts did. The check must fail on M6 and on no other layer.
check-abstract-bad: $(TOP_VIEWS)/jre_bank.lef ## the abstract check, expected to fail on a copy of the LEF with M6 open at the east edge
	mkdir -p $(TOP_WORK)/bad
	python3 tests/cases/abstract_spoil.py $< $(TOP_WORK)/bad/jre_bank.lef
	! python3 scripts/check_abstract.py $(TOP_WORK)/bad/jre_bank.lef jre_bank --layers M1 M2 M3 M4 M5 M6 \
	  > $(TOP_WORK)/bad/abstract.log
	@cat $(TOP_WORK)/bad/abstract.log
	@test "$$(grep -c '^FAIL' $(TOP_WORK)/bad/abstract.log)" = 1 && grep -q '^FAIL abstract/M6: .*(187.974, 0.000)' \
	  $(TOP_WORK)/bad/abstract.log || { echo "the check missed the open M6 strip"; exit 1; }
	@echo "check_abstract failed on the spoiled abstract as expected"

top-bank-views: $(TOP_VIEWS)/jre_bank.lef ## jre_bank LEF and slow and fast Liberty for the top (TOP_BANK=placed or shell)

# TOP FLOW
top-floorplan: $(TOP_VIEWS)/jre_bank.lef top-stale ## jre_top floorplan: die from the banks, pins, banks, fence, taps, power grid
	$(MAKE) --no-print-directory $(TOP_NETLIST)
	$(TOP_SYNTH_KEEP); $(TOP_ORFS) floorplan
	@grep -h '^jre ' $(TOP_LOGS)/1_*.log $(TOP_LOGS)/2_*.log

top-place: top-floorplan ## jre_top through global and detailed placement
	$(TOP_SYNTH_KEEP); $(TOP_ORFS) place
	@grep -h '^jre ' $(TOP_LOGS)/3_*.log

top-cts: top-place ## jre_top clock trees, and repair with the built tree's port budgets
	$(TOP_SYNTH_KEEP); $(TOP_ORFS) cts
	@grep -h 'jre ' $(TOP_LOGS)/4_*.log

top-route: top-cts ## jre_top global route with antenna repair, then detailed route
	$(TOP_SYNTH_KEEP); $(TOP_ORFS) route

top-gds: top-route ## jre_top fill, final report and GDS with the banks merged (TOP_BANK=routed)
	$(TOP_SYNTH_KEEP); $(TOP_ORFS) finish

# TIMING ECO
# Scripted stages on the routed top (TOP_BANK=routed), in the results
# variant eco:
#   1. a hold round: the detailed routes are extracted in a session of their
#      own (flow/common/eco_extract.tcl), and flow/common/eco_hold.tcl reads
#      the flow's SDC with those parasitics (flow/common/eco_load.tcl: the
#      port budgets' reference registers are chosen anew, as the signoff
#      command chooses them) and repairs hold at every corner with buffers,
#      legalizes only the new cells and routes again only the nets whose
#      pins changed and the signal nets in the violations that the route
#      stage's report (5_route_drc.rpt) lists (incremental global route and
#      detailed router), and fails if the router leaves a violation;
#   2. the resizer mends the setup misses of that database by
#      threshold-voltage swaps alone, which keep every cell's outline and
#      pins, so nothing is placed or routed again (flow/common/eco_timing.tcl,
#      which finds the swaps, and eco_apply.tcl, which puts them on the
#      database as read).
# The result is the fill database of the results variant eco, from which
# ORFS writes the final report and the GDS with the banks merged.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/jre_top/eco
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/jre_top/eco
# Hold margin of the round, in ps. At 5 ps (the round's extraction read the
# third pass's worst fast-corner hold 2.2 ps better than sign-off did) the
# fourth pass got 3 hold buffers, and the router, which starts over on every
# net, stopped at 163 M1 and M2 spacing violations between clock root nets
# and the rails after 64 passes (runs record of the top's fourth pass).
# Those were false: the router read the tapered pin vias of the tree's
# non-default-rule nets at double spacing. The round now routes only the
# nets it changed and holds the rest (flow/common/eco_route.tcl), and on the
# fourth pass's database it ended with 0 violations (runs record of the
# routed ECO), so it is on again, at 5 ps.
TOP_ECO_HOLD_MARGIN ?= 5
# Hold margin of the swaps after the hold round, in ps, and the setup slack
# that a swapped cell keeps (flow/common/eco_timing.tcl): the fourth pass
# signed off with 1.0 ps of hold at the fast corner, and swaps need no
# routing.
TOP_ECO_SWAP_HOLD_MARGIN ?= 10
TOP_ECO_SWAP_HOLD_SETUP_KEEP ?= 20
# The driver of a pin over the Liberty's slew limit gets a faster threshold
# voltage. The flow repairs slew last after global routing, and a driver of a
# bank pin 137 um away came out of the detailed route 18.6 ps over the limit.
TOP_ECO_SLEW_SWAPS ?= 1
TOP_ECO_SCRIPTS = $(addprefix flow/common/,eco_extract.tcl eco_load.tcl eco_hold.tcl eco_drc_nets.tcl eco_route.tcl eco_timing.tcl eco_apply.tcl)

.PHONY: top-eco

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_WORK)/results/asap7/jre_top/final/6_final.odb $(TOP_ECO_SCRIPTS)
	@test "$(TOP_BANK)" = routed || { echo "top-eco needs TOP_BANK=routed"; exit 1; }
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	rm -f $(TOP_ECO_RESULTS)/6_*
	JRE_ECO_IN=$(abspath $(TOP_RESULTS))/6_final.odb JRE_ECO_SDC=$(abspath $(TOP_RESULTS))/6_final.sdc \
	JRE_ECO_SPEF=$(abspath $(TOP_ECO_RESULTS))/6_0_hold.spef \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_extract > /dev/null
	@grep -q '^jre eco: written' $(TOP_ECO_LOGS)/6_0_extract.log \
	  || { echo "the top's ECO extraction stopped"; tail -5 $(TOP_ECO_LOGS)/6_0_extract.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_hold.sdc
ifeq ($(TOP_ECO_HOLD_MARGIN),off)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_hold.odb
	@echo "jre eco: hold round off (TOP_ECO_HOLD_MARGIN=off), the routed database goes on as it is"
else
	JRE_ECO_IN=$(abspath $(TOP_RESULTS))/6_final.odb \
	JRE_ECO_SPEF=$(abspath $(TOP_ECO_RESULTS))/6_0_hold.spef JRE_ECO_OUT=$(abspath $(TOP_ECO_RESULTS))/6_0_hold.odb \
	JRE_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) JRE_ECO_SETUP_MARGIN=5 JRE_ECO_LOG=$(abspath $(TOP_ECO_LOGS))/6_0_hold.log \
	JRE_ECO_DRC_IN=$(abspath $(TOP_REPORTS))/5_route_drc.rpt \
	JRE_ECO_FILL_CELLS="$$($(TOP_ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_hold > /dev/null \
	  || { grep '^jre eco' $(TOP_ECO_LOGS)/6_0_hold.log; tail -5 $(TOP_ECO_LOGS)/6_0_hold.log; exit 1; }
	@grep '^jre eco' $(TOP_ECO_LOGS)/6_0_hold.log
	@test -f $(TOP_ECO_RESULTS)/6_0_hold.odb && grep -q '^jre eco: written' $(TOP_ECO_LOGS)/6_0_hold.log \
	  || { echo "the top's hold round stopped before writing its database"; tail -5 $(TOP_ECO_LOGS)/6_0_hold.log; exit 1; }
endif
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	JRE_ECO_IN=$(abspath $(TOP_ECO_RESULTS))/6_0_hold.odb \
	JRE_ECO_OUT=$(abspath $(TOP_ECO_RESULTS))/6_1_fill.odb JRE_ECO_SETUP_MARGIN=5 \
	JRE_ECO_HOLD_MARGIN=$(TOP_ECO_SWAP_HOLD_MARGIN) JRE_ECO_HOLD_SETUP_KEEP=$(TOP_ECO_SWAP_HOLD_SETUP_KEEP) \
	JRE_ECO_SLEW_SWAPS=$(TOP_ECO_SLEW_SWAPS) \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	@grep '^jre eco' $(TOP_ECO_LOGS)/6_0_eco.log
	@test -f $(TOP_ECO_RESULTS)/6_1_fill.odb.swaps && grep -q '^jre eco: written' $(TOP_ECO_LOGS)/6_0_eco.log \
	  || { echo "the top's ECO stopped before writing its swaps"; tail -5 $(TOP_ECO_LOGS)/6_0_eco.log; exit 1; }
	JRE_ECO_IN=$(abspath $(TOP_ECO_RESULTS))/6_0_hold.odb JRE_ECO_OUT=$(abspath $(TOP_ECO_RESULTS))/6_1_fill.odb \
	  $(TOP_OPENROAD) flow/common/eco_apply.tcl > $(TOP_ECO_LOGS)/6_0_eco_apply.log 2>&1 \
	  || { tail -5 $(TOP_ECO_LOGS)/6_0_eco_apply.log; exit 1; }
	@grep '^jre eco' $(TOP_ECO_LOGS)/6_0_eco_apply.log
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	test -f $@ && test -f $(TOP_ECO_RESULTS)/6_final.gds

top-eco: ## jre_top timing ECO on the routed database, with its final report and GDS (TOP_BANK=routed)
	$(MAKE) --no-print-directory TOP_BANK=routed top-gds
	$(MAKE) --no-print-directory TOP_BANK=routed $(TOP_ECO_RESULTS)/6_final.odb

# TIMING AND CONGESTION OF THE PLACED TOP
# Both read 3_place.odb in a session of their own: timing with the slow
# corner alone and the functional SDCs, global routing before any clock
# tree, so the channels can be judged at placement.
$(TOP_WORK)/lib_settings_$(TOP_VARIANT).sh: $(TOP_CONFIG)
	mkdir -p $(dir $@)
	$(TOP_ORFS) print-SLOW_LIB_FILES print-SET_RC_TCL print-FASTROUTE_TCL print-MIN_ROUTING_LAYER \
	  print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER \
	  | sed -n "s/^\([A-Z_]*\): \(.*\)$$/\1='\2'/p" > $@

top-timing: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/lib_settings_$(TOP_VARIANT).sh ## slow-corner setup and hold of the placed jre_top, func mode
	set -a; . $(TOP_WORK)/lib_settings_$(TOP_VARIANT).sh; set +a; \
	JRE_LIB_FILES="$$SLOW_LIB_FILES" JRE_ODB=$< JRE_REPORT=$(TOP_REPORTS)/3_place_slow_func.rpt \
	JRE_SDC="constraints/jre_top/func.sdc constraints/jre_top/scan_ports.sdc" \
	  $(TOP_OPENROAD) flow/jre_top/timing.tcl > $(TOP_LOGS)/3_place_timing.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/3_place_timing.log; exit 1; }
	@grep '^jre ' $(TOP_LOGS)/3_place_timing.log

top-grt: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/lib_settings_$(TOP_VARIANT).sh ## global route of the placed jre_top and the overflow in the west and east channels
	set -a; . $(TOP_WORK)/lib_settings_$(TOP_VARIANT).sh; set +a; \
	JRE_ODB=$< JRE_CONGESTION_REPORT=$(TOP_REPORTS)/3_place_congestion.rpt JRE_GUIDES=$(TOP_RESULTS)/3_place.guide \
	  $(TOP_OPENROAD) flow/jre_top/congestion.tcl > $(TOP_LOGS)/3_place_grt.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/3_place_grt.log; exit 1; }
	@grep '^jre ' $(TOP_LOGS)/3_place_grt.log

top-clean: ## remove the jre_top flow results of the current TOP_BANK
	rm -rf $(TOP_WORK)/*/asap7/jre_top/$(TOP_VARIANT)

# FLOORPLAN CHECK
TOP_CHECK_ODB = $(TOP_RESULTS)/3_place.odb

$(TOP_WORK)/settings_$(TOP_VARIANT).txt: $(TOP_CONFIG)
	mkdir -p $(dir $@)
	$(TOP_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-JRE_GCELL_UM | sed -n 's/^\([A-Z_]*\): /\1=/p' > $@

check-floorplan-top: $(TOP_CHECK_ODB) $(TOP_WORK)/settings_$(TOP_VARIANT).txt ## hold the placed jre_top to the floorplan: die, channels, banks, pin sides, fence, layers
	FLOORPLAN_ODB=$< FLOW_SETTINGS=$(TOP_WORK)/settings_$(TOP_VARIANT).txt \
	  $(TOP_OPENROAD) flow/jre_top/check_floorplan.tcl 2>&1 | grep -v 'ODB-0227' | tee $(TOP_WORK)/check_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The spoiled copy has a south bank turned R0, a bank moved 3 um into its
# channel, a master pin on the west edge, a bank scan port in its
# neighbour's column, a pass-through flop outside the fence and a top
# routing layer of M8. Each must fail.
check-floorplan-top-bad: $(TOP_CHECK_ODB) $(TOP_WORK)/settings_$(TOP_VARIANT).txt ## the jre_top floorplan check, expected to fail on a spoiled copy
	mkdir -p $(TOP_WORK)/bad
	SOURCE_ODB=$< BAD_ODB=$(TOP_WORK)/bad/placed.odb $(TOP_OPENROAD) tests/cases/floorplan_bad_top.tcl \
	  > $(TOP_WORK)/bad/spoil.log 2>&1 || { tail -20 $(TOP_WORK)/bad/spoil.log; exit 1; }
	sed 's/^MAX_ROUTING_LAYER=.*/MAX_ROUTING_LAYER=M8/' $(TOP_WORK)/settings_$(TOP_VARIANT).txt > $(TOP_WORK)/bad/settings.txt
	! FLOORPLAN_ODB=$(TOP_WORK)/bad/placed.odb FLOW_SETTINGS=$(TOP_WORK)/bad/settings.txt \
	  $(TOP_OPENROAD) flow/jre_top/check_floorplan.tcl > $(TOP_WORK)/bad/check.log 2>&1
	@for miss in 'orientation u_bank5' 'channel between columns 2 and 3' 'pin sides' \
	             'bank scan columns' 'pass-through stages' 'routing layer MAX'; do \
	  grep -q "^FAIL $$miss" $(TOP_WORK)/bad/check.log || { echo "the check missed: $$miss"; exit 1; }; \
	done
	@echo "check_floorplan jre_top failed on the spoiled copy as expected"

# POWER SOURCES
# The bump feed points of the top's sign-off configuration, from the power
# grid of the floorplan (the grid does not change after it).
.PHONY: top-power-sources
top-power-sources: $(TOP_RESULTS)/2_floorplan.odb ## write the [power] feed points of signoff/jre_top.toml
	JRE_ODB=$< JRE_SOURCES=signoff/jre_top.toml $(TOP_OPENROAD) scripts/power_sources.tcl > $(TOP_WORK)/power_sources.log 2>&1 \
	  || { tail -5 $(TOP_WORK)/power_sources.log; exit 1; }
	grep '^power_sources' $(TOP_WORK)/power_sources.log
