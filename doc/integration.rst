.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

==============================
Norris-EKF integration notes
==============================

1 Outline and pins
==================

``norris_ekf`` is delivered as one hard block. It holds eight copies of the
hardened tile ``ekf_tile`` in two rows of four above a spine with seven
SRAMs, and the chip places four such blocks. Both outlines were fixed at RTL
freeze (specification, section 13). The tile's outline is set in
``flow/outline.mk`` and the die in ``flow/top/config.mk``, and
``flow/tile/config.mk`` places the tile's core inside its outline.

1.1 Outline
-----------

The outlines of both levels are given in the following table. The top's die
is sized as 2 x 4.428 + 4 x 167.4 + 3 x 9.99 um wide (edge margins, tiles and
channels) and 52.11 + 2 x 9.99 + 2 x 111.78 + 4.32 um tall (spine, channels,
tiles and north margin). The tiles then stand on the top's track grid inside
it, at the positions given in the specification, section 13.

=========== ==================== ============ ========================== =====
Level       Outline (um)         Core margin  Basis                      Run
=========== ==================== ============ ========================== =====
ekf_tile    167.4 x 111.78       1.08 um      3,100 sites by 414 rows,   018
                                              3:2, 58.3% used
norris_ekf  708.426 x 299.97     1.08 um      eight tiles, 52.11 um      024
                                              spine, channels of 9.432
                                              um between columns, 9.948
                                              um between rows, 9.906 um
                                              above the spine
=========== ==================== ============ ========================== =====

The layers of each level are given in the following table. The abstract
LEF of each level, written with ``-bloat_occupied_layers``, obstructs every
layer that the level uses over its whole outline. The chip can therefore
route nothing over the block, whose M9 straps cover the die.

=========== ============== ==================== =========== ==================
Level       Signal routing Supply grid          Supply pins Obstructed in LEF
=========== ============== ==================== =========== ==================
ekf_tile    M2 to M6       M1, M2, M5, M6       M6 straps   M1 to M6
norris_ekf  M2 to M7       M1, M2, M5 to M9     M9 straps   M1 to M9
=========== ============== ==================== =========== ==================

1.2 Pin order
-------------

The pin order of each level is generated from its final database by
``scripts/handoff/pin_order.tcl`` (``make pin-order``) and committed with
its generator as ``doc/generated/pin_order_norris_ekf.csv`` and
``doc/generated/pin_order_ekf_tile.csv``. Each row gives the pin, its
direction, edge and layer, and the offset of its centre from the die's
lower left corner along that edge. The rows run edge by edge (south, east,
north, west) and along each edge from the corner. Supply pins are left out.
The tables must be generated again whenever a final database changes, and
``make handoff`` does so. Generated from run 059's tile and run 061's top
(5221ce5), they are equal to the committed tables.

The block's 1,321 signal pins are summarised in the following table. The
north edge has no pin.

====== ===== ====== ======= =====
Edge   Layer Inputs Outputs Total
====== ===== ====== ======= =====
south  M5    549    256     805
west   M4    130    0       130
west   M6    128    0       128
east   M4    0      130     130
east   M6    0      128     128
total        807    514     1,321
====== ===== ====== ======= =====

The south-edge pins of the block stand in the groups below, from west to
east. The x values are pin centres.

=============================================== ===== =================
Group                                           Pins  x (um)
=============================================== ===== =================
stub streams 0 to 4                             330   13.260 to 136.524
seed stream                                     130   301.644 to 340.524
``rst_n``, ``scan_en``, ``scan_in[15:0]``       18    348.060 to 352.956
``clk``                                         1     354.204
``scan_out[15:0]``                              16    356.028 to 360.924
track stream                                    194   364.428 to 422.028
AXI4-Lite, ``axi_clk_en``, ``axi_aresetn``      116   633.852 to 668.124
=============================================== ===== =================

