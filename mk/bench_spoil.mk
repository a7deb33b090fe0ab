# The bench's test-mode and control-reset checks must fail on a spoiled copy
# of the RTL. The copy and its Verilator build stay under the build folder.
BENCH_SPOIL_OUT := $(BUILD)/bench_spoil

.PHONY: bench-bad

bench-bad: ## the test_mode and reset_alone bench runs, expected to fail on a spoiled copy of the RTL
	python3 tests/cases/bench_spoil.py --out $(BENCH_SPOIL_OUT) --design $(BENCH_DESIGN)
