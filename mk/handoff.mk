# HAND-OFF VIEWS
# The bank's LEF and Liberty come from the top flow's own views rule, and
# the top's are written here from its final database, one session per
# corner (scripts/handoff/top_views.tcl). The top's layout is taken as it
# stands, so a missing database stops the target rather than starting the
# top's flow.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_STAGE := $(HANDOFF_WORK)/staging
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
HANDOFF_STA = sta -no_init -no_splash -threads 4 -exit

# SOURCES
# Point these at other databases to hand off another pair. The SPEF is the
# flow's own extraction of each final database (ORFS's final report, the
# kit's one set of extraction rules).
HANDOFF_BANK_RESULTS ?= $(BANK_ECO_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_WORK)/results/asap7/jre_top/eco
HANDOFF_BANK_ODB ?= $(HANDOFF_BANK_RESULTS)/6_final.odb
HANDOFF_BANK_GDS ?= $(HANDOFF_BANK_RESULTS)/6_final.gds
HANDOFF_BANK_NETLIST ?= $(HANDOFF_BANK_RESULTS)/6_final.v
HANDOFF_BANK_SPEF ?= $(HANDOFF_BANK_RESULTS)/6_final.spef
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_RESULTS)/6_final.v
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_RESULTS)/6_final.spef
HANDOFF_BANK_VIEWS ?= $(TOP_VIEWS_routed)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

# The kit has fakeram_256x64 as LEF only, and the flow's GDS merge leaves it
# placed but undefined (GDS_ALLOW_EMPTY).
HANDOFF_ALLOW_EMPTY ?= fakeram_256x64

HANDOFF_FILES = MANIFEST.txt \
  jre_bank/jre_bank.lef jre_bank/jre_bank.gds jre_bank/jre_bank.v \
  $(foreach corner,$(HANDOFF_CORNERS),jre_bank/jre_bank_$(corner).lib jre_bank/jre_bank_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),jre_bank/jre_bank_$(mode).sdc) \
  jre_top/jre_top.lef jre_top/jre_top.gds jre_top/jre_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),jre_top/jre_top_$(corner).lib jre_top/jre_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),jre_top/jre_top_$(mode).sdc)

handoff_need = test -s $(1) || { echo "missing $(1)"; exit 1; }

# The top routes signals up to M7 and has its supply mesh on M8 and M9, so
# its abstract blocks every one of those layers over the whole outline.
HANDOFF_TOP_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9

.PHONY: handoff handoff-views handoff-check handoff-bad

# KIT SETTINGS
# The bank's own flow settings give the kit's LEF and Liberty of every
# corner. The top uses the same cells.
$(HANDOFF_WORK)/settings.sh: $(BANK_CONFIG) $(ROOT_STAMP) | $(PLATFORM_STAMP)
	mkdir -p $(dir $@)
	$(BANK_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-SLOW_LIB_FILES print-FAST_LIB_FILES \
	  print-TC_NLDM_LIB_FILES | sed -n "s/^\([A-Z_]*\): \(.*\)$$/\1='\2'/p" > $@.new
	test $$(wc -l < $@.new) -eq 6
	echo "TYPICAL_LIB_FILES='$$(sed -n "s/^TC_NLDM_LIB_FILES='\(.*\)'$$/\1/p" $@.new) $(PLATFORM_COPY)/lib/NLDM/fakeram_256x64.lib'" >> $@.new
	mv $@.new $@

# Sessions that read the shift SDC need the clock gates' arcs with SE held at
# 1, which OpenSTA drops on the kit's own Liberty (scripts/handoff/kit_liberty.py).
# Every hand-off session reads this copy, as sign-off does.
$(HANDOFF_WORK)/kit.sh: $(HANDOFF_WORK)/settings.sh scripts/handoff/kit_liberty.py
	python3 scripts/handoff/kit_liberty.py $< $(HANDOFF_WORK)/kit $@.new
	mv $@.new $@

# $(call handoff_libs,CORNER) names the kit's Liberty of one corner in a
# recipe that has read the settings.
handoff_libs = $$$(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TYPICAL))_LIB_FILES

