TOP_BUILD := $(BUILD)/rtl_top
TOP_CASES := $(TOP_BUILD)/cases
TOP_UNITS := jre_ingress jre_crc32c jre_page_check jre_dispatch jre_snapshot_writer jre_replay_ctrl
TOP_UNIT_FILES := rtl/jre_pkg.sv rtl/jre_clock_gate.sv $(addprefix rtl/,$(addsuffix .sv,$(TOP_UNITS)))
TOP_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") sim/fakeram_256x64.sv
TOP_OWN_FILES := jre_top jre_pkg $(TOP_UNITS)
TOP_VERILATOR := verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-top lint-top elab-top smoke-top

unit-top: lint-top elab-top $(TOP_BUILD)/tb_crc32c.pass $(TOP_BUILD)/tb_engine.pass $(TOP_BUILD)/tb_top_smoke.pass ## lint the top's engine units, elaborate jre_top and run the top's unit benches and smoke replay

lint-top: ## lint the top's engine units with Verilator and Yosys
	@mkdir -p $(TOP_BUILD)
	set -e; for unit in $(TOP_UNITS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$unit $(TOP_UNIT_FILES); \
	  yosys -q -l $(TOP_BUILD)/$$unit.yosys.log -p "read_slang $(TOP_UNIT_FILES); hierarchy -check -top $$unit; proc; check -assert"; \
	done

elab-top: ## lint and elaborate jre_top with every unit and bank (warnings in the top's own files fail)
	@mkdir -p $(TOP_BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-fatal --top-module jre_top $(TOP_DESIGN_FILES) >$(TOP_BUILD)/jre_top.lint.log 2>&1
	@grep -E '^%(Warning|Error)' $(TOP_BUILD)/jre_top.lint.log || true
	@! grep -E '^%(Warning|Error)[^:]*: rtl/(jre_top|jre_pkg|$(subst $(eval) ,|,$(TOP_UNITS)))\.sv' $(TOP_BUILD)/jre_top.lint.log >/dev/null
	yosys -q -l $(TOP_BUILD)/jre_top.yosys.log -p "read_slang $(TOP_DESIGN_FILES); hierarchy -check -top jre_top; proc; check -assert"

smoke-top: $(TOP_BUILD)/tb_top_smoke.pass ## replay one snapshot page, two journal pages and a stale page through jre_top

$(TOP_CASES)/list: tests/unit/top/gen_cases.py
	python3 $< $(TOP_CASES)

$(TOP_BUILD)/tb_top_smoke.pass: TOP_BENCH_FILES = $(TOP_DESIGN_FILES)
$(TOP_BUILD)/tb_%.pass: TOP_BENCH_FILES ?= $(TOP_UNIT_FILES)

$(TOP_BUILD)/tb_%.pass: tests/unit/top/tb_%.sv $(wildcard rtl/*.sv) $(TOP_CASES)/list
	@mkdir -p $(TOP_BUILD)/tb_$*
	$(TOP_VERILATOR) --top-module tb_$* --Mdir $(TOP_BUILD)/tb_$* -o tb_$* $< $(TOP_BENCH_FILES) >$(TOP_BUILD)/tb_$*.build.log 2>&1 || { tail -20 $(TOP_BUILD)/tb_$*.build.log; exit 1; }
	@timeout 300 $(TOP_BUILD)/tb_$*/tb_$* +verilator+quiet >$(TOP_BUILD)/tb_$*.log 2>&1; status=$$?; \
	  grep -E '^[a-z0-9_]+: |^[A-Z_]+ [0-9]|BENCH' $(TOP_BUILD)/tb_$*.log | tail -40; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(TOP_BUILD)/tb_$*.log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(TOP_BUILD)/tb_$*.log
	@touch $@
