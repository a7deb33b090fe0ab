TOP_BUILD := $(BUILD)/rtl_top
TOP_CASES := $(TOP_BUILD)/cases
TOP_CASE_FILES := $(sort $(wildcard tests/cases/engine/*.toml))
TOP_UNITS := jre_ingress jre_crc32c jre_page_check jre_dispatch jre_snapshot_writer jre_replay_ctrl
TOP_UNIT_FILES := rtl/jre_pkg.sv rtl/jre_clock_gate.sv $(addprefix rtl/,$(addsuffix .sv,$(TOP_UNITS)))
TOP_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") sim/fakeram_256x64.sv
TOP_OWN_FILES := jre_top jre_pkg $(TOP_UNITS)
TOP_VERILATOR := verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-top lint-top elab-top smoke-top unit-top-fault

unit-top: lint-top elab-top $(TOP_BUILD)/tb_crc32c.pass $(TOP_BUILD)/tb_engine.pass $(TOP_BUILD)/tb_top_smoke.pass unit-top-fault ## lint the top's engine units, elaborate jre_top and run the top's unit benches and smoke replay

lint-top: ## lint the top's engine units with Verilator and Yosys
	@mkdir -p $(TOP_BUILD)
	set -e; for unit in $(TOP_UNITS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$unit $(TOP_UNIT_FILES); \
	  yosys -q -l $(TOP_BUILD)/$$unit.yosys.log -p "read_slang $(TOP_UNIT_FILES); hierarchy -check -top $$unit; proc; check -assert"; \
	done

elab-top: ## lint and elaborate jre_top with every unit and bank (warnings in the top's own files fail)
	@mkdir -p $(TOP_BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-fatal --top-module jre_top tests/unit/top/lint.vlt $(TOP_DESIGN_FILES) >$(TOP_BUILD)/jre_top.lint.log 2>&1
	@grep -E '^%(Warning|Error)' $(TOP_BUILD)/jre_top.lint.log || true
	@! grep -E '^%(Warning|Error)[^:]*: rtl/(jre_top|jre_pkg|$(subst $(eval) ,|,$(TOP_UNITS)))\.sv' $(TOP_BUILD)/jre_top.lint.log >/dev/null
	yosys -q -l $(TOP_BUILD)/jre_top.yosys.log -p "read_slang $(TOP_DESIGN_FILES); hierarchy -check -top jre_top; proc; check -assert"

smoke-top: $(TOP_BUILD)/tb_top_smoke.pass ## replay one snapshot page, two journal pages and a stale page through jre_top

$(TOP_CASES)/list: tests/unit/top/gen_cases.py $(TOP_CASE_FILES)
	python3 $< $(TOP_CASES) $(TOP_CASE_FILES)

$(TOP_BUILD)/tb_top_smoke.pass: TOP_BENCH_FILES = $(TOP_DESIGN_FILES)
$(TOP_BUILD)/tb_%.pass: TOP_BENCH_FILES ?= $(TOP_UNIT_FILES)

$(TOP_BUILD)/tb_%.pass: tests/unit/top/tb_%.sv $(wildcard rtl/*.sv) $(TOP_CASES)/list
	@mkdir -p $(TOP_BUILD)/tb_$*
	$(TOP_VERILATOR) --top-module tb_$* --Mdir $(TOP_BUILD)/tb_$* -o tb_$* $< $(TOP_BENCH_FILES) >$(TOP_BUILD)/tb_$*.build.log 2>&1 || { tail -20 $(TOP_BUILD)/tb_$*.build.log; exit 1; }
	@timeout 300 $(TOP_BUILD)/tb_$*/tb_$* +verilator+quiet +cases=$(TOP_CASES) >$(TOP_BUILD)/tb_$*.log 2>&1; status=$$?; \
	  grep -E '^[a-z0-9_]+: |^[A-Z_]+ [0-9]|BENCH' $(TOP_BUILD)/tb_$*.log | tail -40; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(TOP_BUILD)/tb_$*.log && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(TOP_BUILD)/tb_$*.log
	@touch $@

# The engine bench's close_last_entry case on a copy of the dispatcher whose
# reserve is one boundary entry short, so the closing page end finds bank 0
# full. The case must fail on it with the bench's own messages. The error
# limit lets the run go past the dispatcher's assertion to the bench's verdict.
TOP_FAULT := $(TOP_BUILD)/fault_reserve

unit-top-fault: $(TOP_CASES)/list ## run the close_last_entry case on a dispatcher with one boundary entry too few in reserve, which must fail
	@mkdir -p $(TOP_FAULT)/cases
	sed 's/localparam int BOUNDARY_RESERVE = 3;/localparam int BOUNDARY_RESERVE = 2;/' rtl/jre_dispatch.sv > $(TOP_FAULT)/jre_dispatch.sv
	! cmp -s rtl/jre_dispatch.sv $(TOP_FAULT)/jre_dispatch.sv
	cp $(TOP_CASES)/close_last_entry.expect $(TOP_CASES)/close_last_entry.stream $(TOP_FAULT)/cases/
	echo close_last_entry > $(TOP_FAULT)/cases/list
	$(TOP_VERILATOR) --top-module tb_engine --Mdir $(TOP_FAULT)/obj -o tb_engine tests/unit/top/tb_engine.sv \
	  $(filter-out rtl/jre_dispatch.sv,$(TOP_UNIT_FILES)) $(TOP_FAULT)/jre_dispatch.sv >$(TOP_FAULT)/build.log 2>&1 || { tail -20 $(TOP_FAULT)/build.log; exit 1; }
	timeout 300 $(TOP_FAULT)/obj/tb_engine +verilator+quiet +verilator+error+limit+100 +cases=$(TOP_FAULT)/cases >$(TOP_FAULT)/run.log 2>&1 || true
	@grep -E 'BENCH|close_last_entry: [0-9]+ closing|page-boundary overflow' $(TOP_FAULT)/run.log
	@grep -q 'bank 0: page-boundary overflow' $(TOP_FAULT)/run.log && \
	  grep -q 'close_last_entry: 1 closing page ends, lowest boundary credit' $(TOP_FAULT)/run.log && \
	  grep -q 'BENCH FAIL' $(TOP_FAULT)/run.log && ! grep -qx 'BENCH PASS' $(TOP_FAULT)/run.log \
	  || { echo "unit-top-fault: the close_last_entry case did not fail as it should on the short reserve"; exit 1; }
	@echo "unit-top-fault: PASS (the case fails on a dispatcher with a reserve of two boundary entries)"
