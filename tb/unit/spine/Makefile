# ============================================================================
# Makefile : spine unit benches with behavioural tiles
# ============================================================================

ROOT   := ../../..
BUILD  := $(ROOT)/build/unit/spine
RTL    := $(addprefix $(ROOT)/,$(shell grep -v '^//' $(ROOT)/rtl/top/files.f))
MODELS := $(wildcard $(ROOT)/rtl/models/*.sv)

.PHONY: run lint clean

run: $(BUILD)/Vnorris_ekf_spine_tb $(BUILD)/Vekf_clock_gate_tb $(BUILD)/clock_gate.vvp
	@status=0; \
	for run in "$(BUILD)/Vnorris_ekf_spine_tb" "$(BUILD)/Vnorris_ekf_spine_tb +reset" \
	           "$(BUILD)/Vekf_clock_gate_tb" "vvp -n $(BUILD)/clock_gate.vvp"; do \
	  echo "== $$run"; \
	  $$run > $(BUILD)/run.log 2>&1; \
	  grep 'BENCH' $(BUILD)/run.log; \
	  grep -v '^- ' $(BUILD)/run.log | grep -v 'finish called' | tail -n 1 | grep -qx 'BENCH PASS' || status=1; \
	done; \
	exit $$status

$(BUILD)/Vnorris_ekf_spine_tb: $(RTL) $(MODELS) ekf_tile_model.sv norris_ekf_spine_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module norris_ekf_spine_tb -Mdir $(BUILD)/spine $(RTL) $(MODELS) \
	  ekf_tile_model.sv norris_ekf_spine_tb.sv > $(BUILD)/spine.log 2>&1
	cp $(BUILD)/spine/Vnorris_ekf_spine_tb $@

$(BUILD)/Vekf_clock_gate_tb: ekf_clock_gate_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ekf_clock_gate_tb \
	  -Mdir $(BUILD)/clock_gate $(ROOT)/rtl/lib/ekf_clock_gate.sv \
	  $(ROOT)/rtl/models/ICGx1_ASAP7_75t_R.sv ekf_clock_gate_tb.sv > $(BUILD)/clock_gate.log 2>&1
	cp $(BUILD)/clock_gate/Vekf_clock_gate_tb $@

$(BUILD)/clock_gate.vvp: ekf_clock_gate_tb.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $(ROOT)/rtl/lib/ekf_clock_gate.sv $(ROOT)/rtl/models/ICGx1_ASAP7_75t_R.sv \
	  ekf_clock_gate_tb.sv

# Warnings count only in the spine's own files, since the tile model is a bench.
lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module norris_ekf $(RTL) $(MODELS) \
	  ekf_tile_model.sv > $(BUILD)/lint.log 2>&1 || { cat $(BUILD)/lint.log; exit 1; }
	@! grep -E '^%(Warning|Error)[^:]*: (\.\./)*rtl/' $(BUILD)/lint.log
	@! grep -E '^%Error' $(BUILD)/lint.log
	@echo "lint clean"

clean:
	rm -rf $(BUILD)