# WRITE
# The views are gathered in a staging folder, which replaces build/handoff
# only once every view and the manifest are written.
handoff-views: $(HANDOFF_WORK)/kit.sh ## write the hand-off views and their manifest to build/handoff
	$(MAKE) --no-print-directory TOP_BANK=routed TOP_BANK_DB_routed=$(HANDOFF_BANK_ODB) \
	  TOP_BANK_SPEF_routed=$(abspath $(HANDOFF_BANK_SPEF)) TOP_VIEWS_routed=$(HANDOFF_BANK_VIEWS) \
	  $(abspath $(HANDOFF_BANK_VIEWS))/jre_bank.lef
	@for source in $(HANDOFF_BANK_ODB) $(HANDOFF_BANK_GDS) $(HANDOFF_BANK_NETLIST) $(HANDOFF_BANK_SPEF) \
	               $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_SPEF); do \
	  $(call handoff_need,$$source); \
	done
	rm -rf $(HANDOFF_STAGE)
	mkdir -p $(HANDOFF_STAGE)/jre_bank $(HANDOFF_STAGE)/jre_top $(HANDOFF_WORK)/logs
	cp $(HANDOFF_BANK_VIEWS)/jre_bank.lef $(HANDOFF_STAGE)/jre_bank/
	cp $(HANDOFF_BANK_GDS) $(HANDOFF_STAGE)/jre_bank/jre_bank.gds
	cp $(HANDOFF_BANK_NETLIST) $(HANDOFF_STAGE)/jre_bank/jre_bank.v
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_STAGE)/jre_top/jre_top.gds
	cp $(HANDOFF_TOP_NETLIST) $(HANDOFF_STAGE)/jre_top/jre_top.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_BANK_VIEWS)/jre_bank_$$corner.lib $(HANDOFF_STAGE)/jre_bank/ && \
	  cp $(HANDOFF_BANK_SPEF) $(HANDOFF_STAGE)/jre_bank/jre_bank_$$corner.spef && \
	  cp $(HANDOFF_TOP_SPEF) $(HANDOFF_STAGE)/jre_top/jre_top_$$corner.spef || exit 1; \
	done
	@set -a; . $(HANDOFF_WORK)/kit.sh; set +a; \
	for level in jre_bank jre_top; do \
	  if [ $$level = jre_bank ]; then odb=$(HANDOFF_BANK_ODB); spef=$(HANDOFF_BANK_SPEF); views=; \
	  else odb=$(HANDOFF_TOP_ODB); spef=$(HANDOFF_TOP_SPEF); views=$(HANDOFF_STAGE)/jre_bank/jre_bank; fi; \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_WORK)/logs/sdc_$${level}_$$mode.log; \
	    HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_ODB=$$odb HANDOFF_SPEF=$$spef \
	    HANDOFF_SDC="constraints/$$level/$$mode.sdc constraints/$$level/scan_ports.sdc" \
	    HANDOFF_OUT=$(HANDOFF_STAGE)/$$level/$${level}_$$mode.sdc \
	    HANDOFF_LIBS_slow="$(call handoff_libs,slow) $${views:+$${views}_slow.lib}" \
	    HANDOFF_LIBS_typical="$(call handoff_libs,typical) $${views:+$${views}_typical.lib}" \
	    HANDOFF_LIBS_fast="$(call handoff_libs,fast) $${views:+$${views}_fast.lib}" \
	      $(HANDOFF_OPENROAD) scripts/handoff/write_sdc.tcl > $$log 2>&1; \
	    status=$$?; grep '^handoff sdc' $$log; \
	    [ $$status -eq 0 ] && grep -q '^handoff sdc: .* written to' $$log || { echo "handoff sdc $$level $$mode stopped"; tail -5 $$log; exit 1; }; \
	  done; \
	done