The pass-through bus enters on the west edge and leaves on the east edge at
the same heights, between y = 131.340 and 282.448 um, alternating between M4
and M6. ``barrel_in_valid[0]`` and ``barrel_in_valid[1]`` stand at
y = 131.340 and 253.068 um, and their ``barrel_out_valid`` twins opposite.

The tile's 663 signal pins are summarised in the following table. Each
``_in_`` pin has its ``_out_`` twin on the opposite edge at the same offset.

====== ===== ====== ======= =====
Edge   Layer Inputs Outputs Total
====== ===== ====== ======= =====
south  M5    105    103     208
east   M4    0      65      65
east   M6    0      64      64
north  M5    99     98      197
west   M4    65     0       65
west   M6    64     0       64
total        333    330     663
====== ===== ====== ======= =====

On both horizontal edges of the tile the packet link lies between
x = 32.460 and 53.580 um and the track link between x = 116.220 and
136.380 um. ``rst_n``, ``scan_en``, ``scan_in``, ``clk`` and ``scan_out``
sit between x = 81.900 and 85.164 um on the south edge. The pass-through
pins lie between y = 69.324 and 98.704 um.

``make pin-offset`` (``scripts/handoff/pin_offset.tcl``) judged the 1,562
tile-to-tile links of run 061's final top (commit 5221ce5). All 1,562 are at
zero offset and cross their channel as one straight segment on their pins'
layer. The top's grid keeps the links' tracks clear
(``flow/top/link_keepouts.tcl``), and the last ECO draws any link that the
router left in more than one segment as one straight segment before its
route, which keeps it where it breaks no rule (``flow/top/eco_links.tcl``).
The report is kept as ``runs/pin_offset.txt``.

2 Supplies and power grid
=========================

The block has one supply net, ``VDD``, and one ground net, ``VSS``, in a
single voltage domain with no power switch. Every supply pin of either level
is a strap of its top supply layer, and the pin tables leave them out.

The grid of each level is given in the following table (``flow/tile/pdn.tcl``
and ``flow/top/pdn.tcl``). Straps come in ``VDD`` and ``VSS`` pairs at the
pitch given.

=========== ========= ============ ============= ===============================
Level       Layer     Width (um)   Pitch (um)    Use
=========== ========= ============ ============= ===============================
ekf_tile    M1, M2    0.018        cell rows     rails, M2 doubling M1
ekf_tile    M5        0.12         5.4           straps
ekf_tile    M6        0.288        5.4           straps, the tile's supply pins
norris_ekf  M1, M2    0.018        cell rows     rails
norris_ekf  M5, M6    0.12, 0.288  10.8          straps
norris_ekf  M7        0.544        10.8          straps over the whole die,
                                                 joined to the tiles' M6 pins
norris_ekf  M8, M9    1.6          5             mesh, M9 the block's pins
top SRAMs   M5        0.12         2.16          straps over each SRAM
top SRAMs   M6, M7    0.288, 0.544 4.05, 4.18    straps over each SRAM
=========== ========= ============ ============= ===============================

The SRAMs' supply pins are M4 bars across their width. Each SRAM is joined
to the grid by M5, M6 and M7 straps of its own over those bars and a via
stack to every M8 strap above it. The mesh pitch (``TOP_MESH_PITCH`` in
``flow/top/config.mk``) is 5 um, with the M8 pairs placed across the feed
rows so that each feed point sits on an M8 to M9 via array. The top's grid
also keeps the tracks of the tile-to-tile links clear (section 1.2).

The drop analysis feeds each net at points on the M9 straps, 50 um apart in
both directions, where the chip's bumps are expected to meet the block
(``[power.sources]`` in ``signoff/norris_ekf.toml``). The points are given
in the following table, with k counting the columns and rows from 0.

