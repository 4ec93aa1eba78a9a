.. ============================================================================
.. 061-top-skew-links-eco.rst : flat hold, clock skew, tile pin spread, links
.. ============================================================================

==============================================================================
Run 061: flat hold, clock skew, tile pin spread and straight links
==============================================================================

Input
=====

The tree of ff3a2f6 with ``build/`` kept from run 060: the tile signed off
(run 059), and the top's final database after the second round of run 060's
last ECO with its whole sign-off (extraction and drop map in
``build/signoff/norris_ekf``). On that database the project's own checks had
failed three figures that release 1.1 met or met to a better listed figure:

- ``make flat-timing``: hold -5.8 ps at FF, in func and in shift, from
  ``u_tile_r0_c2``'s ``trk_out_data[25]`` to ``scan_lockup_9/D``;
- ``make clock-report``: skew 166.7 ps at SS and 115.9 ps at FF (release
  1.1: 146.4 and 109.1), tile pins spread 12.9 ps at FF (11.5);
- ``make pin-offset``: 132 of 1,562 links jog (release 1.1: 1).

Causes
======

The causes were read in timer sessions on sign-off's extraction of that
database, one corner a session, with sign-off's libraries and SDC, and in
copies of the flat sessions of ``make flat-timing`` that also wrote every
clock pin's early and late arrival (``scripts/flat_timing.tcl`` with one
added dump, not committed).

Flat hold into a lockup latch
-----------------------------

The ECO stages give the sequential cells that a tile output reaches an extra
hold uncertainty (``tile_fed_register_clock_pins`` in
``flow/top/eco_mend.tcl``). Its search stopped only at registers (SDF*,
DFF*) and passed through a lockup latch as if it were logic. With the search
stopping at every cell with a clock pin ``CLK``, it finds 1,563 registers,
16 lockup latches and 16 clock gates (FLW-1071 of this run's ECO), where it
found 1,578 registers before.

Clock skew
----------

Skew is the spread of the registers' midpoints of early and late arrival
over both levels. In the flat sessions of run 060's final databases:

====================== =============== ===============
Clock pins of          SS (ps)         FF (ps)
====================== =============== ===============
the eight tiles        415.8 to 489.6  285.7 to 346.5
the top (5,531)        348.4 to 515.1  239.8 to 355.7
====================== =============== ===============

The tiles' own registers lie within 74 ps at SS. The top's earliest pins
were ``u_registers``' ``initial_p`` and ``errors`` and ``u_feeder``'s
``p3_stub`` on ``clkbuf_leaf_16_clk`` and ``clkbuf_leaf_18_clk`` (348.4 ps),
with 317 pins under 400 ps on 23 nets, and the latest were the lockup
latches ``scan_lockup_8`` and ``_9`` at the end of the delay chain
``clk_free_delay_16`` (515.1 ps, 17.5 ps after the next pin). At FF the
latest were the stub buffers' words behind their word-group clock gates
(355.7 ps). Every path launched from a register on the early nets had at
least 20 ps of setup slack at SS.

Tile clock pin spread
---------------------

Each tile's clock pin is fed from ``clk_tiles_hub`` through two levels of
BUFx16f. Row 0 reaches its pins over long wires (95 ps at SS from
``clk_tiles_lower`` to ``clk_tiles_lower_west``), row 1 over a chain of five
or six BUFx12f in SLVT (13.3 ps each at SS, 9.0 ps at FF). Wire gains less
than cells do at the fast corner, so the first ECO's levelling at SS (7.5 ps
of spread) leaves row 0 about 12 ps after row 1 at FF. In timer sessions
with cells swapped before any timing (pins in the order r0_c0 to r0_c3,
r1_c0 to r1_c3, midpoints in ps):

.. code-block:: text

   cells swapped                                        SS spread  FF spread
   none                                                   7.5        12.9
   r0_c2's first delay buffer BUFx6f                      6.8*       11.9*
   that, and row 1's last buffers BUFx12f in LVT          9.7        11.2
   that, with row 1's last buffers BUFx10 in SLVT        10.9         9.7
   BUFx10 in row 1, r0_c3's last buffer BUFx12f in LVT,
     r0_c1's buffer BUFx16f                                7.8         9.8

   * with r0_c0's buffer BUFx6f as well, which moved r0_c0 later at SS

A larger buffer at the end of row 0's long wires loads the wire more and is
later (BUFx16f or BUFx24 there: +4 to +12 ps); a smaller one is earlier. The
last line is the set that the ECO applies.

Jogging links
-------------

All 132 links were at zero offset. Read from the database:

- 128 are barrel links on M6 between columns 1 and 2 (64 in each row). Each
  is one straight line on M6 from pin to pin, drawn as two abutting pieces:
  a 12 nm piece from the router's access point on the column-1 pin
  (x = 349.968 um) to 349.980 um, then the rest. The check counts two
  segments.
