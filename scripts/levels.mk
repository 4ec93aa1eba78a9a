# ============================================================================
# levels.mk : flat timing, clock arrivals and SLVT share of both levels
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
PYTHON       ?= python3

LEVELS             = $(PYTHON) $(PROJECT_ROOT)/scripts/levels.py
LEVELS_OUT         = $(PROJECT_ROOT)/build/levels
LEVELS_TILE        = $(PROJECT_ROOT)/build/ekf_tile/results/asap7/ekf_tile/$(FLOW_VARIANT)/6_final
LEVELS_TOP         = $(PROJECT_ROOT)/build/norris_ekf/results/asap7/norris_ekf/$(FLOW_VARIANT)/6_final
LEVELS_CONSTRAINTS = $(PROJECT_ROOT)/constraints/norris_ekf

LEVELS_TIMEOUT ?= 3600
LEVELS_THREADS ?= 2

.PHONY: flat-timing clock-report slvt-share levels-fails

# ============================================================================
# Libraries
# ============================================================================

# The platform's corner lists, as the top's settings give them. The tile's own view is
# left out, because the flat run links the tile's netlist instead.
LEVELS_PRINT = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk FLOW_VARIANT=$(FLOW_VARIANT)

levels_liberty = $(filter-out %/ekf_tile_$(1).lib, \
  $(shell $(LEVELS_PRINT) print-$(shell echo $(1) | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*: //p'))

# ============================================================================
# Flat sessions
# ============================================================================

# Sign-off's extraction of each level, the slow file for setup and the fast one for hold.
# The flow's own SPEF is a single corner's.
LEVELS_TILE_PARASITICS = $(PROJECT_ROOT)/build/signoff/ekf_tile/parasitics
LEVELS_TOP_PARASITICS  = $(PROJECT_ROOT)/build/signoff/norris_ekf/parasitics
levels_spef            = $(if $(filter slow,$(1)),SS,FF)

# Flat session at one corner
levels_flat = LEVELS_TILE_NETLIST=$(LEVELS_TILE).v LEVELS_TILE_SPEF=$(LEVELS_TILE_PARASITICS)/$(call levels_spef,$(1)).spef \
  LEVELS_TOP_NETLIST=$(LEVELS_TOP).v LEVELS_TOP_SPEF=$(LEVELS_TOP_PARASITICS)/$(call levels_spef,$(1)).spef \
  LEVELS_WORK=$(LEVELS_OUT)/liberty \
  sta -no_splash -threads $(LEVELS_THREADS) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl

LEVELS_TILES   = $(foreach row,0 1,$(foreach column,0 1 2 3,u_tile_r$(row)_c$(column)))
LEVELS_CLASSES = all tile_to_tile tile_to_spine spine_to_tile within_spine within_tile unclassified
LEVELS_PATHS   = $(filter-out all unclassified,$(LEVELS_CLASSES))

# Each mode at both corners: setup at slow and hold at fast. Clock arrivals in func alone.
LEVELS_SESSIONS = func_slow func_fast shift_slow shift_fast

levels_mode   = $(word 1,$(subst _, ,$(1)))
levels_corner = $(word 2,$(subst _, ,$(1)))

$(LEVELS_OUT)/flat_%.log: $(LEVELS_TILE).v $(LEVELS_TOP).v \
                          $(foreach corner,SS FF,$(LEVELS_TILE_PARASITICS)/$(corner).spef $(LEVELS_TOP_PARASITICS)/$(corner).spef) \
                          $(LEVELS_CONSTRAINTS)/func.sdc $(LEVELS_CONSTRAINTS)/shift.sdc \
                          $(PROJECT_ROOT)/scripts/flat_timing.tcl
	$(LEVELS) run --timeout $(LEVELS_TIMEOUT) --log $@ -- \
	  env LEVELS_MODE=$(call levels_mode,$*) LEVELS_CORNER=$(call levels_corner,$*) \
	  LEVELS_SDC=$(LEVELS_CONSTRAINTS)/$(call levels_mode,$*).sdc \
	  LEVELS_LIBERTY="$(call levels_liberty,$(call levels_corner,$*))" $(call levels_flat,$(call levels_corner,$*))

# Each session holds about 10 GB, so the sessions run one after the other even under -j
$(LEVELS_OUT)/flat_func_fast.log:   | $(LEVELS_OUT)/flat_func_slow.log
$(LEVELS_OUT)/flat_shift_slow.log:  | $(LEVELS_OUT)/flat_func_fast.log
$(LEVELS_OUT)/flat_shift_fast.log:  | $(LEVELS_OUT)/flat_shift_slow.log

LEVELS_FLAT_EXPECT = --expect unannotated_drivers --expect scan_enable_not_held \
  --expect unclocked_registers $(foreach class,$(LEVELS_CLASSES),--expect '(setup|hold)_$(class)')
LEVELS_FLAT_JUDGE  = $(LEVELS) judge --sections inputs,timing $(LEVELS_FLAT_EXPECT) \
  $(foreach class,$(LEVELS_PATHS),--expect-path '(setup|hold)_$(class)')

# The summary is written before the judge, so that a failing run is recorded too.
flat-timing: $(foreach session,$(LEVELS_SESSIONS),$(LEVELS_OUT)/flat_$(session).log)
	$(LEVELS) summary --root $(PROJECT_ROOT) --out $(PROJECT_ROOT)/runs/flat_timing.txt \
	  --command "make flat-timing LEVELS_THREADS=$(LEVELS_THREADS)" $(LEVELS_FLAT_EXPECT) $^
	$(LEVELS_FLAT_JUDGE) $^

clock-report: $(LEVELS_OUT)/flat_func_slow.log $(LEVELS_OUT)/flat_func_fast.log
	$(LEVELS) judge --sections clocks \
	  --expect clk_skew --expect axi_clk_skew --expect axi_clk_insertion_top \
	  --expect clk_insertion_top --expect clk_insertion_srams \
	  $(foreach tile,$(LEVELS_TILES),--expect clk_insertion_$(tile) --expect tile_insertion_$(tile)) \
	  --expect tile_pin_arrival --expect tile_pin_spread $^

# ============================================================================
# SLVT share
# ============================================================================

slvt-share:
	$(LEVELS) run --timeout 600 --log $(LEVELS_OUT)/slvt_share.log --judge slvt --expect share -- \
	  env LEVELS_TILE_DB=$(LEVELS_TILE).odb LEVELS_TOP_DB=$(LEVELS_TOP).odb \
	  openroad -no_splash -no_init -threads 1 -exit $(PROJECT_ROOT)/scripts/slvt_share.tcl

# ============================================================================
# Failing cases
# ============================================================================

LEVELS_CASES      = $(PROJECT_ROOT)/tests/cases
LEVELS_WRONG_BARS = $(LEVELS_CASES)/levels_wrong_bars.tcl
LEVELS_FUNC_FAST  = LEVELS_MODE=func LEVELS_CORNER=fast LEVELS_SDC=$(LEVELS_CONSTRAINTS)/func.sdc \
  LEVELS_LIBERTY="$(call levels_liberty,fast)"

# Each case must stop its script, and for the reason it was built for.
levels-fails:
	@mkdir -p $(LEVELS_OUT)
	@if $(LEVELS) run --timeout 600 --log $(LEVELS_OUT)/fails_no_spef.log -- \
	    env $(LEVELS_FUNC_FAST) $(subst $(LEVELS_TILE_PARASITICS)/FF.spef,$(LEVELS_OUT)/absent.spef,$(call levels_flat,fast)) \
	    > $(LEVELS_OUT)/fails_no_spef.out 2>&1; then \
	  echo "flat_timing.tcl ran without the tile's SPEF"; exit 1; \
	fi
	@grep -q 'ERROR input LEVELS_TILE_SPEF' $(LEVELS_OUT)/fails_no_spef.log.partial || \
	  { echo "flat_timing.tcl failed without the tile's SPEF for another reason"; \
	    cat $(LEVELS_OUT)/fails_no_spef.out; exit 1; }
	@echo "PASS flat_timing.tcl stops without the tile's SPEF"
	@if $(LEVELS_FLAT_JUDGE) $(LEVELS_CASES)/levels_flat_no_class.txt \
	    > $(LEVELS_OUT)/fails_no_class.out 2>&1; then \
	  echo "levels.py passed a log without the spine-to-tile class"; exit 1; \
	fi
	@test "$$(grep -c '^FAIL' $(LEVELS_OUT)/fails_no_class.out)" = 2 && \
	  grep -qxF "FAIL $(LEVELS_CASES)/levels_flat_no_class.txt has no figure (setup|hold)_spine_to_tile" \
	    $(LEVELS_OUT)/fails_no_class.out && \
	  grep -qxF "FAIL $(LEVELS_CASES)/levels_flat_no_class.txt has no path (setup|hold)_spine_to_tile" \
	    $(LEVELS_OUT)/fails_no_class.out || \
	  { echo "levels.py failed the log without the spine-to-tile class for another reason"; \
	    cat $(LEVELS_OUT)/fails_no_class.out; exit 1; }
	@echo "PASS levels.py fails a log without the spine-to-tile class"
	@if $(LEVELS_FLAT_JUDGE) $(LEVELS_CASES)/levels_flat_cut_path.txt \
	    > $(LEVELS_OUT)/fails_cut_path.out 2>&1; then \
	  echo "levels.py passed a log with a cut path line"; exit 1; \
	fi
	@test "$$(grep -c '^FAIL' $(LEVELS_OUT)/fails_cut_path.out)" = 1 && \
	  grep -q '^FAIL .*levels_flat_cut_path.txt: unread line [0-9]*: PATH timing' \
	    $(LEVELS_OUT)/fails_cut_path.out || \
	  { echo "levels.py failed the log with a cut path line for another reason"; \
	    cat $(LEVELS_OUT)/fails_cut_path.out; exit 1; }
	@echo "PASS levels.py fails a log with a cut path line"
	@if LEVELS_BARS=$(LEVELS_WRONG_BARS) $(LEVELS) run --timeout 600 \
	    --log $(LEVELS_OUT)/fails_slvt.log --judge slvt -- \
	    env LEVELS_TILE_DB=$(LEVELS_TILE).odb LEVELS_TOP_DB=$(LEVELS_TOP).odb \
	    openroad -no_splash -no_init -threads 1 -exit $(PROJECT_ROOT)/scripts/slvt_share.tcl \
	    > $(LEVELS_OUT)/fails_slvt.out 2>&1; then \
	  echo "slvt_share.tcl passed a bar of 0%"; exit 1; \
	fi
	@grep -q '^FAIL slvt ekf_tile share' $(LEVELS_OUT)/fails_slvt.out || \
	  { echo "slvt_share.tcl failed the wrong bar for another reason"; \
	    cat $(LEVELS_OUT)/fails_slvt.out; exit 1; }
	@echo "PASS slvt_share.tcl fails a bar of 0%"
	@if LEVELS_BARS=$(LEVELS_WRONG_BARS) $(LEVELS) run --timeout $(LEVELS_TIMEOUT) \
	    --log $(LEVELS_OUT)/fails_bars.log --judge inputs,timing,clocks -- \
	    env $(LEVELS_FUNC_FAST) $(call levels_flat,fast) \
	    > $(LEVELS_OUT)/fails_bars.out 2>&1; then \
	  echo "flat_timing.tcl passed the wrong bars"; exit 1; \
	fi
	@grep -q '^FAIL timing func_fast hold_all' $(LEVELS_OUT)/fails_bars.out && \
	  grep -q '^FAIL timing func_fast hold_within_tile' $(LEVELS_OUT)/fails_bars.out && \
	  grep -q '^FAIL clocks func_fast tile_insertion_' $(LEVELS_OUT)/fails_bars.out || \
	  { echo "flat_timing.tcl failed the wrong bars for another reason"; \
	    cat $(LEVELS_OUT)/fails_bars.out; exit 1; }
	@echo "PASS flat_timing.tcl fails a hold bar of 1000 ps and a tile insertion bar of 20 ps"