===== ====== ======================= ========================== ======
Net   Layer  x (um)                  y (um)                     Points
===== ====== ======================= ========================== ======
VDD   M9     5.08 + 50k, k = 0 to 14 25 + 50k, k = 0 to 5       90
VSS   M9     3.08 + 50k, k = 0 to 14 25 + 50k, k = 0 to 5       90
===== ====== ======================= ========================== ======

The tile's configuration (``signoff/ekf_tile.toml``) names no feed points.
Its analysis feeds each net over the tile's supply pins on M6, which in the
block are joined from M7 over the whole tile.

3 Static IR drop
================

The requirements (Targets) allow a static drop of 3% on each rail, with
3 mW for each SRAM in the analysis. The drops of the two levels add, since
the top's analysis measures the drop down to the tiles' supply pins and the
tile's analysis measures it from those pins to its cells. The limit is
therefore split as 1% in the tile and 2% in the top (specification, section
11), and each level's locked limits hold its share.

In the top's analysis each tile draws, at its M6 supply pins, the 19.11 mW
of the tile's own sign-off, and each SRAM draws what its typical Liberty and
the 3 mW of the specification's limits state.

The drop measured by sign-off's IR check at each level is given in the
following table. The tile's figures come from the whole sign-off of run 061
on the tile's final database of run 059. The top's come from the whole
sign-off of run 061's final database. They rest on the tile's abstract and on
estimated SRAM power, and are estimates.

============================ ===== ======= ======= ============= ======
Level                        Limit VDD     VSS     Run           Result
============================ ===== ======= ======= ============= ======
ekf_tile                     1%    0.41%   0.34%   061           met
norris_ekf                   2%    1.91%   1.85%   061           met
tile and top added           3%    2.32%   2.19%   061           met
============================ ===== ======= ======= ============= ======

The top's worst point on both rails is the clock buffer ``clk_memory_3`` at
(104.7, 48.3) um, 13.4 mV on ``VDD`` and 13.0 mV on ``VSS``. The tile's
worst points are clock buffers too, ``clkbuf_4_11__f_clk_regs`` at
(144.8, 48.9) um on ``VDD`` and ``clkbuf_0_clk`` at (75.1, 41.6) um on
``VSS``. The sum in the last row adds each level's
worst point, which need not lie above one another, so it bounds the drop.

4 Clocks, resets, scan and modes
================================

4.1 Clocks
----------

The block has one clock input, ``clk``. The AXI clock ``axi_clk`` is made
inside the spine by the integrated clock gate ``u_axi_clock_gate``
(``ekf_clock_gate`` around an ``ICGx1`` cell) on ``clk``, with
``axi_clk_en`` on its enable and ``scan_en`` on its test enable. The clocks
are given in the following table (``constraints/norris_ekf/func.sdc``).

========= ============================ =========== ========= =================
Clock     Source                       Period (ps) High (ps) Insertion at most
========= ============================ =========== ========= =================
clk       port ``clk``                 943         471.5     595 ps
axi_clk   clock gate output, edges 1,  1,886       471.5     714 ps
          2 and 5 of clk
========= ============================ =========== ========= =================

``axi_clk`` rises with the first rising edge of ``clk`` (0 ps), falls with
its next falling edge (471.5 ps) and rises again with the third rising edge
(1,886 ps). It is high for one half cycle of ``clk`` in every two cycles, as
the waveform below shows (one character per half core cycle).

.. code-block:: text

   clk           _|‾|_|‾|_|‾|_|‾|_
   master clock  _|‾‾‾|___|‾‾‾|___
   axi_clk_en    ‾‾|___|‾‾‾|___|‾‾
   axi_clk       _|‾|_____|‾|_____

The gate samples ``axi_clk_en`` while ``clk`` is low. The chip's clock
controller must therefore hold ``axi_clk_en`` at 1 through the core cycle
before each rising edge of the AXI master's 530 MHz clock, and at 0 through
the cycle after (interface document, section 2.1). The master's clock and
``clk`` must come from one source with a fixed phase. Both clocks carry
28 ps of setup and 8 ps of hold uncertainty and 5% derates, and the paths
between them are timed as synchronous. The skew across tiles and top must
stay within 100 ps (requirements, Targets).

