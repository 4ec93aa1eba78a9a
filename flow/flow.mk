# ============================================================================
# flow.mk : ORFS stages of the tile and the top
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow

include $(PROJECT_ROOT)/flow/outline.mk

NUM_CORES    ?= 4
FLOW_VARIANT ?= base

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. Yosys
# maps every flop to DFFHQx4 otherwise, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_WORK := $(PROJECT_ROOT)/build/ekf_tile
TOP_WORK  := $(PROJECT_ROOT)/build/norris_ekf

# Each stage's database is kept under a stable name, beside the variant's own
TILE_SAVED := $(TILE_WORK)$(if $(filter base,$(FLOW_VARIANT)),,/$(FLOW_VARIANT))
TOP_SAVED  := $(TOP_WORK)$(if $(filter base,$(FLOW_VARIANT)),,/$(FLOW_VARIANT))

TILE_RESULTS := $(TILE_WORK)/results/asap7/ekf_tile/$(FLOW_VARIANT)
TOP_RESULTS  := $(TOP_WORK)/results/asap7/norris_ekf/$(FLOW_VARIANT)
TILE_VIEWS   := $(TILE_WORK)/views/$(FLOW_VARIANT)

# Stage from which the tile's views are written
TILE_ABSTRACT_STAGE ?= 6_final

ORFS_TILE = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/tile/config.mk \
  WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

ORFS_TOP = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  TILE_VIEWS=$(TILE_VIEWS) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-do-eco tile-do-eco-ports tile-do-eco-buffers tile-eco-parasitics tile-final tile-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-route top-detail top-net-names top-eco top-eco-parasitics top-do-eco top-fix top-fix-parasitics top-do-fix top-do-reroute top-eco-final top-do-eco-final top-eco-final-2 top-eco-final-3 top-final top-do-final
.PHONY: tile-gds top-gds

# A single stage from the saved database before it, with no rebuild of earlier stages
# (make tile-do-cts, tile-do-grt, tile-do-route, tile-do-finish, tile-do-gds)
tile-do-%:
	$(ORFS_TILE) do-$*

top-do-%:
	$(ORFS_TOP) do-$*
.PHONY: check-floorplan check-floorplan-top check-floorplan-fails check-floorplan-top-fails

# ============================================================================
# Tile
# ============================================================================

tile-synth:
	$(ORFS_TILE) synth
	mkdir -p $(TILE_SAVED)
	cp $(TILE_RESULTS)/1_synth.odb $(TILE_SAVED)/synth.odb
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_SAVED)/synth.v

tile-floorplan: tile-synth
	$(ORFS_TILE) floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $(TILE_SAVED)/floorplan.odb

tile-place: tile-floorplan
	$(ORFS_TILE) place
	cp $(TILE_RESULTS)/3_place.odb $(TILE_SAVED)/placed.odb

tile-cts: tile-place
	$(ORFS_TILE) cts
	cp $(TILE_RESULTS)/4_cts.odb $(TILE_SAVED)/cts.odb

tile-route: tile-cts
	$(ORFS_TILE) route
	cp $(TILE_RESULTS)/5_route.odb $(TILE_SAVED)/routed.odb

# The routed tile is repaired by a scripted ECO before the final stage, as the top is.
tile-final: tile-route
	$(MAKE) tile-do-eco
	$(ORFS_TILE) finish
	cp $(TILE_RESULTS)/6_final.odb $(TILE_SAVED)/final.odb

# The routed tile's setup repair by threshold swaps alone, from the saved routed database
# and sign-off's extraction of it, made from a final database before the ECO. No net is
# routed again.
tile-do-eco:
	cp $(TILE_RESULTS)/5_route.odb $(TILE_SAVED)/routed_pre_eco.odb
	$(MAKE) tile-eco-parasitics
	$(ORFS_TILE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tile/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(TILE_SAVED)/routed_pre_eco.odb
	$(ORFS_TILE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tile/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply \
	  ECO_INPUT=$(TILE_SAVED)/routed_pre_eco.odb
	cp $(TILE_RESULTS)/5_route.odb $(TILE_SAVED)/routed_swapped.odb
	$(MAKE) tile-do-eco-ports

# Every scan_out port driven through a buffer of its own, on the routed tile after the
# swaps; every signal net is routed again.
tile-do-eco-ports:
	$(ORFS_TILE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tile/eco_ports.tcl RUN_LOG_NAME_STEM=5_5_eco_ports \
	  ECO_INPUT=$(TILE_SAVED)/routed_swapped.odb
	cp $(TILE_RESULTS)/5_route.odb $(TILE_SAVED)/routed.odb

# The buffer ECO (slew splits, resizing, setup and hold buffers), whose detailed route
# starts again from every net's global route, for misses that swaps can't mend
tile-do-eco-buffers:
	$(ORFS_TILE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_buffers \
	  ECO_INPUT=$(TILE_SAVED)/routed_pre_eco.odb
	cp $(TILE_RESULTS)/5_route.odb $(TILE_SAVED)/routed.odb

tile-eco-parasitics:
	$(ORFS_TILE) do-finish
	signoff run $(PROJECT_ROOT)/signoff/ekf_tile.toml --only parasitics \
	  --out $(PROJECT_ROOT)/build/signoff/ekf_tile.preeco -j $(NUM_CORES)

# Each corner's view is written in a session of its own: with both loaded, the fast
# view would carry the slow clock-to-output and hide hold misses at the top.
tile-abstract:
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
	  $(ORFS_TILE) run CORNERS=$$corner RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) \
	    ABSTRACT_VIEWS=$(TILE_VIEWS) FLOW_ABSTRACT_VIEW=1 || exit 1; \
	done

# ============================================================================
# Top
# ============================================================================

top-synth:
	$(ORFS_TOP) synth
	mkdir -p $(TOP_SAVED)
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_SAVED)/synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_SAVED)/synth.v

top-floorplan: top-synth
	$(ORFS_TOP) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_SAVED)/floorplan.odb

