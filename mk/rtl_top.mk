TOP_BUILD := $(BUILD)/rtl_top
TOP_CASES := $(TOP_BUILD)/cases
TOP_UNITS := jre_ingress jre_crc32c jre_page_check jre_dispatch jre_snapshot_writer jre_replay_ctrl
TOP_UNIT_FILES := rtl/jre_pkg.sv rtl/jre_clock_gate.sv $(addprefix rtl/,$(addsuffix .sv,$(TOP_UNITS)))
TOP_VERILATOR := verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-top lint-top

unit-top: lint-top $(TOP_BUILD)/tb_crc32c.pass $(TOP_BUILD)/tb_engine.pass ## lint the top's engine units and run their unit benches

lint-top: ## lint the top's engine units with Verilator and Yosys
	@mkdir -p $(TOP_BUILD)
	set -e; for unit in $(TOP_UNITS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$unit $(TOP_UNIT_FILES); \
	  yosys -q -l $(TOP_BUILD)/$$unit.yosys.log -p "read_slang $(TOP_UNIT_FILES); hierarchy -check -top $$unit; proc; check -assert"; \
	done

$(TOP_CASES)/list: tests/unit/top/gen_cases.py
	python3 $< $(TOP_CASES)

$(TOP_BUILD)/tb_%.pass: tests/unit/top/tb_%.sv $(TOP_UNIT_FILES) $(TOP_CASES)/list
	@mkdir -p $(TOP_BUILD)/tb_$*
	$(TOP_VERILATOR) --top-module tb_$* --Mdir $(TOP_BUILD)/tb_$* -o tb_$* $< $(TOP_UNIT_FILES) >$(TOP_BUILD)/tb_$*.build.log 2>&1 || { tail -20 $(TOP_BUILD)/tb_$*.build.log; exit 1; }
	@$(TOP_BUILD)/tb_$*/tb_$* +verilator+quiet >$(TOP_BUILD)/tb_$*.log 2>&1; status=$$?; \
	  grep -E '^[a-z0-9_]+: |BENCH' $(TOP_BUILD)/tb_$*.log | tail -40; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(TOP_BUILD)/tb_$*.log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(TOP_BUILD)/tb_$*.log
	@touch $@
