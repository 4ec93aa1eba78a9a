# ============================================================================
# fourstate.mk : four-state reset simulation of the RTL with Icarus
# ============================================================================

FOURSTATE_DIR     ?= build/fourstate
FOURSTATE_BENCH   ?= tb/fourstate/norris_ekf_fourstate_tb.sv
FOURSTATE_RTL     ?= $(BENCH_RTL) $(filter-out tb/%,$(BENCH_FILES))
FOURSTATE_INC     ?= $(BENCH_INC)
FOURSTATE_FAULTY  ?= tests/cases/fourstate_unreset/norris_ekf.sv

# Power-on reset of the documented minimum length (Interface, section 2.2), and one
# edge shorter for the self-test
FOURSTATE_RESET_EDGES ?= 7
FOURSTATE_SHORT_EDGES ?= $(shell expr $(FOURSTATE_RESET_EDGES) - 1)

.PHONY: fourstate fourstate-selftest fourstate-short-reset

# Icarus cannot read the tile's unpacked array parameters, so Yosys first
# elaborates the RTL and writes it out as plain Verilog, with no reset or
# initial value added. $(1): run name, $(2): sources, $(3): reset edges.
define FOURSTATE_RUN
	@for tool in yosys iverilog vvp; do \
	  command -v $$tool >/dev/null || { echo "fourstate: $$tool missing"; exit 1; }; \
	done
	@test -n "$(strip $(2))" || { echo "fourstate: no RTL files (is $(DESIGN_JSON) there?)"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)
	yosys -q -l $(FOURSTATE_DIR)/$(1).yosys.log \
	  -p "read_slang $(addprefix -I,$(FOURSTATE_INC)) $(2) --top norris_ekf --best-effort-hierarchy" \
	  -p "proc; opt -purge; write_verilog -noattr $(FOURSTATE_DIR)/$(1).v" > /dev/null 2>&1 \
	  || { tail -20 $(FOURSTATE_DIR)/$(1).yosys.log; echo "fourstate: $(1) did not elaborate"; exit 1; }
	iverilog -g2012 -o $(FOURSTATE_DIR)/$(1).vvp -s norris_ekf_fourstate_tb \
	  -Pnorris_ekf_fourstate_tb.RESET_EDGES=$(3) \
	  $(FOURSTATE_DIR)/$(1).v $(FOURSTATE_BENCH) > $(FOURSTATE_DIR)/$(1).build.log 2>&1 \
	  || { tail -20 $(FOURSTATE_DIR)/$(1).build.log; echo "fourstate: $(1) did not build"; exit 1; }
	vvp -n $(FOURSTATE_DIR)/$(1).vvp > $(FOURSTATE_DIR)/$(1).log 2>&1 || true
	@grep FOURSTATE $(FOURSTATE_DIR)/$(1).log | head -20
endef

fourstate:
	$(call FOURSTATE_RUN,rtl,$(FOURSTATE_RTL),$(FOURSTATE_RESET_EDGES))
	@grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/rtl.log && ! grep -q "FOURSTATE FAIL" $(FOURSTATE_DIR)/rtl.log \
	  || { echo "fourstate: FAIL"; exit 1; }

# The stand-in top leaves seed_ready unreset, so this run must fail.
fourstate-selftest:
	$(call FOURSTATE_RUN,faulty,$(FOURSTATE_FAULTY),$(FOURSTATE_RESET_EDGES))
	@grep -q "FOURSTATE FAIL.*seed_ready" $(FOURSTATE_DIR)/faulty.log && ! grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/faulty.log \
	  || { echo "fourstate-selftest: the unreset stand-in was not caught"; exit 1; }
	@echo "fourstate-selftest: the unreset stand-in was caught"

# A power-on reset one edge shorter than the minimum leaves the core reset stage
# unknown in four-state simulation, so this run must fail.
fourstate-short-reset:
	$(call FOURSTATE_RUN,short,$(FOURSTATE_RTL),$(FOURSTATE_SHORT_EDGES))
	@grep -q "FOURSTATE FAIL" $(FOURSTATE_DIR)/short.log && ! grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/short.log \
	  || { echo "fourstate-short-reset: a reset of $(FOURSTATE_SHORT_EDGES) edges was not caught"; exit 1; }
	@echo "fourstate-short-reset: a reset of $(FOURSTATE_SHORT_EDGES) edges was caught"