- Bit 5 of row 1's barrel links on M4 in each of its three channels, and
  ``relay_data[366]`` on M5, are loops over M3, M4 and M5 beside their
  straight track. No shape of another net lies on the link's layer within
  40 nm of that track.

In a scratch session the 132 wires were replaced by one straight segment
from pin centre to pin centre, and the router's own check
(``drt::check_drc_cmd``) over the box of five of them (the four loops and
one M6 link) gave no marker; a deliberate piece of another link drawn 40 nm
beside one of them gave one (Metal Spacing on M6).

The ECO
=======

Three rounds ran, each on sign-off's extraction of the database before it.
The drop limit stayed at 100% in the first and third (no clock buffer
moves) and was the stage's 1.8% in the second, with the drop map of the
database after the first.

.. code-block:: text

   make top-do-eco-final NUM_CORES=12 \
     ECO_FINAL_SPEF_DIR=build/signoff/norris_ekf/parasitics \
     ECO_FINAL_IR_CSV=build/signoff/norris_ekf/ir/VDD.voltage.csv ECO_FINAL_IR_DROP=100

The first round, on run 060's final database (flow scripts of ff3a2f6):

.. code-block:: text

   [INFO FLW-1073] ECO final: floor 423.2 ps (latest tile clock pin 282.2 ps); 314 pins lifted.
   [INFO FLW-1074] ECO final: 22 leaves lifted: ... clknet_leaf_16_clk (20 of 20 pins, 50.3 ps short, 4 buffers) ...
   [INFO FLW-1077] ECO final: 4 lockup latches fed from earlier in their chain:
                   scan_lockup_8/CLK from clk_free_delay_16_6_net to clk_free_delay_16_4_net (26.0 ps over, 38.3 ps earlier) ...
   [INFO FLW-1079] ECO final: tile clock buffers: 7 swapped
   [INFO FLW-1071] ECO: sequential cells fed by the tiles, by kind: DLL 16 SDFH 1563 ICG 16.
   [INFO FLW-1040] ECO final (legalised): worst setup 12.2 ps, 0 endpoints under 0; worst hold 3.2 ps.
   [INFO FLW-1044] ECO final: 77 cells new or changed, 121 nets with new global routes
   [INFO FLW-1081] ECO final: 132 tile links drawn straight
   route: 529, 13, 6, 0 violations in 20.0 minutes

54 delay buffers went onto 22 nets, and 15 hold buffers onto tile-fed paths.
On its final database (``make top-do-final``) ``make pin-offset`` passed
(1,562 links straight) and flat timing in func read setup +7.5 ps at SS and
hold +4.0 ps at FF across every boundary (tile to spine +4.0 ps), clock
skew 97.6 ps at SS and 82.9 ps at FF, and tile pins spread 7.8 ps at SS and
10.7 ps at FF (``make clock-report``, run with the default two threads after
the first flat session was killed out of memory beside sign-off). Sign-off's
drop check failed: 2.018% of VDD at ``u_feeder.p5_first[30]`` in the spine's
top row (limit 2%), beside the delay buffers of ``clknet_leaf_40_clk``
(``clock_floor_buffer_35`` and ``_37``, 1.97% and 1.96%); that sign-off was
stopped after its drop check, with DRC not finished. The router's own check
(``drt::check_drc_cmd``) over the links of each of the ten channels gave no
marker in nine, and in the tenth (between ``u_tile_r0_c3`` and
``u_tile_r1_c3``) nine markers on two nets that are not links, at the end
of row 1's clock chain.

The second round (3b62102), with the drop mend extended to the skew mend's
buffers and to moves across rows, read that database's drop map:

.. code-block:: text

   [INFO FLW-1073] ECO final: floor 427.2 ps (latest tile clock pin 286.2 ps); 3 pins lifted.
   [INFO FLW-1048] ECO final: 4 clock buffers moved out of the drop:
                   clock_floor_buffer_35 -10.9 um, -20.0 um (1.96% to 0.22%) ...
                   clkbuf_leaf_39_clk 19.3 um, 9.2 um (1.89% to 0.31%) ...
   [INFO FLW-1081] ECO final: 0 tile links drawn straight
   route: 136, 3, 1, 0 violations in 22.8 minutes

Its sign-off passed the drop check (1.91% VDD, 1.85% VSS) but failed hold:
-38.0 ps at SS (-40.9 ps at FF) at three scan inputs, from
``u_collector.entry[0][169]`` to ``entry[0][73]``. The moved buffers' nets
keep the extraction from before the move in the ECO session until they are
routed, so the round could not see what the 20 um moves did to their
registers' clocks. The third round, with no move, repairs that hold on the
extraction after the move (``top-eco-final-3`` in ``flow/flow.mk``):

