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

The outlines of both levels are given in the following table. The top's
width is 2 x 4.428 + 4 x 167.4 + 3 x 9.99 um (edge margins, tiles and
channels), and its height is 52.11 + 2 x 9.99 + 2 x 111.78 + 4.32 um (spine,
channels, tiles and north margin).

=========== ==================== ============ ========================== =====
Level       Outline (um)         Core margin  Basis                      Run
=========== ==================== ============ ========================== =====
ekf_tile    167.4 x 111.78       1.08 um      3,100 sites by 414 rows,   018
                                              3:2, 58.3% used
norris_ekf  708.426 x 299.97     1.08 um      eight tiles, 10 um         024
                                              channels, 52.11 um spine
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
``make handoff`` does so. Generated from run 055's tile and run 057's top,
they are equal to the committed tables.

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
the same heights, between y = 131.532 and 282.640 um, alternating between M4
and M6. ``barrel_in_valid[0]`` and ``barrel_in_valid[1]`` stand at
y = 131.532 and 253.260 um, and their ``barrel_out_valid`` twins opposite.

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
tile-to-tile links of run 057's top, on its database as first signed off
(commit 0d42e3b). All 1,562 are at zero offset and 1,561 cross their channel
straight. One link jogs inside its channel, which the requirements do not
allow. It is ``relay_data[363]`` on M5, from ``u_tile_r1_c3``'s
``trk_out_data[75]`` to ``u_tile_r0_c3``'s ``trk_in_data[75]``. The top's
grid keeps the links' tracks clear (``flow/top/link_keepouts.tcl``), but the
links are not pre-routed. The report is kept as ``runs/pin_offset.txt``.
The check has not been run on the final database, after the last two rounds
of the last ECO.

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

In the top's analysis each tile draws, at its M6 supply pins, the workload
power of the tile's own sign-off run (19.31 mW from run 044 in the top's run
046, 19.1 mW from run 053 in its run 053), and each SRAM draws 3 mW.

The drop measured by sign-off's IR check at each level is given in the
following table. Figures of the top rest on the tile's abstract and on fixed
SRAM power, and are estimates. The records of run 053 give one figure for
each level, the worse of its two rails, so each rail is at most that figure.

============================ ===== ============== ============== ============= ======
Level                        Limit VDD            VSS            Run           Result
============================ ===== ============== ============== ============= ======
ekf_tile                     1%    0.32%          0.33%          044           met
norris_ekf, grid of run 040  2%    6.78%          5.81%          040           missed
norris_ekf, grid of run 045  2%    3.13%          2.49%          046           missed
tile and top added           3%    3.45%          2.83%          044 and 046   missed
ekf_tile                     1%    at most 0.38%  at most 0.38%  053           met
norris_ekf, grid of run 048  2%    under 2%       2.38%          051           missed
norris_ekf, grid of run 048  2%    at most 1.99%  at most 1.99%  053           met
tile and top added           3%    at most 2.37%  at most 2.37%  053           met
============================ ===== ============== ============== ============= ======

The top's peak drop in run 040 lay at the stub buffer SRAM of disk 3
(``g_disk[3]``), whose current reached the mesh only through its M5 straps.
With the straps and via stacks over the SRAMs (section 2) the peak moved to
the spine's port-register clock delay buffers at (395, 48) um, 3.13% on VDD
in run 046, still over the top's 2%. Since run 048 the grid also leaves the
tile links' tracks clear (section 1.2). Run 051's drop of 2.38% on VSS was
traced to some fifteen ``BUFx12f`` of the clock root's delay chain, which
stood within 3 um of (351.5, 95.0) um, each switching on every edge. Run 053
spread the chain's inner cells over four columns 6 um
apart on every fourth row, and the top's drop fell to 1.99%, inside its 2%.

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

The clock arrivals of run 053 are given in the following table. They were
read by ``make clock-report`` in the functional sessions of the flat timing
(section 5), on the netlists of both levels with sign-off's extraction. Tile
insertion is counted from the tile's clock pin to its latest register.

================================ =============== =============== ==========
Figure                           Slow (ps)       Fast (ps)       Limit (ps)
================================ =============== =============== ==========
clk insertion, top registers     585.5           417.0           595
clk insertion, tile registers    539.5 to 571.3  371.1 to 404.6  595
clk insertion, SRAMs             552.5           391.7           595
axi_clk insertion                710.2           479.1           714
clk skew                         162.0           129.4           100
axi_clk skew                     100.5           71.6            100
tile clock pin arrival           308.9           231.1           335
tile clock pin spread            30.6            32.0            10
tile insertion                   262.2 to 262.4  173.3 to 173.5  260
================================ =============== =============== ==========

Every insertion is met at both corners except the tile's own at the slow
corner. The skew of ``clk`` and the spread of the tile clock pins miss at
both corners, and the skew of ``axi_clk`` misses at the slow corner only.

Sign-off's own clock checks of run 053 are given in the following table.
The port registers' skew is counted from the mean clock arrival over every
register on ``clk``.

============================== ============ ======================= ==========
Figure                         ekf_tile     norris_ekf              Limit (ps)
============================== ============ ======================= ==========
clock pin slew, typical        34.0 ps      54.8 ps                 60
port-register skew, slow       18.3 ps      64.9 ps, 243 of 682     47.2
clock arrival mean, slow       214.2 ps     476.0 ps
clock skew, slow               81.2 ps      not recorded
============================== ============ ======================= ==========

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

