# ============================================================================
# Makefile : engine unit benches under Verilator
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/engine
VECTORS   := $(BUILD)/vectors
RTL       := $(ROOT)/rtl/tile
THREADS   := 4
VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style

PACKAGES  := $(RTL)/ekf_issue_pkg.sv $(RTL)/ekf_tables_pkg.sv
MULT      := $(RTL)/ekf_adder.sv $(RTL)/ekf_csa.sv $(RTL)/ekf_booth.sv $(RTL)/ekf_shifter_full.sv \
             $(RTL)/ekf_shifter_fixed.sv $(RTL)/ekf_mult.sv
UNITS     := $(MULT) $(RTL)/ekf_alu.sv $(RTL)/ekf_alu_exponent.sv \
             $(RTL)/ekf_recip.sv $(RTL)/ekf_sincos.sv $(RTL)/ekf_slot_registers.sv
ENGINE    := $(PACKAGES) $(UNITS) $(RTL)/ekf_engine.sv

count = $(shell awk '$$1 == $(1) {print $$$(2)}' $(VECTORS)/counts.txt)

.PHONY: all units engine vectors lint mult recip sincos engine4 engine6 engine8

all: units engine

units: mult recip sincos

engine: engine6 engine8

# ============================================================================
# Vectors from the model
# ============================================================================

vectors: $(VECTORS)/counts.txt

$(VECTORS)/counts.txt: gen_vectors.py $(ROOT)/model/ekf_step.py
	python3 gen_vectors.py --out $(VECTORS)

# ============================================================================
# Function units
# ============================================================================

mult: vectors
	$(VERILATOR) --top-module ekf_mult_tb --Mdir $(BUILD)/obj_mult $(PACKAGES) $(MULT) ekf_mult_tb.sv
	$(BUILD)/obj_mult/Vekf_mult_tb +vectors=$(VECTORS)/mult.hex +count=$$(wc -l < $(VECTORS)/mult.hex) | tee $(BUILD)/mult.log
	grep -q '^PASS' $(BUILD)/mult.log

recip: vectors
	$(VERILATOR) --top-module ekf_recip_tb --Mdir $(BUILD)/obj_recip $(PACKAGES) $(RTL)/ekf_csa.sv $(RTL)/ekf_recip.sv \
	    ekf_recip_tb.sv
	$(BUILD)/obj_recip/Vekf_recip_tb +vectors=$(VECTORS)/recip.hex +count=$$(wc -l < $(VECTORS)/recip.hex) | tee $(BUILD)/recip.log
	grep -q '^PASS' $(BUILD)/recip.log

sincos: vectors
	$(VERILATOR) --top-module ekf_sincos_tb --Mdir $(BUILD)/obj_sincos $(PACKAGES) $(RTL)/ekf_csa.sv $(RTL)/ekf_booth.sv \
	    $(RTL)/ekf_sincos.sv ekf_sincos_tb.sv
	$(BUILD)/obj_sincos/Vekf_sincos_tb +vectors=$(VECTORS)/sincos.hex | tee $(BUILD)/sincos.log
	grep -q '^PASS' $(BUILD)/sincos.log

# ============================================================================
# Engine, interleaved slots
# ============================================================================

engine4 engine6 engine8: engine%: vectors
	$(VERILATOR) --top-module ekf_engine_tb -GMULTIPLIERS=$* --Mdir $(BUILD)/obj_engine$* $(ENGINE) ekf_engine_tb.sv
	$(BUILD)/obj_engine$*/Vekf_engine_tb +turns=$(VECTORS)/turns_$*.hex +results=$(VECTORS)/results_$*.hex \
	    +turn_count=$(call count,$*,2) +result_count=$(call count,$*,3) | tee $(BUILD)/engine$*.log
	grep -q '^PASS' $(BUILD)/engine$*.log

# ============================================================================
# Lint of the engine alone
# ============================================================================

lint:
	for m in 6 8; do verilator --lint-only -Wall -GMULTIPLIERS=$$m --top-module ekf_engine lint.vlt $(ENGINE) || exit 1; done