.. code-block:: text

   make top-do-eco-final NUM_CORES=11 \
     ECO_FINAL_SPEF_DIR=build/signoff/norris_ekf/parasitics \
     ECO_FINAL_IR_CSV=build/signoff/norris_ekf.prefinal/ir/VDD.voltage.csv ECO_FINAL_IR_DROP=100 \
     ECO_FINAL_HOLD_REPAIR_MARGIN=8

   [INFO FLW-1040] ECO final (before): worst setup 12.3 ps, 0 endpoints under 0; worst hold -40.9 ps.
   [INFO FLW-1073] ECO final: floor 427.2 ps (latest tile clock pin 286.2 ps); 0 pins lifted.
   [INFO FLW-1040] ECO final (scan inputs repaired): worst setup 12.3 ps, 0 endpoints under 0; worst hold 8.0 ps.
   [INFO FLW-1044] ECO final: 11 cells new or changed, 22 nets with new global routes
   route: 6, 0 violations in 25.8 minutes

(The drop map named there is read but moves nothing at a limit of 100%.)
Its first start, at 9 threads beside that sign-off's mutant builds, was
killed out of memory in detailed route; the second, with the stage's hold
repair margin of 3 ps, ended that repair at +0.7 ps on its own estimates
and was stopped in detailed route, and the third repaired with 8 ps.
``make top-do-final NUM_CORES=14`` then wrote the final database and GDS.

Sign-off and own checks
=======================

The tile's whole sign-off ran again on its database of run 059 (``signoff
run signoff/ekf_tile.toml --record -j 6``, at 9d1bcde): ``SIGNOFF PASS
ekf_tile: 27 passed``, setup +17.7 ps, hold +9.7 ps, 19.06 mW, drop 0.41%
and 0.34%.

On the final database after the third round (``signoff run
signoff/norris_ekf.toml --record -j 11``, at 5221ce5, 3,260 s for DRC on
426 windows):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 125 s
   PASS  clocks       13 of 13 items passed, 513 s
   PASS  power        3 of 3 items passed, 599 s
   PASS  routing      6 of 6 items passed, 876 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  lvs          7 of 7 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1751 s
   PASS  drc          3 of 3 items passed, 3260 s
   SIGNOFF PASS norris_ekf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +8.5 ps at SS, hold +8.0 ps at FF (func and shift), clock slew
53.9 ps, port-register skew 35.7 ps, drop 1.91% and 1.85% (``clk_memory_3``),
220.1 mW, mutants 26 of 30 and 15 of 20.

The project's own checks on the final databases:

.. code-block:: text

   make pin-offset    PASS: 1562 links at zero offset, 1562 straight
   make flat-timing   PASS: setup +7.4 ps (SS), hold +2.0 ps (FF, tile to spine, func and shift)
   make clock-report  FAIL: clk_skew 131.0 ps at SS (90.6 at FF), axi_clk_skew 106.6 ps at SS,
                            tile_pin_spread 10.7 ps at FF (7.8 at SS); every insertion met
   make slvt-share    PASS: 4.45% of the top's cells, 4.76% of the tile's

Before and after, on run 060's and run 061's final databases:

.. code-block:: text

   figure                          run 060      run 061      bar
   flat hold, FF, func and shift   -5.8 ps      +2.0 ps      >= 0
   clk skew, SS / FF               166.7/115.9  131.0/90.6   100
   tile pin spread, SS / FF        7.5/12.9     7.8/10.7     10
   AXI skew, SS                    106.6        106.6        100
   links straight                  1430         1562         1562
   sign-off setup / hold           +8.7/+3.2    +8.5/+8.0    >= 0
   power                           219.5 mW     220.1 mW

The clock's skew at SS came back over 100 ps through the second round: its
drop mend moved ``clkbuf_leaf_39_clk`` (19.3 um, 9.2 um) and, below it and
the clock gate ``_38807_``, the collector's root buffer ``clkbuf_0__21464_``
(-18.4 um, -20.0 um), and the collector's registers below them, the latest
now at ``u_collector.entry[0][91]`` (533.0 ps), came about 40 ps later. The
round keeps those nets' extraction from before the move, so neither it nor
the third round's skew mend saw that, and the third round's floor moves only
early pins. The hand-off views were written from these databases
(``make handoff``, 24 files, ``runs/handoff_manifest.txt``).

``make scan-flush-top`` on the final netlist passed its 16 chains (5,405
shift cycles, 1,057 s); its first start beside sign-off was killed out of
memory in the Verilator build.

Stopped or failed
=================

- The first start read every clock net with a clock gate or an inverter
  among its loads as not a leaf and lifted nothing (385 nets). It was
  stopped in detailed route; the search now moves only the early pins of
  each net behind the new buffers.
- The second start routed the changed nets with no violation in 17.7
  minutes and then stopped on ``STA-0341`` (incomplete command at end of
  file): a comment of ``eco_final.tcl`` had been edited while the session
  read the script, which OpenROAD reads a command at a time. Nothing was
  written. The third start ran on unchanged files.