The clock arrivals are read by ``make clock-report`` in the functional
sessions of the flat timing (section 5), on the netlists of both levels with
sign-off's extraction. Tile insertion is counted from the tile's clock pin to
its latest register. The arrivals of run 061's final database are given in
the following table.

================================ =============== =============== ==========
Figure                           Slow (ps)       Fast (ps)       Limit (ps)
================================ =============== =============== ==========
clk insertion, top registers     573.3           390.4           595
clk insertion, tile registers    520.7 to 530.0  360.0 to 370.9  595
clk insertion, SRAMs             534.0           372.4           595
axi_clk insertion                583.6           413.8           714
clk skew                         131.0            90.6            100
axi_clk skew                     106.6           76.2            100
tile clock pin arrival           290.4           214.2           335
tile clock pin spread            7.8             10.7            10
tile insertion                   239.0 to 239.6  156.5 to 156.7  260
================================ =============== =============== ==========

Every insertion is met at both corners. The skew of ``clk`` is met at the
fast corner (90.6 ps) and misses at the slow corner, from
``u_feeder.p3_stub[28]`` (402.0 ps) to ``u_collector.entry[0][91]``
(533.0 ps); the tiles' own registers span about 75 ps there. The last ECO's first
round had brought it to 97.6 ps at SS by delaying the spine's early leaves
and feeding two late lockup latches earlier (run 061); its second round then
moved ``clkbuf_leaf_39_clk`` and, below it and a clock gate, the collector's
root buffer ``clkbuf_0__21464_`` about 21 and 27 um out of a static drop, and
the collector's registers below them came about 40 ps later. The
skew of ``axi_clk`` misses at the slow corner, and the spread of the tile
clock pins misses at the fast corner (10.7 ps against 10), since row 0
reaches its pins over long wires and row 1 over chains of cells; the last
ECO sizes the last buffers of both rows for the two corners.

Sign-off's own clock checks are given in the following table, for run
061's sign-off of the tile and of the final top. The port registers' skew is counted from
the mean clock arrival over every register on its clock.

=================================== ============ ============ ==========
Figure                              ekf_tile     norris_ekf   Limit (ps)
=================================== ============ ============ ==========
clock pin slew, typical             40.1 ps      53.9 ps      60
port-register skew, slow, clk       21.1 ps      35.7 ps      47.2
port-register skew, slow, axi_clk   none         59.3 ps      94.3
clock arrival mean, slow, clk       207.7 ps     452.5 ps
=================================== ============ ============ ==========

The port budgets of the functional constraints are given in the following
table. Each is the part of the period that the chip may use outside the
block, counted from the mean clock arrival over every register on ``clk``
rather than from the ``clk`` pin (``at_mean_arrival`` of sign-off's
``/opt/signoff/sdc.tcl``, which every SDC sources). Every minimum delay is
0 ps. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output drives
10 fF.

========================= ================================================ ======== ============
Interface                 Ports                                            Clock    Outside (ps)
========================= ================================================ ======== ============
stub streams              ``stub<d>_valid``, ``stub<d>_data``,             clk      425
                          ``stub<d>_ready``
seed stream               ``seed_valid``, ``seed_data``, ``seed_ready``    clk      377
track stream              ``track_valid``, ``track_data``, ``track_ready`` clk      472
pass-through              ``barrel_in_*``, ``barrel_out_*``                clk      330
reset, enable and scan    ``rst_n``, ``axi_clk_en``, ``scan_en``,          clk      472
                          ``scan_in``, ``scan_out``
AXI4-Lite                 ``axi_*``, ``axi_aresetn``                       axi_clk  943
========================= ================================================ ======== ============

