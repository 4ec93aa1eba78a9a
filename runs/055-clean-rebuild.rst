.. ============================================================================
.. 055-clean-rebuild.rst : both levels rebuilt from an empty build/ on a new machine
.. ============================================================================

==============================================================
Run 055: both levels rebuilt from an empty build/
==============================================================

Input
=====

The machine was replaced after run 054, and ``build/`` started empty. Both
levels were built again from the committed files alone. The tile ran
``make tile-route``, ``make tile-final``, ``make tile-abstract``, a whole
``signoff run signoff/ekf_tile.toml --record`` and its own checks, at commit
589457d (the tile's files are the same at every later commit of the run).
The top ran beside it, as in run 051: synthesis and placement on the placed
tile's views (``make tile-abstract TILE_ABSTRACT_STAGE=3_place``, then
``make top-place``), the tree and routing on the views after the tile's tree
(``TILE_ABSTRACT_STAGE=4_cts``, ``make top-do-cts``, ``top-do-grt``,
``top-detail``), and its ECO on the tile's final views (``make
top-eco-parasitics``, ``top-do-eco``), at commit 677e9e8. This is the order
of ``make signoff`` with the two levels overlapped by hand; ``make signoff``
itself builds them one after the other.

Tile
====

The tile's build repeated run 053's to the figure, at the same thread
counts:

================================ ============ ============ =====================================
Stage                            Threads      Time         Figures
================================ ============ ============ =====================================
synthesis to placement           8            16 min       design area 10,761 um2 (run 050:
                                                           10,761)
tree                             8            7 min 23 s   70 leaves cut in two; 574 buffers on
                                                           203 spread nets (run 053: the same)
global route                     8            13 min 21 s  setup +20.7 ps, hold +15.0 ps (run
                                                           053: the same)
detailed route                   8            2 h 07 min   0 violations, 26.3 GB peak
ECO, finish, GDS                 8            18 min       5 threshold swaps, every wire kept
whole sign-off                   4            35 min       SIGNOFF PASS, 27 passed
================================ ============ ============ =====================================

.. code-block:: text

   [INFO FLW-0919] Tile tree: 70 clock leaves over 40 um cut in two.
   [INFO FLW-0986] Tile tree: 574 buffers split the loads of 203 spread nets.
   [INFO FLW-0994] Tile ECO: 5 threshold swaps made; every wire kept.
   SIGNOFF PASS ekf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv`` with the same figures as run 053
(setup +20.591 ps, hold +5.892 ps, 19.1077 mW, 462.5 mm of wire, 82,912
cells), so the file is unchanged. ``make check-floorplan`` passes 12 of 12
and ``make scan-flush-tile`` passes its 4 chains of 2,493 flops (209 s).
The tile's hand-off files were written from this database (``build/handoff/
ekf_tile``, twelve files), and ``make pin-order`` left
``doc/generated/pin_order_ekf_tile.csv`` unchanged. Sign-off's extraction
gives one SPEF for the three corners (one log, ``SS.log``, and three equal
files), and the hand-off copies it under each corner's name.

Top
===

The top's stages, on the tile views named above:

