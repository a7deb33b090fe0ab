SYNTH_DIR := $(abspath $(BUILD))/synth
SYNTH_LIBRARY := $(PLATFORM_COPY)/lib/NLDM
SYNTH_CELL_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(SYNTH_LIBRARY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SYNTH_HOOKS := flow/common/synth.tcl flow/common/jre_clock_gate_map.v
DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Settings that every synthesis of the project passes on make's command line,
# the physical flow's included. The platform's config.mk assigns
# DONT_USE_CELLS with '=', so only the command line can extend it: DFFHQx4
# has no scan twin, and without it every flop maps to DFFHQNx*, whose twin is
# SDFH*. The stock adder map is slow at the slow corner, so adders go to ABC.
# Both levels run clk_core at 1250 ps, which ABC is given directly because
# the flow's SDC sources the mode files and names no period itself.
SYNTH_SETTINGS = \
  PLATFORM_DIR=$(PLATFORM_COPY) \
  CORNER=WC \
  ASAP7_USE_VT="LVT RVT SLVT" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
  ADDER_MAP_FILE= \
  SYNTH_ARGS=-noabc \
  SYNTH_HDL_FRONTEND=slang \
  SYNTH_CANONICALIZE_TCL=$(CURDIR)/flow/common/synth.tcl \
  ABC_CLOCK_PERIOD_IN_PS=1250 \
  NUM_CORES=4

.PHONY: synth-bank synth-top check-sdc

# STANDALONE SYNTHESIS
# Each level gets a minimal flow configuration of its own under build/synth,
# with the RTL list of its design file, so that its cells can be counted
# before the physical flow runs. The top is synthesized with jre_bank as a
# black box, because the bank is hardened once and placed eight times.
# Arguments: level, design file, black boxes.
define SYNTH_LEVEL
$(SYNTH_DIR)/$(1)/config.mk: $(2) mk/synth.mk
	mkdir -p $$(dir $$@)
	printf '%s\n' \
	  'export DESIGN_NAME = $(1)' \
	  'export PLATFORM = asap7' \
	  'export VERILOG_FILES = $$(addprefix $(CURDIR)/,$$(call DESIGN_FILES,$(2)))' \
	  'export SDC_FILE = $(CURDIR)/constraints/$(1)/func.sdc' \
	  'export ADDITIONAL_LEFS = $$$$(PLATFORM_DIR)/lef/fakeram_256x64.lef' \
	  'export ADDITIONAL_LIBS = $$$$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib' \
	  'export SYNTH_BLACKBOXES = $(3)' > $$@

$(SYNTH_DIR)/$(1)/netlist.v: $(SYNTH_DIR)/$(1)/config.mk $(PLATFORM_STAMP) $(SYNTH_HOOKS) \
                             constraints/$(1)/func.sdc $(call DESIGN_FILES,$(2))
	rm -rf $(SYNTH_DIR)/$(1)/results $(SYNTH_DIR)/$(1)/logs $(SYNTH_DIR)/$(1)/reports $(SYNTH_DIR)/$(1)/objects
	$$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SYNTH_DIR)/$(1)/config.mk \
	  WORK_HOME=$(SYNTH_DIR)/$(1) $$(SYNTH_SETTINGS) $(SYNTH_DIR)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	  > $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
	cp $(SYNTH_DIR)/$(1)/results/asap7/$(1)/base/1_2_yosys.v $$@

$(SYNTH_DIR)/$(1)/report.txt: $(SYNTH_DIR)/$(1)/netlist.v scripts/synth_report.py
	python3 scripts/synth_report.py --top $(1) --netlist $$< \
	  --canonical $(SYNTH_DIR)/$(1)/results/asap7/$(1)/base/1_1_yosys_canonicalize.rtlil \
	  --liberty $$(SYNTH_CELL_LIBERTY) $(SYNTH_LIBRARY)/fakeram_256x64.lib \
	  --blackbox $(3) --output $$@.new
	mv $$@.new $$@
endef

$(eval $(call SYNTH_LEVEL,jre_bank,designs/jre_bank.json,))
$(eval $(call SYNTH_LEVEL,jre_top,design.json,jre_bank))

synth-bank: $(SYNTH_DIR)/jre_bank/report.txt ## Synthesize jre_bank alone and report its cells, flops, area and Vt shares

synth-top: $(SYNTH_DIR)/jre_top/report.txt ## Synthesize jre_top with jre_bank as a black box and report as for the bank

# CONSTRAINT CHECK
# Each mode's SDC files, and the flow's, are read in openroad against the
# synthesized netlists, before and after the clock tree is flagged as built.
CHECK_LEF = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_COPY)/lef/fakeram_256x64.lef
CHECK_SEQUENTIAL = $(foreach vt,LVT RVT SLVT,$(SYNTH_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CHECK_LIBERTY = $(filter-out %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib, \
                  $(SYNTH_CELL_LIBERTY)) $(CHECK_SEQUENTIAL) $(SYNTH_LIBRARY)/fakeram_256x64.lib
CHECK_NETLISTS_jre_bank = $(SYNTH_DIR)/jre_bank/netlist.v
CHECK_NETLISTS_jre_top = $(SYNTH_DIR)/jre_top/netlist.v $(SYNTH_DIR)/jre_bank/netlist.v

# In the kit's ICG the arc that falls while the gate is held open carries a
# condition that disables its default arc. OpenSTA then passes no rising edge
# through a gate whose test enable is tied high, and in shift every gated
# register would be unclocked. The check reads copies without that condition.
$(SYNTH_DIR)/liberty/%.lib: $(PLATFORM_STAMP)
	mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $(SYNTH_LIBRARY)/$*.lib > $@.new
	test $$(wc -l < $@.new) -lt $$(wc -l < $(SYNTH_LIBRARY)/$*.lib)
	mv $@.new $@

check-sdc: check-sdc-jre_bank check-sdc-jre_top ## Read every SDC of both levels against the synthesized netlists with check_setup

check-sdc-%: $(SYNTH_DIR)/jre_bank/netlist.v $(SYNTH_DIR)/%/netlist.v flow/common/check_sdc.tcl $(CHECK_SEQUENTIAL)
	set -e; for mode in func shift flow; do \
	  case $$mode in \
	    flow) sdc="constraints/$*/flow.sdc" ;; \
	    *) sdc="constraints/$*/$$mode.sdc constraints/$*/scan_ports.sdc" ;; \
	  esac; \
	  CHECK_LEF="$(CHECK_LEF)" CHECK_LIBERTY="$(CHECK_LIBERTY)" \
	  CHECK_NETLISTS="$(CHECK_NETLISTS_$*)" CHECK_TOP=$* CHECK_MODE=$$mode CHECK_SDC="$$sdc" \
	  openroad -no_init -no_splash -threads 4 -exit flow/common/check_sdc.tcl > $(SYNTH_DIR)/$*/check_sdc_$$mode.log 2>&1 \
	    || { grep -v 'ODB-0227\|ODB-0394' $(SYNTH_DIR)/$*/check_sdc_$$mode.log | tail -30; exit 1; }; \
	  grep '^check_sdc' $(SYNTH_DIR)/$*/check_sdc_$$mode.log; \
	done