The power-on reset must last at least four core cycles with
``barrel_in_valid`` at 0, since the pass-through stages have no reset and
keep the barrel fitter's bus flowing through a core reset. After every core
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
unread and ``scan_out`` is 0. The chains of run 055's tile and run 057's
final top, as the scan shift simulation traced them, are given in the
following table.

=========== ====== ===================== ============================================= =====
Level       Chains Ports                 Length                                        Run
=========== ====== ===================== ============================================= =====
ekf_tile    4      ``scan_in[3:0]``,     2,493 flops each, of 9,972 scan flops         055
                   ``scan_out[3:0]``
norris_ekf  16     ``scan_in[15:0]``,    5,337 flops (5,336 in chain 0): two tile      057
                   ``scan_out[15:0]``    chains (4,986), one lockup latch and 351 of
                                         the top's 5,615 scan flops (350 in chain 0)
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
netlists through the 4 chains of run 055's tile (``make scan-flush-tile``)
and the 16 chains of run 057's final top (``make scan-flush-top``, 5,401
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

The flat timing of run 053 (``make flat-timing``, record
``runs/flat_timing.txt``) is given in the following table as the worst
slack of each class of path, in ps. A class is named by the owners of the
path's start and end.

=============== ============== ============= =============== ==============
Class           Func setup, SS Func hold, FF Shift setup, SS Shift hold, FF
=============== ============== ============= =============== ==============
tile to tile    380.9          2.2           9,437.9         2.2
tile to spine   146.8          -4.5          4,675.3         -4.5
spine to tile   26.7           37.5          7,408.9         28.0
within spine    11.9           10.3          4,592.3         10.3
within tile     23.1           9.6           9,080.1         9.6
=============== ============== ============= =============== ==============

Setup is met in both modes. Hold misses by 4.5 ps at FF in both modes on 23
tile-to-spine endpoints, from ``u_tile_r0_c1``'s ``trk_out_data`` to
``u_collector.entry[1]``. The top's own sign-off sees the tile through its
Liberty and reads hold met on those paths.

6 Workload power
================

Sign-off's power check runs the sustained workload of the top-level
testbench on the final netlist with extracted parasitics, at the typical
corner, and gives the power of each level. The results are given in the
following table.

============================ ========= ========================================== =====
Level                        Power     Counted in it                              Run
============================ ========= ========================================== =====
ekf_tile, one copy           19.1 mW   the tile's cells and clock tree            053
norris_ekf, estimate         220.2 mW  the spine, eight tiles at 19.1 mW and      053
                                       seven SRAMs at 3 mW
============================ ========= ========================================== =====

The top's figure is an estimate, because the SRAM views are typical only and
the SRAMs are counted at the fixed 3 mW of the requirements (Targets). By
that count the spine's cells draw 220.2 - 8 x 19.1 - 7 x 3, about 46 mW.
Power at the slow and fast corners has not been measured, and neither has
the split into leakage, clock and logic.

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

The views handed off are written by ``make handoff`` from run 055's tile and
run 057's top. The top is run 057's final database, after the last two
rounds of the last ECO, and its sign-off extraction comes from that
database's whole sign-off. The manifest lists each of the 24 files with its
source and the source's modification time, together with its size, SHA-256
and the commit, so every view can be traced to the database that it was
written from. The manifest is committed as ``runs/handoff_manifest.txt``.

@@DRCLVS@@

8 Open items
============

The design is not signed off. The tile signs off at run 053 (SIGNOFF PASS,
27 passed), and again with the same figures in run 055. The top's last whole
sign-off is run 056's, on its database after the fix stage and a full route:
SIGNOFF FAIL with 24 passed. There the port registers' skew, the slew limit
and the router's checker pass, which run 053 had left open. It failed on
setup (-72.3 ps), one clock pin slew (64.5 ps at two lockup latches) and the
static drop (2.53% at one clock buffer). The last ECO stage of run 056 mends
these three, and its result has only been judged by a partial sign-off (see
``runs/056-top-last-eco.rst``). The views last handed off
(section 7) are those of release 1.0 (tile run 044, top run 046), whose
whole sign-off ended in SIGNOFF FAIL at both levels.

The open items are given in the following table, one for each row of
``signoff/pending``. Every top-level figure rests on the tile's abstract
views and on the SRAMs' typical-only views and is an estimate in that sense.

========================== ================================================================ ======================
Item                       State                                                            Source
========================== ================================================================ ======================
``fit_quality``            21 of 1,000 simulated tracks saturate an intermediate result and ``make fit-quality``,
                           52 end more than one standard deviation from a floating-point    seed 7
                           fit. In each of the 21 the residual weight ``w0`` saturates
                           first.
``reload_interval``        11.06 cycles per track across a stub buffer reload at an event   bench run ``reload``
                           boundary, against 10 (the sustained workload gives 9.70)
``pin_offset``             1 of 1,562 tile-to-tile links jogs in its channel                ``make pin-offset``
                           (``relay_data[363]``), every link at zero offset (section 1.2)   on run 056
``flat_timing``            hold and setup met across every tile boundary in both modes      ``make flat-timing``
                           (tile to spine hold +0.1 ps at FF). The clock report (section    on run 056 before
                           4.1) misses on skew (167.6 ps at slow against 100), AXI skew     its last ECO
                           (109.7 against 100), tile pin spread at fast (11.5 against 10;
                           7.2 at slow) and tile insertion (262.3 against 260).
========================== ================================================================ ======================