In shift mode every port has 2,000 ps of the 10 ns period outside the
block, against ``clk``.

4.2 Resets
----------

The two resets are given in the following table. Both are synchronous and
active low, and each is registered at its port and reaches its registers
through a pipeline of fixed depth.

=============== ======== ===================================================
Reset           Clock    Clears
=============== ======== ===================================================
``rst_n``       clk      datapath, tiles, stub buffer pointers, feeder,
                         collector and registers
``axi_aresetn`` axi_clk  AXI4-Lite channel state only
=============== ======== ===================================================

The power-on reset must last at least seven core cycles (``rst_n`` low at
seven rising edges of ``clk``) with ``barrel_in_valid`` at 0. The
pass-through stages have no reset and keep the barrel fitter's bus flowing
through a core reset, and the core reset's first stage, which holds a
shorter reset to its seventh edge, starts from a known state only after
seven edges. After every core
reset the block discards each stream up to its first word with the last
flag set, so a source that starts from power-on begins each stream with one
word that has last and empty set. The readies, the realignment of the
streams and an AXI reset alone are specified in the interface document
(sections 2.2 and 4.4).

4.3 Scan chains
---------------

Every register is a scan flop, including the pass-through stages, and every
clock gate takes ``scan_en`` on its test enable. The chains are stitched by
placement (``flow/common/scan.tcl``, with ``SCAN_CHAINS`` in each level's
``config.mk``) and exist only in the netlists. In the RTL ``scan_in`` is
unread and ``scan_out`` is 0. The chains of the tile's final netlist (run
059) and of run 061's final top, as the scan shift simulation traced them,
are given in the following table.

=========== ====== ===================== ============================================= =====
Level       Chains Ports                 Length                                        Run
=========== ====== ===================== ============================================= =====
ekf_tile    4      ``scan_in[3:0]``,     2,494 or 2,495 flops, of 9,978 scan flops     059
                   ``scan_out[3:0]``
norris_ekf  16     ``scan_in[15:0]``,    5,340 or 5,341 flops: two tile chains         061
                   ``scan_out[15:0]``    (4,989), one lockup latch and 351 or 352 of
                                         the top's 5,621 scan flops; chains 13 and 15
                                         take one and two more lockup latches into
                                         the AXI clock's flops
=========== ====== ===================== ============================================= =====

The tile's flops are cut by x into four strips of equal count, one a chain.
Within a strip the flops of each clock gate, and those of the free clock, are
walked together in horizontal bands in alternate directions, and each group
is joined to the one whose end lies nearest. A hop then stays on one branch
of the clock tree except where a group ends, since the tree does not balance
one gate's branch against another's. Top chain c
enters at ``scan_in[c]`` and runs through tile ``u_tile_r<r>_c<k>`` with
k = c / 4 and r = (c / 2) mod 2, row 0 being the south row. It takes that
tile's chains 0 and 1 for even c and chains 2 and 3 for odd c. A lockup latch
(``scan_lockup_<c>``, open while the tile's clock is low) then feeds a
strip of the top's flops, and the last of them drives ``scan_out[c]``.

The scan shift simulation (``scripts/scan_flush.mk``) passed on the final
netlists through the 4 chains of run 059's tile (``make scan-flush-tile``)
and the 16 chains of run 061's final top (``make scan-flush-top``, 5,405
shift cycles). It holds ``scan_en``, ``rst_n`` and ``axi_aresetn`` at 1 and
``axi_clk_en`` at 0.

4.4 Modes
---------

The modes are given in the following table. Each level has one SDC file per
mode in ``constraints/ekf_tile`` and ``constraints/norris_ekf``.

====== =========== ======= ================================= ============
Mode   ``scan_en`` clk     axi_clk                           SDC
====== =========== ======= ================================= ============
func   0           943 ps  generated, 1,886 ps               func.sdc
shift  1           10 ns   not defined, the gate passes      shift.sdc
                           every edge of clk
