CSR_BUILD := $(BUILD)/rtl_csr
CSR_WRAPPERS := rtl/jre_reset_sync.sv rtl/jre_sync.sv rtl/jre_clock_gate.sv
CSR_PACKAGE := rtl/jre_pkg.sv
CSR_UNITS := jre_passthrough jre_evict_merge jre_axi_master jre_csr
CSR_BENCHES := $(filter $(addprefix tb_,$(patsubst jre_%,%,$(CSR_UNITS))),$(basename $(notdir $(wildcard tests/unit/csr/tb_*.sv))))
CSR_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-csr lint-csr

unit-csr: lint-csr $(addprefix $(CSR_BUILD)/,$(addsuffix .pass,$(CSR_BENCHES))) ## lint and run the unit benches of the pass-through, merge, AXI master and registers

lint-csr: ## lint the pass-through, merge, AXI master and register RTL
	@mkdir -p $(CSR_BUILD)
	set -e; for unit in $(filter $(basename $(notdir $(wildcard rtl/*.sv))),$(CSR_UNITS)); do \
	  verilator --lint-only -Wall --top-module $$unit tests/unit/csr/lint.vlt $(CSR_PACKAGE) rtl/$$unit.sv $(CSR_WRAPPERS); \
	  yosys -q -l $(CSR_BUILD)/$$unit.yosys.log -p "read_slang $(CSR_PACKAGE) rtl/$$unit.sv $(CSR_WRAPPERS); hierarchy -top $$unit; proc; check -assert"; \
	done

$(CSR_BUILD)/tb_%.pass: tests/unit/csr/tb_%.sv rtl/jre_%.sv $(CSR_WRAPPERS) $(CSR_PACKAGE)
	@mkdir -p $(CSR_BUILD)/tb_$*
	$(CSR_VERILATOR) --top-module tb_$* --Mdir $(CSR_BUILD)/tb_$* -o tb_$* $(CSR_PACKAGE) $< rtl/jre_$*.sv $(CSR_WRAPPERS) >$(CSR_BUILD)/tb_$*.build.log 2>&1 || { tail -20 $(CSR_BUILD)/tb_$*.build.log; exit 1; }
	$(CSR_BUILD)/tb_$*/tb_$* >$(CSR_BUILD)/tb_$*.log 2>&1 || true
	@grep -v '^- ' $(CSR_BUILD)/tb_$*.log | tail -3
	@grep -v '^- ' $(CSR_BUILD)/tb_$*.log | tail -1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed' $(CSR_BUILD)/tb_$*.log
	@touch $@