top-place: top-floorplan
	$(ORFS_TOP) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_SAVED)/placed.odb

top-cts: top-place
	$(ORFS_TOP) cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_SAVED)/cts.odb

top-route: top-cts
	$(ORFS_TOP) route
	$(MAKE) top-net-names
	cp $(TOP_RESULTS)/5_route.odb $(TOP_SAVED)/routed_pre_eco.odb

# Detailed route alone, from the saved global route
top-detail:
	$(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) top-net-names
	cp $(TOP_RESULTS)/5_route.odb $(TOP_SAVED)/routed_pre_eco.odb

# The hand-built clock nets take names apart from their buffers' before extraction
top-net-names:
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/net_names.tcl RUN_LOG_NAME_STEM=5_3_net_names

# The routed top is repaired by a scripted ECO before the final stage. The ECO reads
# sign-off's extraction of the routed top, made from a final database before the ECO.
top-eco: top-route
	$(MAKE) top-eco-parasitics
	$(MAKE) top-do-eco

top-eco-parasitics:
	$(ORFS_TOP) do-finish
	signoff run $(PROJECT_ROOT)/signoff/norris_ekf.toml --only parasitics \
	  --out $(PROJECT_ROOT)/build/signoff/norris_ekf.preeco -j $(NUM_CORES)

# The ECO alone, from the routed database before it
top-do-eco:
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$(ECO_LOG_SUFFIX) \
	  ECO_INPUT=$(TOP_SAVED)/routed_pre_eco.odb
	$(ORFS_TOP) run CORNERS=fast RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold$(ECO_LOG_SUFFIX)
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_shift.tcl RUN_LOG_NAME_STEM=5_5_eco_shift$(ECO_LOG_SUFFIX)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_SAVED)/routed.odb

# Hold repair on sign-off's extraction of the routed top after its ECO, one mode a
# session, and a route of the changed nets (eco_fix.tcl)
top-fix: top-eco
	$(MAKE) top-fix-parasitics
	$(MAKE) top-do-fix

top-fix-parasitics:
	$(ORFS_TOP) do-finish
	signoff run $(PROJECT_ROOT)/signoff/norris_ekf.toml --only parasitics \
	  --out $(PROJECT_ROOT)/build/signoff/norris_ekf.prefix -j $(NUM_CORES)

top-do-fix:
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_fix_func ECO_FIX_MODE=func
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=5_7_fix_shift ECO_FIX_MODE=shift
	cp $(TOP_RESULTS)/5_route.odb $(TOP_SAVED)/routed.odb

# The fix stage's full route alone, on its written database (eco_reroute.tcl)
top-do-reroute:
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_reroute.tcl RUN_LOG_NAME_STEM=5_8_reroute
	cp $(TOP_RESULTS)/5_route.odb $(TOP_SAVED)/routed.odb

# The last ECO on sign-off's extraction and drop map of the routed top after its fix stage
# (eco_final.tcl). Run 056 read them from its whole sign-off's folder; this target's own
# --only run of the two checks has not been run yet.
top-eco-final: top-fix
	$(call eco_final_inputs,prefinal,parasitics$(COMMA)ir)
	$(MAKE) top-do-eco-final

# The inputs of a round of the last ECO: the final stage, then sign-off's extraction (and
# drop map where the checks name ir) into build/signoff/norris_ekf.FOLDER.
# $(call eco_final_inputs,FOLDER,CHECKS)
COMMA := ,
ECO_FINAL_ROUNDS = $(PROJECT_ROOT)/build/signoff/norris_ekf
define eco_final_inputs
$(ORFS_TOP) do-finish
	signoff run $(PROJECT_ROOT)/signoff/norris_ekf.toml --only $(2) --out $(ECO_FINAL_ROUNDS).$(1) -j $(NUM_CORES)
endef

# The last ECO alone
top-do-eco-final:
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/eco_final.tcl RUN_LOG_NAME_STEM=5_9_eco_final
	cp $(TOP_RESULTS)/5_route.odb $(TOP_SAVED)/routed.odb

