# ============================================================================
# config.mk : ORFS settings of the norris_ekf top level
# ============================================================================

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = norris_ekf
export DESIGN_NICKNAME = norris_ekf
export PLATFORM        = asap7

# ============================================================================
# Macros
# ============================================================================

TILE_VIEWS ?= $(PROJECT_ROOT)/build/ekf_tile/views/base
MEMORIES    = fakeregfile_128x64 fakeram_256x64 fakeram7_256x32

MEMORY_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# The tile is a black box in synthesis, known by its view's Liberty.
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(TILE_VIEWS)/ekf_tile.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(TILE_VIEWS)/ekf_tile_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# The tile's layout is merged into the top's GDS.
TILE_GDS ?= $(PROJECT_ROOT)/build/ekf_tile/results/asap7/ekf_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# ============================================================================
# Synthesis
# ============================================================================

# The SRAM models under rtl/models are for simulation only, and the macros come from
# Liberty, as the tile does.
TOP_VERILOG ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
               $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))

export VERILOG_FILES          = $(TOP_VERILOG)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/common/synth.tcl
export SDC_FILE               = $(PROJECT_ROOT)/constraints/norris_ekf/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export SYNTH_DONT_USE  = *_ASAP7_75t_SL
export ABC_AREA        = 0
export SYNTH_ARGS      = -noabc
export ADDER_MAP_FILE  =

export SYNTH_HIERARCHICAL = 0

export CLOCK_GATE_MIN_FLOPS = 4

# ============================================================================
# Corners
# ============================================================================

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_VIEWS)/ekf_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_VIEWS)/ekf_tile_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

include $(PROJECT_ROOT)/flow/outline.mk

# Channels, spine and margins, each a whole number of sites and rows, size the die.
# floorplan.tcl then sets the tiles on the track grid with no channel wider than
# CHANNEL_MAX.
export TILE_WIDTH TILE_HEIGHT
export CHANNEL      = 9.99
export CHANNEL_MAX  = 10
export SPINE_HEIGHT = 52.11
export EDGE_MARGIN  = 4.428
export NORTH_MARGIN = 4.32

DIE_WIDTH  = $(shell echo "2 * $(EDGE_MARGIN) + 4 * $(TILE_WIDTH) + 3 * $(CHANNEL)" | bc)
DIE_HEIGHT = $(shell echo "$(SPINE_HEIGHT) + 2 * $(CHANNEL) + 2 * $(TILE_HEIGHT) + $(NORTH_MARGIN)" | bc)

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(DIE_WIDTH) - 1.08" | bc) $(shell echo "$(DIE_HEIGHT) - 1.08" | bc)

