BENCH_DESIGN ?= design.json
BENCH_OUT := $(BUILD)/bench
BENCH_QUERY = python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print(eval(sys.argv[1]))'

.PHONY: bench bench-build

bench-build: ## Build the jre_top testbench with Verilator as sign-off does
	mkdir -p $(BENCH_OUT)
	rm -rf $(BENCH_OUT)/obj
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	  --x-initial unique --x-assign unique \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module "$$($(BENCH_QUERY) 'd["bench"]["top"]')" \
	  -Mdir $(BENCH_OUT)/obj -o jre_tb \
	  $$($(BENCH_QUERY) '" ".join(d["files"] + ["sim/fakeram_256x64.sv"] + d["bench"]["files"])') \
	  > $(BENCH_OUT)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_OUT)/build.log; exit 1; }

# A run passes as under sign-off: its last line before Verilator's own report
# is BENCH PASS, and no line says BENCH FAIL or %Error.
bench: bench-build ## Run every bench run of design.json and report the time of each
	mkdir -p $(BENCH_OUT)/logs
	$(BENCH_QUERY) '"\n".join(d["bench"]["plusargs"])' > $(BENCH_OUT)/runs.txt
	period=$$($(BENCH_QUERY) 'd["clocks"][0]["period_ns"]'); \
	failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log="$(BENCH_OUT)/logs/$$name.log"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_OUT)/obj/jre_tb +verilator+seed+1 $$args +period_ns=$$period > "$$log" 2>&1; \
	  code=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	  last=$$(sed '/^- .*Verilog \$$finish/,$$d' "$$log" | grep -v '^FIGURE \|^- \|^ *$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$$log"; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-28s %7.2f s  %s  %s\n' "$$name" "$$seconds" "$$verdict" "$$(grep -h '^FIGURE' "$$log" | tr '\n' ' ')"; \
	done < $(BENCH_OUT)/runs.txt; \
	printf '%-28s %7.2f s  %d failed\n' total "$$total" "$$failed"; \
	test $$failed -eq 0