====== =========== ======= ================================= ============

Read outside the flow, ``func.sdc`` holds ``scan_en`` at 0, as sign-off
times it. The flow sets ``FLOW_SCAN_EN_FREE``, under which ``func.sdc``
leaves ``scan_en`` free and drops setup from ``scan_en`` and ``scan_in``
instead. No capture mode is constrained and no test patterns are delivered.

5 Timing views and what they leave out
======================================

The tile has two sets of views. The flow's views in
``build/ekf_tile/views/base`` are written by ``make tile-abstract``
(``flow/common/abstract.tcl``) from the tile's final database with the
flow's extraction, and the top's flow and sign-off read them. The hand-off
views in ``build/handoff`` are written by ``scripts/handoff/views.tcl`` from
the final database of each level with sign-off's extraction, and the
session stops if any driver with a load lacks parasitics. Both read the
parasitics before the constraints and write the Liberty with OpenSTA's
``write_timing_model``. The views leave out the following.

- Each Liberty holds one corner. It is written in a session with only that
  corner's libraries and extraction loaded, because with several corners
  loaded every view took the slow corner's clock-to-output.
- The clock port has no driving cell, since ``write_timing_model`` would
  count its delay into every arc. The level above drives the clock pin and
  must time that driver and its wire.
- The clock's source latency is set to 0, so the views hold no insertion
  outside the level. The clock pin carries the level's shortest and longest
  clock-tree paths (``min_clock_tree_path`` and ``max_clock_tree_path``).
- Only the functional mode is modelled. Under the flow's settings the
  ``scan_en`` and ``scan_in`` pins carry hold checks but no setup checks,
  and shift timing must be taken from the netlists and SPEF.
- ``write_timing_model`` models only the boundary: setup and hold from each
  input to the registers behind it, clock to each output, and input to
  output. No register-to-register path inside the level is modelled.
- Each setup and hold check is a single value per pin and clock edge (the
  worst register behind the pin), independent of the slews at the pin and
  at the clock.
- Each clock-to-output arc is one table over the output load, taken from
  the late arrival. There is no early value, so hold at a neighbour read
  through a view is optimistic. Hold across the tile boundaries is judged on
  the flat netlists with their SPEF (``make flat-timing``).
- The derates and the port delays and loads of the level's SDC are set
  aside while the model is written. The level above applies its own.
- A port timed to a clock made inside the level gets no arc. The top's
  ``axi_*`` ports, timed to ``axi_clk`` from the clock gate, therefore have
  no timing in the top's views and must be timed from the netlist and SPEF
  with ``func.sdc``. The tile has one clock and no such port.
- The views hold no power, no leakage and no slew or capacitance limit at
  the pins.
- The top's views rest on SRAM views that are typical only. The SDC derates
  the SRAMs' delays by 10% for that reason, but those derates are set aside
  in the model, so the top's views are estimates wherever a port path meets
  an SRAM.

``make flat-timing`` times both levels flat, on their netlists with
sign-off's extraction, and keeps its summary in ``runs/flat_timing.txt``. The
worst slack of each class of path on run 061's final database is given in the
following table, in ps. A class is named by the owners of the path's start
and end.

=============== ============== ============= =============== ==============
Class           Func setup, SS Func hold, FF Shift setup, SS Shift hold, FF
=============== ============== ============= =============== ==============
tile to tile    390.1          25.6          9,447.1         25.6
tile to spine   142.1          2.0           4,677.7         2.0
spine to tile   90.5           33.3          7,445.3         33.4
within spine    7.4            10.5          4,557.9         8.0
within tile     23.1           11.0          9,080.1         11.0
=============== ============== ============= =============== ==============

