# COALESCING-BUFFER SIZING
# The bank is synthesized once for each candidate COALESCE_ENTRIES, from a
# copy of the RTL whose default is changed, because the top instantiates the
# bank without overrides. The counts decide the value (runs/ keeps the record).
SIZING_DIR := $(abspath $(BUILD))/sizing
SIZING_ENTRIES := 4 8 12 16
SIZING_REPORTS := $(foreach entries,$(SIZING_ENTRIES),$(SIZING_DIR)/$(entries)/report.txt)

.PHONY: sizing

sizing: $(SIZING_REPORTS) ## Synthesize the bank for 4, 8, 12 and 16 buffer entries and count cells
	@for entries in $(SIZING_ENTRIES); do \
	  printf 'COALESCE_ENTRIES %2d  ' $$entries; \
	  grep -E '^(standard cells|flops) ' $(SIZING_DIR)/$$entries/report.txt | tr -s ' ' | tr '\n' ' '; echo; \
	done

$(SIZING_DIR)/%/config.mk: designs/jre_bank.json mk/sizing.mk $(call DESIGN_FILES,designs/jre_bank.json)
	mkdir -p $(dir $@)
	sed -E 's/(parameter int COALESCE_ENTRIES = )[0-9]+/\1$*/' rtl/jre_bank.sv > $(dir $@)jre_bank.sv
	grep -q 'COALESCE_ENTRIES = $*$$' $(dir $@)jre_bank.sv
	printf '%s\n' \
	  'export DESIGN_NAME = jre_bank' \
	  'export PLATFORM = asap7' \
	  'export VERILOG_FILES = $(addprefix $(CURDIR)/,$(filter-out rtl/jre_bank.sv,$(call DESIGN_FILES,designs/jre_bank.json))) $(dir $@)jre_bank.sv' \
	  'export SDC_FILE = $(CURDIR)/constraints/jre_bank/func.sdc' \
	  'export ADDITIONAL_LEFS = $$(PLATFORM_DIR)/lef/fakeram_256x64.lef' \
	  'export ADDITIONAL_LIBS = $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib' > $@

$(SIZING_DIR)/%/report.txt: $(SIZING_DIR)/%/config.mk $(PLATFORM_STAMP) $(SYNTH_HOOKS) scripts/synth_report.py
	rm -rf $(SIZING_DIR)/$*/results $(SIZING_DIR)/$*/logs $(SIZING_DIR)/$*/reports $(SIZING_DIR)/$*/objects
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SIZING_DIR)/$*/config.mk \
	  WORK_HOME=$(SIZING_DIR)/$* $(SYNTH_SETTINGS) $(SIZING_DIR)/$*/results/asap7/jre_bank/base/1_2_yosys.v \
	  > $(SIZING_DIR)/$*/synth.log 2>&1 || { tail -30 $(SIZING_DIR)/$*/synth.log; exit 1; }
	python3 scripts/synth_report.py --top jre_bank --netlist $(SIZING_DIR)/$*/results/asap7/jre_bank/base/1_2_yosys.v \
	  --canonical $(SIZING_DIR)/$*/results/asap7/jre_bank/base/1_1_yosys_canonicalize.rtlil \
	  --liberty $(SYNTH_CELL_LIBERTY) $(SYNTH_LIBRARY)/fakeram_256x64.lib --output $@.new
	mv $@.new $@