================================ ============ ============ =====================================
Stage                            Threads      Time         Figures (the flow's own view)
================================ ============ ============ =====================================
synthesis to placement           6            10 min       on the placed tile's views
tree                             6            3 min 28 s   top registers 507.3 ps, tile pins
                                                           299.9 ps (spread 2.1 ps)
global route                     6            11 min 50 s  no overflow; 491.0 mm; setup -2.4 ps
                                                           at ``core_open_axi`` (both corners
                                                           loaded)
detailed route                   4            1 h 56 min   0 violations, 14.3 GB peak, beside
                                                           the tile's route
extraction before the ECO        6            4 min        ``signoff --only parasitics`` PASS
ECO, hold and shift stages       10           1 h 03 min   1,264 cells new or changed; full
                                                           reroute, 0 violations
extraction before the fix        10           9 min
fix stage, func and shift        12           about 12 min hold +10.4 ps in both modes
fix stage, route                 12           running      see below
================================ ============ ============ =====================================

The ECO's own lines:

.. code-block:: text

   [INFO FLW-0953] Tile clock: 36 delay buffers; pins now at 292.5 to 296.0 ps.
   [INFO FLW-0969] Port registers: 15 leaf nets delayed by 49 buffers in all.
   [WARNING FLW-0976] Port registers: 1 arrive more than 47.2 ps after the mean, up to 66.5 ps.
   [INFO FLW-1008] ECO hold: worst hold at the fast corner -7.6 ps once the AXI paths are repaired.
   [INFO FLW-0973] ECO shift: 1264 cells new or changed in all.
   [INFO FLW-0970] ECO: the wires of 39779 further nets removed; every signal net is routed again.

The first fix stage stopped in its func session at the new tile pin mend
(commit 677e9e8):

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

``insert_buffer`` ran there after the mends before it had destroyed a net
in the database and moved cells. The mend now runs first and puts its
buffers in before it removes any (commit 541386f), and the stage was started
again from the same database:

.. code-block:: text

   [INFO FLW-1029] ECO mend: tile clock pins levelled, 3 delay buffers removed (row 0: u_tile_r0_c0,
                   u_tile_r0_c1, u_tile_r0_c3), 4 added (row 1: u_tile_r1_c0 to u_tile_r1_c3).
   [INFO FLW-1023] ECO mend: 2 clock gates with late port registers take ICGx2_ASAP7_75t_SL: _38946_ _38942_
   [INFO FLW-1024] ECO mend: 1 port delay buffers removed: port_clock_delay_3_722208
   [INFO FLW-1025] ECO mend: 2 repeaters moved beside the blocks that their inputs round: wire22262 wire22261
   [INFO FLW-1026] ECO mend: 0 drivers moved across a block to their loads:
   [INFO FLW-1027] ECO mend: port registers 483.1 to 548.6 ps against a mean of 509.2 ps over all registers
   [INFO FLW-1030] ECO mend: tile clock pins now at 287.1 to 295.5 ps.
   [INFO FLW-1028] ECO fix (func): 1578 registers fed by the tiles take 15 ps more hold margin.
   [INFO FLW-1015] ECO fix (func): worst hold 10.4 ps after repair.
   [INFO FLW-1015] ECO fix (shift): worst hold 10.4 ps after repair.
   [INFO FLW-1016] ECO fix (shift): 64 cells new or changed, 136 nets with new global routes.

In the fix stage's view, on sign-off's extraction with estimates on the
changed nets, the port registers stand within 39.4 ps of the mean (bound
47.2 ps) and the tile pins within 8.4 ps (bound 10 ps). The tile pins'
arrivals before the mend were not logged (FLW-1031 now logs them). These
are the flow's figures; sign-off has not judged them.

The incremental route of the 136 nets stopped on a register that no mend
touched, as in run 041, and the stage fell back to routing every signal net
again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_feeder.packet_data\[349\]$_DFFE_PP_/D does not have access point
   [WARNING FLW-1017] ECO fix: the incremental route stopped (DRT-1231); every signal net is routed again.

That full route (about 50 minutes on 10 threads in the ECO) was still
running when this record was written, with 1,963 violations after its
first optimization iteration and 1,311 after its second (the ECO's full
route had 1,443 and 759 there, and ended at 0). It was stopped by hand at landing, since a stop of the
session ends every run.

The table below sets run 053's sign-off figures beside the fix stage's own
view in run 055. The two are not the same measure: run 055's figures are
the flow's, on sign-off's extraction with estimates on the changed nets, and
before the stage's route.

=============================== ======================== ============================
Figure                          Run 053, whole sign-off  Run 055, fix stage's view
=============================== ======================== ============================
Port registers after the mean   64.9 ps, 243 of 682      39.4 ps at most
Tile clock pin spread, SS       30.6 ps (clock report)   8.4 ps
Hold, func FF                   +10.3 ps                 +10.4 ps
Hold, shift                     +10.3 ps at FF           +10.4 ps
Router violations               1                        0 after the ECO; fix stage's
                                                         route not finished
=============================== ======================== ============================

Not run
=======

The top's finish, GDS and whole sign-off, so the top has no verdict from
this run, and every own check that reads the top's final database: the pin
offset, the top's floorplan check and scan flush, flat timing, the clock
report, the SLVT share, the pictures and the top's hand-off views. The
routed database after the ECO (``routed.odb`` before the fix stage) and the
func session's database (``5_6_fix_func.odb``) stand in ``build/``; ``make
top-do-fix`` starts again from them. Neither level ran as one ``make
signoff``: with the tile's 3 h 40 min and the top's stages above after it,
the serial target takes about 9 h 30 min, longer than one working session here.