Setup and hold are met across every boundary in both modes. The tightest
boundary is hold at FF from ``u_tile_r0_c0``'s ``trk_out_data[56]`` into
``u_collector.entry[0][56]`` (+2.0 ps). The top's own sign-off sees the tile
through its Liberty views. On run 057's database as first signed off
(commit 0d42e3b) the top with those views read hold on these paths 20.1 ps
better than flat timing did, and the cause of the gap was not traced. The
last ECO therefore repairs hold on the 1,595 sequential cells that a tile
output reaches (1,563 registers, 16 lockup latches and 16 clock gates) with
30 ps of hold uncertainty in place of the SDC's 8 ps; up to run 060 it
reached the registers only, and flat timing read -5.8 ps at FF into the
lockup latch ``scan_lockup_9``.

6 Workload power
================

Sign-off's power check runs the sustained workload of the top-level
testbench on the final netlist with extracted parasitics, at the typical
corner, and gives the power of each level. The results of run 061's
sign-off of the tile and of the final top are given in the following table.

============================ ========= ========================================== =====
Part                         Power     Counted in it                              Run
============================ ========= ========================================== =====
ekf_tile, one copy           19.06 mW  the tile's cells: clock tree 5.16 mW,      061
                                       registers 4.96 mW, logic 8.95 mW
norris_ekf, estimate         220.1 mW  the sum of the four rows below             061
eight tiles                  152.5 mW  8 x 19.06 mW, from the tile's own run      061
SRAMs, Liberty               35.1 mW   the seven SRAMs' typical Liberty power     061
SRAMs, fixed                 21.0 mW   7 x 3 mW, the specification's limits       061
spine cells                  11.4 mW   clock tree 7.81 mW, registers 2.45 mW,     061
                                       logic 1.17 mW
============================ ========= ========================================== =====

The top's figure is an estimate, because the SRAM views are typical only.
Note that the SRAMs enter it twice, by their Liberty power and by the fixed
3 mW each, so their part may be counted high by up to 21 mW. Power at the
slow and fast corners has not been measured.

7 Hand-off views
================

``make handoff`` (``scripts/handoff.mk``) writes the views of both levels
into ``build/handoff/ekf_tile`` and ``build/handoff/norris_ekf``, and a
manifest into ``build/handoff/MANIFEST.csv``. It first checks that every
input exists and that each extraction is younger than the database it was
made from, and stops otherwise. The extraction comes from a whole sign-off
run of the level, which leaves it in ``build/signoff/<level>/parasitics``.
The views are given in the following table, where ``<level>`` is
``ekf_tile`` or ``norris_ekf``, ``<corner>`` is ``slow``, ``typical`` or
``fast``, ``<mode>`` is ``func`` or ``shift``, and ``<final>`` is
``build/<level>/results/asap7/<level>/base/6_final``.

=========================== ========================================== ====================================
File                        Source                                     Made by
=========================== ========================================== ====================================
``<level>.gds``             ``<final>.gds``                            copy
``<level>.lef``             ``<final>.odb``                            ``scripts/handoff/abstract_lef.tcl``
``<level>.v``               ``<final>.v``                              copy
``<level>_<corner>.lib``    ``<final>.odb``, the corner's SPEF and     ``scripts/handoff/views.tcl``, one
                            ``constraints/<level>/func.sdc``           session a corner
``<level>_<corner>.spef``   ``build/signoff/<level>/parasitics/``      copy of sign-off's extraction
                            ``SS.spef``, ``TT.spef`` or ``FF.spef``
``<level>_<mode>.sdc``      ``constraints/<level>/<mode>.sdc``         copy
``<level>_pins.csv``        ``doc/generated/pin_order_<level>.csv``    copy of ``make pin-order``'s table
``MANIFEST.csv``            every file above                           ``scripts/handoff/manifest.py``
=========================== ========================================== ====================================