# The top holds no SRAM of its own, so its sessions read the kit without the
# SRAM's Liberty, and the bank's view of the same corner for the banks.
	@set -a; . $(HANDOFF_WORK)/kit.sh; set +a; \
	for corner in $(HANDOFF_CORNERS); do \
	  libs=$${corner^^}_LIB_FILES; log=$(HANDOFF_WORK)/logs/top_views_$$corner.log; \
	  kit=$$(tr ' ' '\n' <<< "$${!libs}" | grep -v '/fakeram_'); \
	  HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) \
	  HANDOFF_SDC="constraints/jre_top/func.sdc constraints/jre_top/scan_ports.sdc" \
	  HANDOFF_SDC_COPY=$(HANDOFF_WORK)/logs/jre_top_$$corner.sdc \
	  HANDOFF_LIBS="$$kit $(HANDOFF_STAGE)/jre_bank/jre_bank_$$corner.lib" HANDOFF_OUT=$(HANDOFF_STAGE)/jre_top \
	  HANDOFF_WRITE_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	    $(HANDOFF_OPENROAD) scripts/handoff/top_views.tcl > $$log 2>&1; \
	  status=$$?; grep '^handoff top views' $$log; \
	  [ $$status -eq 0 ] && grep -q "^handoff top views: jre_top_$$corner.lib written" $$log \
	    || { echo "handoff top views $$corner stopped"; tail -5 $$log; exit 1; }; \
	done
	python3 scripts/check_abstract.py $(HANDOFF_STAGE)/jre_top/jre_top.lef jre_top --layers $(HANDOFF_TOP_LAYERS) \
	  --pin-edge south north west east
	python3 scripts/handoff/manifest.py $(HANDOFF_STAGE) \
	  --source jre_bank:database:$(HANDOFF_BANK_ODB) --source jre_bank:abstract:$(HANDOFF_BANK_VIEWS)/jre_bank.lef \
	  --source jre_bank:gds:$(HANDOFF_BANK_GDS) \
	  --source jre_bank:netlist:$(HANDOFF_BANK_NETLIST) --source jre_bank:spef:$(HANDOFF_BANK_SPEF) \
	  --source jre_top:database:$(HANDOFF_TOP_ODB) --source jre_top:gds:$(HANDOFF_TOP_GDS) \
	  --source jre_top:netlist:$(HANDOFF_TOP_NETLIST) --source jre_top:spef:$(HANDOFF_TOP_SPEF) \
	  --signoff jre_bank:$(HANDOFF_SIGNOFF)/jre_bank/report.json --signoff jre_top:$(HANDOFF_SIGNOFF)/jre_top/report.json
	rm -rf $(HANDOFF)
	mv $(HANDOFF_STAGE) $(HANDOFF)
	@sed -n '/^Sign-off/,/^Files/p' $(HANDOFF)/MANIFEST.txt

handoff: handoff-views ## the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/handoff, read back
	$(MAKE) --no-print-directory handoff-check

# READ-BACK
# Every step runs, and the target fails at the end if any failed. A step
# passes only on its exit status and its own PASS line, so a crash or a
# time-out is a failure.
HANDOFF_CHECK ?= $(HANDOFF)
HANDOFF_CHECK_LOGS ?= $(HANDOFF_WORK)/check
HANDOFF_TIMEOUT ?= 1800

