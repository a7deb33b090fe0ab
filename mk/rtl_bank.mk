BANK_BUILD := $(BUILD)/rtl_bank
BANK_WRAPPERS := rtl/jre_sram_256x64.sv rtl/jre_clock_gate.sv rtl/jre_reset_sync.sv rtl/jre_sync.sv sim/fakeram_256x64.sv
BANK_UNITS := jre_stage jre_coalesce_buf jre_flush jre_apply jre_bank
BANK_SOURCES := $(addprefix rtl/,$(addsuffix .sv,$(BANK_UNITS))) $(BANK_WRAPPERS)
BANK_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style
BANK_TESTS := latency same_set random full drop reset
BANK_PASSES := $(addprefix $(BANK_BUILD)/,tb_sram.pass tb_stage.pass tb_coalesce_buf.pass) \
               $(addprefix $(BANK_BUILD)/tb_bank.,$(addsuffix .pass,$(BANK_TESTS)))

.PHONY: unit-bank lint-bank unit-bank-fault
.PRECIOUS: $(BANK_BUILD)/%/sim

unit-bank: lint-bank $(BANK_PASSES) unit-bank-fault ## lint the bank RTL and run its unit benches

lint-bank: ## lint the bank RTL and wrappers with Verilator and Yosys
	@mkdir -p $(BANK_BUILD)
	set -e; for unit in $(BANK_UNITS); do \
	  verilator --lint-only -Wall --top-module $$unit $(BANK_SOURCES); \
	  yosys -q -l $(BANK_BUILD)/$$unit.yosys.log -p "read_slang $(BANK_SOURCES) --top $$unit; hierarchy -top $$unit; proc; check -assert"; \
	done

$(BANK_BUILD)/%/sim: tests/unit/bank/%.sv $(BANK_SOURCES)
	@mkdir -p $(BANK_BUILD)/$*
	$(BANK_VERILATOR) --top-module $* --Mdir $(BANK_BUILD)/$* -o sim $< $(BANK_SOURCES) >$(BANK_BUILD)/$*.build.log 2>&1 || { tail -20 $(BANK_BUILD)/$*.build.log; exit 1; }

# A run passes on a last line of BENCH PASS and no failure anywhere in its log.
define bank_judge
	@grep -v '^- ' $(1) | tail -3
	@grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1)
endef

$(BANK_BUILD)/tb_%.pass: $(BANK_BUILD)/tb_%/sim
	$< +verilator+seed+1 >$(BANK_BUILD)/tb_$*.log 2>&1 || true
	$(call bank_judge,$(BANK_BUILD)/tb_$*.log)
	@touch $@

$(BANK_BUILD)/tb_bank.%.pass: $(BANK_BUILD)/tb_bank/sim
	$< +test=$* +verilator+seed+1 >$(BANK_BUILD)/tb_bank.$*.log 2>&1 || true
	$(call bank_judge,$(BANK_BUILD)/tb_bank.$*.log)
	@touch $@

# The SRAM bench against the kit's own model, which ORs each write into the
# old word. It must fail, which shows that the overwrite check can fail.
unit-bank-fault: ## run the SRAM bench on the kit's fakeram model, which must fail
	@mkdir -p $(BANK_BUILD)/kit_model
	$(BANK_VERILATOR) --top-module tb_sram --Mdir $(BANK_BUILD)/kit_model -o sim tests/unit/bank/tb_sram.sv rtl/jre_sram_256x64.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v >$(BANK_BUILD)/kit_model.build.log 2>&1 || { tail -20 $(BANK_BUILD)/kit_model.build.log; exit 1; }
	$(BANK_BUILD)/kit_model/sim >$(BANK_BUILD)/kit_model.log 2>&1 || true
	@grep -q 'BENCH FAIL word' $(BANK_BUILD)/kit_model.log && ! grep -qx 'BENCH PASS' $(BANK_BUILD)/kit_model.log \
	  || { echo "unit-bank-fault: the kit's OR-ing model passed the overwrite check"; exit 1; }
	@echo "unit-bank-fault: PASS (the kit's model fails the overwrite check)"