export FLOW_SCAN_EN_FREE  = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/top/floorplan.tcl
export PDN_TCL            = $(PROJECT_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL       = $(PROJECT_ROOT)/flow/top/post_pdn.tcl

export TOP_PIN_PITCH      = 0.288
export TOP_STRAP_OFFSET   = 0.9
export TOP_M5_STRAP_PITCH = 10.8
export TOP_M6_STRAP_PITCH = 10.8
export TOP_M7_STRAP_PITCH = 10.8

# The M9 feed points of the drop analysis in signoff/norris_ekf.toml lie on every
# tenth strap of this mesh, so the two move together.
export TOP_MESH_PITCH     = 5.0

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/top/place.tcl
export SCAN_CHAINS           = 16

# ============================================================================
# Clock tree and repair
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/top/pre_cts.tcl
# The tiles' clock pins are held out of the stock tree, so it balances only the top's own
# sinks, and the tile branch is balanced against them by script. Level balancing keeps
# the registers behind clock gates level with the free ones.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12f_ASAP7_75t_SL -no_insertion_delay -balance_levels
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/top/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15
# The tree's first repair meets about 3,000 hold misses, most of them port registers that
# take five or six buffers each, and ran out of the default budget of 20% of the cells
# (RSZ-0060 at 8,030 buffers, run 058).
export POST_CTS_REPAIR_ARGS   = -max_buffer_percent 40
export SETUP_SLACK_MARGIN     = 0
# Spread nets are split by location after the tree (post_cts.tcl), and repair keeps
# those buffers.
export SLEW_MARGIN            = 20
export SKIP_BUFFER_REMOVAL    = 1
export SPLIT_GROUP_LOADS      = 16
export SPLIT_MIN_SPAN         = 60
export TOP_MAX_WIRE_LENGTH    = 120

# ============================================================================
# Routing
# ============================================================================

# The ECO stage (eco.tcl, then eco_shift.tcl) reads sign-off's extraction of the routed
# top before it, delays the clock of port registers that arrive more than this many ps
# before their mean, keeps setup and slew margins for the nets that it adds, splits slew nets into groups of at
# most this many loads, and repairs hold once more under the shift constraints
export ECO_SPEF_DIR     = $(PROJECT_ROOT)/build/signoff/norris_ekf.preeco/parasitics
export PORT_SKEW_TARGET = 25
export ECO_SETUP_MARGIN = 20
export ECO_SLEW_MARGIN  = 20
export ECO_GROUP_LOADS  = 12
export ECO_SHIFT_SDC    = $(PROJECT_ROOT)/constraints/norris_ekf/shift.sdc
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/common/route_cleanup.tcl

# The last stage (eco_fix.tcl) repairs hold on sign-off's extraction of the routed top
# after the ECO, with this margin, since the nets that it leaves alone are timed there
# as sign-off times them.
export ECO_FIX_SPEF_DIR    = $(PROJECT_ROOT)/build/signoff/norris_ekf.prefix/parasitics
export ECO_FIX_HOLD_MARGIN = 10

# Its mends (eco_mend.tcl), ahead of hold repair: clock gates with a port register later
# than sign-off's bound less ECO_FIX_CLOCK_MARGIN ps take ECO_FIX_GATE_CELL and their clock
# from one level further up the tree (the input of the buffer that fed them); the ECO's port
# delay chains lose a buffer for each ECO_FIX_CHAIN_STEP ps that a register behind them
# stands over that; repeaters whose input is over ECO_FIX_SLEW_LIMIT ps, driven round a
# block, move beside it; and drivers named in the router's last report whose loads stand
# across a block move to them. Registers that a tile's output reaches take
# ECO_FIX_TILE_HOLD_MARGIN ps of hold uncertainty, which replaces the SDC's 8 ps on their
# pins (7 ps more; their scan inputs are repaired apart, at the SDC's), against the 14.8 ps
# gap that flat timing showed in run 053. The tile clock pins move towards their mean, a
# delay buffer for each ECO_FIX_TILE_STEP ps.
export ECO_FIX_MEND               ?= 1
export ECO_FIX_CLOCK_MARGIN       = 10
export ECO_FIX_GATE_CELL          = ICGx2_ASAP7_75t_SL
export ECO_FIX_CHAIN_STEP         = 14
export ECO_FIX_SLEW_LIMIT         = 300
export ECO_FIX_CHANNEL_CLEARANCE  = 4
export ECO_FIX_DRC_REPORT         ?= $(REPORTS_DIR)/5_eco_drc.rpt
export ECO_FIX_TILE_HOLD_MARGIN   = 15
export ECO_FIX_TILE_STEP          = 14.5
# Starts of the fix stage's incremental route, each after a DRT-1231 stop, before it
# routes every signal net again.
export ECO_FIX_ROUTE_ATTEMPTS     = 2

# The last ECO (eco_final.tcl) on sign-off's extraction of the routed top: sequential clock
# pins over ECO_FINAL_CLOCK_SLEW ps at SS (about 61.7 ps at TT, over the specification's 60)
# take a buffer of their own; hold buffers hand setup-failing loads back to their drivers
# while the loads keep ECO_FINAL_HOLD_MARGIN ps of hold; sizing repairs the rest of setup.
export ECO_FINAL_SPEF_DIR         ?= $(PROJECT_ROOT)/build/signoff/norris_ekf.prefinal/parasitics
export ECO_FINAL_CLOCK_SLEW       = 66
# Latest clock pin behind a clock pin buffer, at its active edge at SS, 10 ps inside the
# specification's 595 ps of insertion
export ECO_FINAL_INSERTION        = 585
export ECO_FINAL_HOLD_MARGIN      = 10
export ECO_FINAL_SETUP_MARGIN     = 5
# Margin of the hold repair that follows sizing, used only where hold is then under zero
export ECO_FINAL_HOLD_REPAIR_MARGIN = 3
# Hold uncertainty of the registers fed by the tiles, in place of the SDC's 8 ps: the 20.1 ps
# by which flat timing read hold worse than this stage (run 057), and 2 ps more
export ECO_FINAL_TILE_HOLD_UNCERTAINTY = 30
# Clock buffers whose supply pin reads over ECO_FINAL_IR_DROP percent in sign-off's drop
# map move at most ECO_FINAL_IR_REACH um along x and y, to the least drop there.
export ECO_FINAL_IR_CSV           ?= $(PROJECT_ROOT)/build/signoff/norris_ekf.prefinal/ir/VDD.voltage.csv
export ECO_FINAL_IR_DROP          = 1.8
export ECO_FINAL_IR_REACH         = 20
# The AXI clock gate (ICGx1 in RVT in the RTL) takes this cell in the last ECO.
export ECO_FINAL_AXI_GATE_CELL    = ICGx2_ASAP7_75t_SL
# Skew (eco_final.tcl): the clock pins of the top's registers and lockup latches that lie
# less than ECO_FINAL_LEAF_FLOOR ps after the latest tile clock pin (late arrivals at SS)
# take, net by net, an ECO_FINAL_LEAF_CELL in front of them for each ECO_FINAL_LEAF_STEP ps
# short; lockup latches whose falling edge lies more than ECO_FINAL_LATCH_CEILING ps after
# that pin take their clock from further up their chain. On run 060's final top, sign-off's
# SS extraction put the tiles' registers 150.6 to 224.4 ps (midpoints) after the latest
# tile clock pin: a floor of 141 ps late (134 ps in midpoints, with the derate of 1.05) and
# a ceiling of 243 ps (231 ps) put the top's registers within the span of the tiles' own
# (skew 97.6 ps at SS after run 061's first round). One BUFx12f in SLVT adds 13.3 ps at SS
# in the tile clock chains.
export ECO_FINAL_LEAF_FLOOR       = 141
export ECO_FINAL_LEAF_STEP        = 13
export ECO_FINAL_LEAF_CELL        = BUFx12f_ASAP7_75t_SL
export ECO_FINAL_LATCH_CEILING    = 243
# Tile clock buffers and their cells, chosen in timer sessions at SS and FF on sign-off's
# extraction of run 060's final top (eco_final.tcl)
export ECO_FINAL_TILE_CLOCK_CELLS = tile_clock_delay_u_tile_r0_c2_0_* BUFx6f_ASAP7_75t_SL \
  tile_clock_delay_u_tile_r0_c1_0_* BUFx16f_ASAP7_75t_SL \
  tile_clock_delay_u_tile_r0_c3_1_* BUFx12f_ASAP7_75t_L \
  tile_clock_level_u_tile_r1_c0_* BUFx10_ASAP7_75t_SL \
  tile_clock_level_u_tile_r1_c1_* BUFx10_ASAP7_75t_SL \
  tile_clock_level_u_tile_r1_c2_* BUFx10_ASAP7_75t_SL \
  tile_clock_level_u_tile_r1_c3_* BUFx10_ASAP7_75t_SL

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/final_report.tcl