handoff-check: $(HANDOFF_WORK)/kit.sh ## read the views in build/handoff back with OpenROAD, sta and KLayout
	rm -rf $(HANDOFF_CHECK_LOGS)
	mkdir -p $(HANDOFF_CHECK_LOGS)
	@set -a; . $(HANDOFF_WORK)/kit.sh; set +a; \
	dir=$(HANDOFF_CHECK); logs=$(HANDOFF_CHECK_LOGS); failed=; \
	step() { name=$$1; verdict=$$2; shift 2; \
	  timeout $(HANDOFF_TIMEOUT) "$$@" > $$logs/$$name.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|note|WITHDRAWN|ERROR)' $$logs/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "$$verdict" $$logs/$$name.log; then \
	    echo "handoff-check: $$name failed (exit status $$status)"; failed="$$failed $$name"; fi; }; \
	for file in $(HANDOFF_FILES); do \
	  if [ ! -e $$dir/$$file ]; then echo "FAIL files/$$file: missing"; failed="$$failed files"; \
	  elif [ ! -s $$dir/$$file ]; then echo "FAIL files/$$file: empty"; failed="$$failed files"; fi; \
	done; \
	step manifest '^PASS manifest:' python3 scripts/handoff/manifest.py $$dir --verify; \
	for level in jre_bank jre_top; do \
	  HANDOFF_LEVEL=$$level HANDOFF_TECH_LEF=$$TECH_LEF HANDOFF_CELL_LEFS="$$SC_LEF $$ADDITIONAL_LEFS" \
	  HANDOFF_BANK_LEF=$$dir/jre_bank/jre_bank.lef HANDOFF_NETLIST=$$dir/$$level/$$level.v \
	  HANDOFF_PINS=$$logs/jre_bank_pins.txt HANDOFF_TOP_LEF=$$dir/jre_top/jre_top.lef HANDOFF_TOP_PINS=$$logs/jre_top_pins.txt \
	    step openroad_$$level "^read_back $$level lef and netlist: PASS" $(HANDOFF_OPENROAD) scripts/handoff/read_back_openroad.tcl; \
	done; \
	step abstract_jre_top '^check_abstract jre_top: PASS' python3 scripts/check_abstract.py $$dir/jre_top/jre_top.lef jre_top \
	  --layers $(HANDOFF_TOP_LAYERS) --pin-edge south north west east; \
	for level in jre_bank jre_top; do \
	  HANDOFF_LEVEL=$$level HANDOFF_NETLIST=$$dir/$$level/$$level.v HANDOFF_PINS=$$logs/jre_bank_pins.txt \
	  HANDOFF_LIBS_slow="$(call handoff_libs,slow)" HANDOFF_LIBS_typical="$(call handoff_libs,typical)" \
	  HANDOFF_LIBS_fast="$(call handoff_libs,fast)" \
	  HANDOFF_SPEF_slow=$$dir/$$level/$${level}_slow.spef HANDOFF_SPEF_typical=$$dir/$$level/$${level}_typical.spef \
	  HANDOFF_SPEF_fast=$$dir/$$level/$${level}_fast.spef \
	  HANDOFF_BANK_LIB_slow=$$dir/jre_bank/jre_bank_slow.lib HANDOFF_BANK_LIB_typical=$$dir/jre_bank/jre_bank_typical.lib \
	  HANDOFF_BANK_LIB_fast=$$dir/jre_bank/jre_bank_fast.lib HANDOFF_TOP_PINS=$$logs/jre_top_pins.txt \
	  HANDOFF_TOP_LIB_slow=$$dir/jre_top/jre_top_slow.lib HANDOFF_TOP_LIB_typical=$$dir/jre_top/jre_top_typical.lib \
	  HANDOFF_TOP_LIB_fast=$$dir/jre_top/jre_top_fast.lib \
	    step sta_$$level "^read_back $$level liberty and spef: PASS" $(HANDOFF_STA) scripts/handoff/read_back_sta.tcl; \
	  for mode in $(HANDOFF_MODES); do \
	    libs="$(call handoff_libs,slow)"; [ $$level = jre_top ] && libs="$$libs $$dir/jre_bank/jre_bank_slow.lib"; \
	    HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_NETLIST=$$dir/$$level/$$level.v HANDOFF_LIBS="$$libs" \
	    HANDOFF_SDC=$$dir/$$level/$${level}_$$mode.sdc \
	      step sdc_$${level}_$$mode "^read_back $$level $$mode sdc: PASS" $(HANDOFF_STA) scripts/handoff/read_back_sdc.tcl; \
	  done; \
	done; \
	kit() { tr ' ' '\n' <<< "$$1" | grep -m1 '/asap7sc7p5t_INVBUF_RVT_'; }; \
	for level in jre_bank jre_top; do \
	  step liberty_$$level "^liberty_corners $$level: PASS" python3 scripts/handoff/liberty_corners.py --level $$level \
	    --slow $$dir/$$level/$${level}_slow.lib --typical $$dir/$$level/$${level}_typical.lib \
	    --fast $$dir/$$level/$${level}_fast.lib --kit-slow $$(kit "$$SLOW_LIB_FILES") \
	    --kit-typical $$(kit "$$TYPICAL_LIB_FILES") --kit-fast $$(kit "$$FAST_LIB_FILES"); \
	done; \
	step gds '^read_back gds: PASS' $(HANDOFF_PYTHON) scripts/handoff/read_back_gds.py \
	  --bank-gds $$dir/jre_bank/jre_bank.gds --top-gds $$dir/jre_top/jre_top.gds \
	  --bank-lef $$dir/jre_bank/jre_bank.lef --allow-empty $(HANDOFF_ALLOW_EMPTY); \
	if [ -n "$$failed" ]; then echo "handoff-check failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every view in $$dir read back"

