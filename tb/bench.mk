# ============================================================================
# bench.mk : Verilator build and runs of the top-level testbench
# ============================================================================

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 0.943
BENCH_SEED    ?= 1
BENCH_TOP     ?= norris_ekf_tb

# Sources and runs come from design.json unless given. Runs are separated by
# semicolons, since one run may carry several plusargs.
DESIGN_JSON   ?= design.json
DESIGN_READ    = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))' 2>/dev/null)
BENCH_RTL     ?= $(call DESIGN_READ," ".join(d["files"]))
BENCH_INC     ?= $(call DESIGN_READ," ".join((d.get("inc") or []) + (d["bench"].get("inc") or [])))
BENCH_FILES   ?= $(call DESIGN_READ," ".join(d["bench"]["files"]))
BENCH_RUNS    ?= $(call DESIGN_READ,";".join(d["bench"]["plusargs"]))

# Directed runs that make bench adds to those of design.json, whose bench entry
# already holds the twelve runs that the sign-off accepts
BENCH_DIRECTED ?= +test=reload;+test=workload_worst

BENCH_BINARY  := $(BENCH_DIR)/obj/$(BENCH_TOP)

.PHONY: bench bench-build bench-one

# ============================================================================
# Build
# ============================================================================

bench-build:
	@test -n "$(strip $(BENCH_RTL))" && test -n "$(strip $(BENCH_FILES))" \
	  || { echo "bench: no RTL or bench files (is $(DESIGN_JSON) there?)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(addprefix -I,$(BENCH_INC) $(patsubst %/,%,$(sort $(dir $(BENCH_RTL) $(BENCH_FILES))))) \
	  $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# ============================================================================
# Runs
# ============================================================================

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
# Lines that begin with "- " are Verilator's own closing report.
BENCH_LAST = grep -v '^- ' $(1) | tail -n 1

bench: bench-build
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs (is $(DESIGN_JSON) there?)"; exit 1; }
	@passed=0; failed=0; runs='$(BENCH_RUNS)$(if $(strip $(BENCH_DIRECTED)),;$(BENCH_DIRECTED))'; IFS=';'; \
	for run in $$runs; do \
	  test=$$(echo $$run | tr -d '+' | tr ' =' '_-'); \
	  log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  IFS=' '; $(BENCH_BINARY) +verilator+seed+$(BENCH_SEED) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; IFS=';'; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$($(call BENCH_LAST,$$log))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf "%-20s %-4s %6.1f s  %s\n" $$test $$verdict $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench-one: bench-build
	@test -n "$(TEST)" || { echo "bench-one: give TEST=name"; exit 1; }
	$(BENCH_BINARY) +verilator+seed+$(BENCH_SEED) +test=$(TEST) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/$(TEST).log
	@[ "$$($(call BENCH_LAST,$(BENCH_DIR)/$(TEST).log))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$(TEST).log

include tb/fourstate/fourstate.mk