The top's GDS merges the tile's GDS. The seven SRAMs are ASAP7's fake
macros, which have a LEF and a typical Liberty but no layout, so the GDS
holds them as empty cells and the netlist as black boxes. Gate-level
simulation needs behavioural models of them (the project's are in
``rtl/models``). The top's netlist instantiates ``ekf_tile``, whose netlist
is a separate file. The top's Liberty views see the tile through the tile's
hand-off views. The SDC files source ``/opt/signoff/sdc.tcl`` and read only
where it is installed.

The views handed off are written by ``make handoff`` (run 061) from the
tile's final database of run 059 with the extraction of run 061's tile
sign-off, and from run 061's final top, after the last ECO's three rounds of
that run, with the extraction of its whole sign-off. The manifest lists each
of the 24 files with its source and the source's modification time, together
with its size, SHA-256 and the commit, so every view can be traced to the
database that it was written from. The manifest is committed as
``runs/handoff_manifest.txt``.

The final GDS of both levels passed sign-off's DRC and LVS in run 061. LVS traced metal and vias to the cells'
pins, since the kit has no LVS deck, and at the top it took the tile and the
SRAMs as their LEF pins. The DRC deck ran on 41 of the tile's 204 windows and
on 426 of the top's 2,130 windows, with no violation. Markers in the rules
that stock blocks break too are not judged (382,487 in 20 rules at the top).

These views are not those of a release. Release 1.1 (commit 332d530), for
which ``signoff run --release`` gave SIGNOFF PASS at both levels in run 057,
handed off the views of run 055's tile and run 057's top, whose RTL lacks
the three changes of the specification, section 13.

8 Open items
============

Both levels pass the sign-off. The tile's final database of run 059 gave
SIGNOFF PASS with 27 passed in runs 059 and 061. The whole sign-off of run
061's final top database, the one handed off, gave ``SIGNOFF PASS
norris_ekf: 29 passed`` (not applicable: frozen, antenna, rebuilt, faults,
record). Its worst slack is +8.5 ps for setup at SS and +8.0 ps for hold at
FF. The routing, electrical, mutant (26 of 30 and 15 of 20 caught) and power
checks pass with the figures of sections 3, 4.1 and 6. Flat timing meets
setup and hold across every boundary in both modes, and every tile link
crosses its channel straight (section 1.2). The design is not signed off by
the requirements' definition: one ``make signoff`` run from a clean checkout
has not been made, and the clock report misses three bars (below).

The items that remain open are given in the following table, one for each
row of ``signoff/pending``. Every top-level figure rests on the tile's
abstract views and on the SRAMs' typical-only views and is an estimate in
that sense.

=================== ================================================================ ========================
Item                State                                                            Source
=================== ================================================================ ========================
``fit_quality``     21 of 1,000 simulated tracks saturate an intermediate result,    ``make fit-quality``,
                    and 52 end more than one standard deviation from a               seed 7
                    floating-point fit. In each of the 21 the residual weight
                    ``w0`` saturates first, after the first update has left the
                    24-bit covariance not positive definite.
``reload_interval`` 13.66 cycles per track across a stub buffer reload at an event   bench run ``reload``
                    boundary, against 10, the worst of about 41,000 instances of
                    the case (verification plan, section 6). The sustained
                    workload gives 9.70 for the bench's workload vector.
``flat_timing``     The clock report on run 061's final top misses three bars:       ``make clock-report`` on
                    the skew of ``clk`` at SS (131.0 ps, against 100), the skew of   run 061's final
                    ``axi_clk`` at SS (106.6 against 100) and the spread of the      database
                    tile clock pins at FF (10.7 against 10). Flat setup and hold
                    are met across every boundary in both modes (tile to spine
                    hold +2.0 ps at FF), and every insertion is met (section 4.1).
``track_interval``  10.93 cycles per track for the sustained workload, against 10,   bench run
                    the worst of about 38,900 arrangements of six events of 24       ``workload_worst``
                    seeds (verification plan, section 6). The bench's workload
                    vector gives 9.70, which holds for that arrangement only.
=================== ================================================================ ========================
