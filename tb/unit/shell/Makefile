# ============================================================================
# Makefile : tile shell unit bench with the behavioural engine
# ============================================================================

ROOT   := ../../..
BUILD  := $(ROOT)/build/unit/shell
TESTS  := lone order traffic

SOURCES := shell_tb_pkg.sv \
           ekf_engine_standin.sv \
           $(ROOT)/rtl/lib/ekf_reset_pipe.sv \
           $(ROOT)/rtl/tile/ekf_pass_through.sv \
           $(ROOT)/rtl/tile/ekf_packet_receiver.sv \
           $(ROOT)/rtl/tile/ekf_packet_pool.sv \
           $(ROOT)/rtl/tile/ekf_slot_control.sv \
           $(ROOT)/rtl/tile/ekf_track_sender.sv \
           $(ROOT)/rtl/tile/ekf_tile.sv \
           shell_tb.sv

.PHONY: run reset lint clean

MULTIPLIERS := 4 6 8

run: $(foreach m,$(MULTIPLIERS),$(BUILD)/m$(m)/Vshell_tb)
	@failed=0; \
	for m in $(MULTIPLIERS); do \
	  for test in $(TESTS); do \
	    echo "== $$m multipliers, $$test"; \
	    $(BUILD)/m$$m/Vshell_tb +test=$$test +seed=1 > $(BUILD)/m$$m/$$test.log 2>&1; \
	    grep 'BENCH\|FIGURE\|tracks' $(BUILD)/m$$m/$$test.log; \
	    grep -v '^- ' $(BUILD)/m$$m/$$test.log | tail -1 | grep -q '^BENCH PASS' || failed=1; \
	  done; \
	done; \
	exit $$failed

$(BUILD)/m%/Vshell_tb: $(SOURCES)
	mkdir -p $(BUILD)/m$*
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -GMULTIPLIERS=$* --top-module shell_tb -Mdir $(BUILD)/m$* $(SOURCES) > $(BUILD)/m$*/build.log

reset: $(filter-out shell_tb.sv,$(SOURCES)) shell_reset_tb.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/shell_reset.vvp $^
	vvp -n $(BUILD)/shell_reset.vvp > $(BUILD)/shell_reset.log
	grep 'BENCH' $(BUILD)/shell_reset.log
	grep -v 'finish called' $(BUILD)/shell_reset.log | tail -1 | grep -q '^BENCH PASS'

lint:
	verilator --lint-only -Wall --top-module ekf_tile shell_tb_pkg.sv ekf_engine_standin.sv \
	  $(filter $(ROOT)/rtl/%,$(SOURCES))

clean:
	rm -rf $(BUILD)
