# ============================================================================
# config.mk : ORFS settings of the ekf_tile partition
# ============================================================================

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = ekf_tile
export DESIGN_NICKNAME = ekf_tile
export PLATFORM        = asap7

# ============================================================================
# Synthesis
# ============================================================================

TILE_VERILOG ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))

export VERILOG_FILES          = $(TILE_VERILOG)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/common/synth.tcl
export SDC_FILE               = $(PROJECT_ROOT)/constraints/ekf_tile/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export SYNTH_DONT_USE  = *_ASAP7_75t_SL
export ABC_AREA        = 0
export SYNTH_ARGS      = -noabc
export ADDER_MAP_FILE  =

# Keeping the hierarchy keeps the multipliers' module in their cell names, which the
# floorplan's placement region needs, and times better than flat on ASAP7.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Enables of fewer flops keep their multiplexer, since a gate costs more than it saves.
export CLOCK_GATE_MIN_FLOPS = 4

# The sine and cosine unit's residual tables (512 entries of 18 bits) are constant
# arrays, which Yosys counts as memories before it maps them to logic.
export SYNTH_MEMORY_MAX_BITS = 16384

# ============================================================================
# Corners
# ============================================================================

# The typical libraries serve only the tile's typical view, which power analysis reads.
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES)

# ============================================================================
# Floorplan
# ============================================================================

include $(PROJECT_ROOT)/flow/outline.mk

export DIE_AREA  = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(TILE_MARGIN) $(TILE_MARGIN) \
                   $(shell echo "$(TILE_WIDTH) - $(TILE_MARGIN)" | bc) \
                   $(shell echo "$(TILE_HEIGHT) - $(TILE_MARGIN)" | bc)

export FLOW_SCAN_EN_FREE   = 1
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/tile/floorplan.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/tile/pdn.tcl

# Pin groups and straps, shared by the floorplan and the power grid
export TILE_PIN_PITCH      = 0.192
export TILE_LINK_CENTRES   = 0.25 0.75
export TILE_BAND_BOTTOM    = 0.62
export TILE_M5_STRAP_PITCH = 5.4
export TILE_M6_STRAP_PITCH = 5.4
export TILE_STRAP_OFFSET   = 0.9

# The multipliers get no region for now. Fenced at 50%, their products lost 270 ps on
# the way to the slot registers, which are not registered at the multipliers' edge.
# Name their cells here (*u_mult*) to fence them again.
export TILE_MULTIPLIERS     =
export TILE_MULTIPLIER_UTIL = 0.5

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.66
# Density screen over the engine's control during global placement (floorplan.tcl),
# from the route's hotspot in run 037
export TILE_SCREEN            = 76 36 94 74
export TILE_SCREEN_DENSITY    = 70
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/tile/place.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/tile/regions.tcl
export SCAN_CHAINS            = 4

# ============================================================================
# Clock tree and repair
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/tile/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/tile/post_cts.tcl
# A flop farther than this from its leaf buffer after the tree (um) gets a buffer of its
# own (post_cts.tcl). The remote flop of run 044 failed the clock slew limit at 60 um.
export TILE_CLOCK_REACH       = 30
export TILE_CLOCK_LEAF_SPAN   = 40
export FLOW_SDC               = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15
# Sign-off's extraction of run 039's routed tile read -102.8 ps where the flow's view at
# global route read -81.3 (run 042's correlation), so the flow's repair after the tree and
# at global route aims 25 ps past zero. Its slew target is 20% under the limit, since
# the flow's view read load-pin slews below sign-off's.
export SETUP_SLACK_MARGIN     = 25
export SLEW_MARGIN            = 20
# Nets of more than 16 loads over more than 30 um are split by location after the tree
# (post_cts.tcl), and repair keeps those buffers. At placement such nets numbered 183.
export SKIP_BUFFER_REMOVAL    = 1
export SPLIT_GROUP_LOADS      = 16
export SPLIT_MIN_SPAN         = 30

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/tile/pre_grt.tcl
export TILE_M2_ADJUSTMENT     = 0.4
# The detailed route stops after 20 iterations, so that a run ends in bounded time; a
# violation left then stands in sign-off's DRC. Run 037 was at 91 after iteration 12.
export DETAILED_ROUTE_END_ITERATION = 20
# The routed tile's ECO (eco.tcl): sign-off's extraction before it, setup margin in ps
# and slew margin in percent for the nets that it adds, which are timed from placement
# (a placement estimate of the whole routed tile read -2.2 ps where the extraction reads
# -102.8, run 042), and the most loads a split leaves on one buffer
export ECO_SPEF_DIR        = $(PROJECT_ROOT)/build/signoff/ekf_tile.preeco/parasitics
export ECO_SETUP_MARGIN    = 20
export ECO_SLEW_MARGIN     = 20
export ECO_GROUP_LOADS     = 12
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/common/route_cleanup.tcl