# BAD CASE
# A copy of build/handoff with the bank's LEF cut short, an empty bank GDS,
# a func SDC of the top that names a port the top does not have, no fast
# SPEF of the top, a top LEF without the pin VSS and with M8 open along its
# west edge, and the top's slow Liberty in place of its fast one. The
# read-back must fail on each of them, and on each spoiled file against the
# manifest, while the views left alone still pass.
# The withdrawn-shape reader of the text views must fail on a Liberty view
# that names fakeram_256x128.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF_WORK)/kit.sh ## the hand-off read-back, expected to fail on a spoiled copy of build/handoff
	@$(call handoff_need,$(HANDOFF)/MANIFEST.txt)
	rm -rf $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) tests/cases/handoff/spoil.py --good $(HANDOFF) --bad $(HANDOFF_BAD)/views \
	  --withdrawn $(HANDOFF_BAD)/withdrawn
	! $(MAKE) --no-print-directory HANDOFF_CHECK=$(HANDOFF_BAD)/views HANDOFF_CHECK_LOGS=$(HANDOFF_BAD)/logs \
	  handoff-check > $(HANDOFF_BAD)/check.log 2>&1
	@grep -E '^(FAIL|handoff-check)' $(HANDOFF_BAD)/check.log
	@for miss in 'FAIL lef/jre_bank/end_library: jre_bank.lef' \
	             'FAIL gds/jre_bank/cells: empty cells ..jre_bank..,' 'FAIL gds/jre_top/bank: ' \
	             'FAIL sdc/unmatched: jre_top_func.sdc: 1 warnings.*s_axis_tuser' \
	             'FAIL files/jre_top/jre_top_fast.spef: missing' 'FAIL inputs: missing .*jre_top_fast.spef' \
	             'FAIL lef/jre_top/supplies: supply pins: VDD$$' 'FAIL abstract/M8: ' \
	             'FAIL liberty/jre_top/fast/operating_point: ' \
	             'FAIL manifest/jre_bank/jre_bank.lef: size or sha256' 'FAIL manifest/jre_top/jre_top_fast.spef: missing' \
	             'FAIL manifest/jre_top/jre_top.lef: size or sha256' 'FAIL manifest/jre_top/jre_top_fast.lib: size or sha256' \
	             'PASS liberty/jre_bank/order' 'PASS abstract/M9' 'PASS lef/jre_top/macro' \
	             'PASS gds/jre_top/banks' 'PASS sdc/unconstrained_endpoints' \
	             'read_back jre_bank func sdc: PASS' 'read_back jre_top shift sdc: PASS'; do \
	  cat $(HANDOFF_BAD)/check.log $(HANDOFF_BAD)/logs/*.log | grep -q -- "$$miss" \
	    || { echo "the read-back missed: $$miss"; exit 1; }; \
	done
	status=0; python3 scripts/handoff/withdrawn_views.py $(HANDOFF_BAD)/withdrawn > $(HANDOFF_BAD)/withdrawn.log 2>&1 \
	  || status=$$?; cat $(HANDOFF_BAD)/withdrawn.log; \
	  [ $$status -eq 1 ] && grep -q '^WITHDRAWN .*jre_bank_slow.lib' $(HANDOFF_BAD)/withdrawn.log \
	  || { echo "withdrawn_views missed the withdrawn shape (exit status $$status)"; exit 1; }
	@echo "the hand-off read-back failed on the spoiled copy as expected"