# A second round of the last ECO, on sign-off's extraction and drop map of the final
# database after the first (run 060: setup -2.0 ps at 2 endpoints there, where the first
# round's own view read +8.7 ps; run 061: 2.02% of VDD drop beside the first round's skew
# buffers, which the second round moved out of it).
top-eco-final-2:
	$(call eco_final_inputs,prefinal2,parasitics$(COMMA)ir)
	$(MAKE) top-do-eco-final ECO_FINAL_SPEF_DIR=$(ECO_FINAL_ROUNDS).prefinal2/parasitics \
	  ECO_FINAL_IR_CSV=$(ECO_FINAL_ROUNDS).prefinal2/ir/VDD.voltage.csv

# A third round on the extraction of the database after the second, with no clock buffer
# moved (drop limit 100%): the moved buffers' nets keep the extraction from before the
# move until they are routed, so the second round cannot see what the move does to their
# registers. Run 061's second round moved four clock buffers up to 20 um out of the drop,
# and sign-off then read hold -38.0 ps at three scan inputs below one of them. Its hold
# repair takes a margin of 8 ps: with the stage's 3 ps, a first start of that round ended
# at +0.7 ps on its own estimates.
top-eco-final-3:
	$(call eco_final_inputs,prefinal3,parasitics)
	$(MAKE) top-do-eco-final ECO_FINAL_SPEF_DIR=$(ECO_FINAL_ROUNDS).prefinal3/parasitics \
	  ECO_FINAL_IR_CSV=$(ECO_FINAL_ROUNDS).prefinal2/ir/VDD.voltage.csv ECO_FINAL_IR_DROP=100 \
	  ECO_FINAL_HOLD_REPAIR_MARGIN=8

top-final: top-eco-final
	$(MAKE) top-eco-final-2
	$(MAKE) top-eco-final-3
	$(MAKE) top-do-final

# The final stage alone, on the routed database after the last ECO, with no rebuild of
# earlier stages: ORFS's own 'finish' target rebuilds from synthesis once the settings
# file is newer than its results (run 060).
top-do-final:
	$(ORFS_TOP) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_SAVED)/final.odb

# ============================================================================
# Floorplan checks
# ============================================================================

CHECK_FLOORPLAN = openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

check-floorplan:
	CHECK_DB=$(TILE_SAVED)/placed.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/tile/config.mk \
	  CHECK_TARGETS=$(PROJECT_ROOT)/flow/tile/targets.tcl $(CHECK_FLOORPLAN)

check-floorplan-top:
	TILE_WIDTH=$(TILE_WIDTH) TILE_HEIGHT=$(TILE_HEIGHT) CHECK_DB=$(TOP_SAVED)/placed.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk \
	  CHECK_TARGETS=$(PROJECT_ROOT)/flow/top/targets.tcl $(CHECK_FLOORPLAN)

# The packet pins moved to the wrong edges in the targets must stop the check, and for
# that reason rather than another.
check-floorplan-fails:
	@if CHECK_DB=$(TILE_SAVED)/placed.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/tile/config.mk \
	    CHECK_TARGETS=$(PROJECT_ROOT)/tests/cases/floorplan_pin_wrong_side.tcl \
	    $(CHECK_FLOORPLAN) > $(TILE_SAVED)/floorplan_wrong_side.log 2>&1; then \
	  echo "check-floorplan passed a tile with its packet pins on the wrong edges"; exit 1; \
	fi
	@grep 'FAIL .*pins off target' $(TILE_SAVED)/floorplan_wrong_side.log || \
	  { echo "check-floorplan failed for another reason"; cat $(TILE_SAVED)/floorplan_wrong_side.log; exit 1; }

# A south tile moved east to a 10.1 um channel must stop the top's check, among its
# failures for that channel.
CHECK_WIDE_CHANNEL = $(PROJECT_ROOT)/tests/cases/floorplan_wide_channel.tcl

check-floorplan-top-fails:
	@if TILE_WIDTH=$(TILE_WIDTH) TILE_HEIGHT=$(TILE_HEIGHT) CHECK_DB=$(TOP_SAVED)/placed.odb \
	    CHECK_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk CHECK_TARGETS=$(PROJECT_ROOT)/flow/top/targets.tcl \
	    CHECK_CASE=$(CHECK_WIDE_CHANNEL) $(CHECK_FLOORPLAN) > $(TOP_SAVED)/floorplan_wide_channel.log 2>&1; then \
	  echo "check-floorplan-top passed a channel of 10.1 um"; exit 1; \
	fi
	@grep '^case: .* 10.1 um from ' $(TOP_SAVED)/floorplan_wide_channel.log && \
	  grep '^FAIL channels between columns .* 1 of 6 over 10.0 um or overlapping, first: 10.100 um' $(TOP_SAVED)/floorplan_wide_channel.log || \
	  { echo "check-floorplan-top failed the wide channel for another reason"; cat $(TOP_SAVED)/floorplan_wide_channel.log; exit 1; }
	@echo "PASS check_floorplan.tcl fails a south tile moved east to a 10.1 um channel"
