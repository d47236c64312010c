# testbench runs and the four-state check

BENCH_DIR := build/bench
BENCH_CONFIG ?= design.json
BENCH_FILES ?= tb/hme_bench_pkg.sv tb/hme_bench_if.sv tb/hme_bench_env.sv tb/hme_bench_tests.sv tb/tucuman_hme_tb.sv
BENCH_PERIOD_NS := 0.8889
BENCH_DESIGN ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(wildcard macros/*.sv)
BENCH_PLUSARGS = $(shell python3 -c 'import json; print(";".join(json.load(open("$(BENCH_CONFIG)"))["bench"]["plusargs"]))')

# the four-state simulator's command, with xcheck_tb as its top, comes from tools/
XCHECK_SIM ?= $(four_state_sim)

.PHONY: bench-runs xcheck xcheck-fault

$(BENCH_DIR)/sim: $(BENCH_FILES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tucuman_hme_tb $(BENCH_FILES) $(BENCH_DESIGN) \
	  --Mdir $(BENCH_DIR)/obj -o ../sim > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# every run as sign-off makes it, from the project's root, with its time and figures
bench-runs: $(BENCH_DIR)/sim
	@failed=0; total=0; list='$(BENCH_PLUSARGS)'; \
	IFS=';'; for args in $$list; do \
	  name=$$(echo $$args | tr -d '+' | tr ' =' '__'); \
	  start=$$(date +%s%N); \
	  IFS=' '; $(BENCH_DIR)/sim $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; IFS=';'; \
	  time_ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + time_ms)); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	  figures=$$(grep '^FIGURE' $(BENCH_DIR)/$$name.log | cut -d' ' -f2- | tr '\n' ' '); \
	  printf '%-22s %6d ms  %-14s %s\n' "$$args" $$time_ms "$$last" "$$figures"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then failed=1; fi; \
	done; \
	echo "all runs: $$total ms"; \
	if [ $$total -gt 40000 ]; then echo "runs take more than 40 s together"; failed=1; fi; \
	exit $$failed

xcheck:
	scripts/xcheck "$(XCHECK_SIM)" $(BENCH_DESIGN)

# a design with out_valid undriven must be rejected, for the reason the check gives
xcheck-fault:
	@if XCHECK_DIR=$(BENCH_DIR)/xcheck_fault scripts/xcheck "$(XCHECK_SIM)" tests/cases/xcheck_undriven_out_valid.sv \
	    > $(BENCH_DIR)/xcheck_fault.log 2>&1; then \
	  echo "xcheck-fault: the check passed a design with out_valid undriven"; exit 1; \
	elif ! grep -q 'control output unknown' $(BENCH_DIR)/xcheck_fault.log; then \
	  cat $(BENCH_DIR)/xcheck_fault.log; echo "xcheck-fault: the check failed for another reason"; exit 1; \
	else \
	  echo "xcheck-fault: rejected, out_valid unknown"; \
	fi
