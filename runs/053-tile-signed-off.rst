.. ============================================================================
.. 053-tile-signed-off.rst : the tile with its clock leaves cut, routed and signed off
.. ============================================================================

=====================================================
Run 053: the tile routed with its leaves cut in two
=====================================================

Input
=====

Run 050's placement (commit d94d648), taken through the tree again with the
leaf split of run 052 (``TILE_CLOCK_LEAF_SPAN`` = 40 um, commits ecde78e and
10302ac), then global route, detailed route, the threshold-swap ECO, the final
stage, the views (one corner a session) and a whole ``signoff run --record``.
Every stage ran from the committed scripts at 779246d, one target at a time
(``make tile-do-cts``, ``tile-do-grt``, ``tile-do-5_2_route`` and the rest,
``tile-do-eco``, ``tile-do-finish``, ``tile-do-gds``, ``tile-abstract``).

Build
=====

================================ ===================================================
Stage                            Figures
================================ ===================================================
Tree (8 threads)                 70 clock leaves over 40 um cut in two (FLW-0919);
                                 3 remote sinks buffered; 574 buffers on 203 spread nets
Global route (8 threads)         setup +20.7 ps, hold +15.0 ps (flow's view, SS and FF)
Detailed route (8 threads)       2 h 05 min beside the top's ECO route, 26.7 GB peak,
                                 0 violations
ECO (sign-off's extraction)      setup +20.6 ps, hold +9.6 ps; no net over the slew
                                 limit; 5 threshold swaps, every wire kept
================================ ===================================================

Sign-off
========

The first whole run on this database failed on one item only: the pending
row ``ekf_tile:clocks`` stood where nothing failed any more (``nothing fails
under the pending row``). The row was removed and the run made again:

.. code-block:: text

   SIGNOFF PASS ekf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============================== ========================= =========================
Figure                          Run 050                   Run 053
=============================== ========================= =========================
Verdict                         SIGNOFF OPEN, 26 passed   SIGNOFF PASS, 27 passed
Clock pin slew, TT              84.9 ps at 16 pins        34.0 ps, none over 60
Setup, func SS                  +16.5 ps                  +20.6 ps
Hold, func FF                   +8.3 ps                   +5.9 ps
Clock arrival mean, SS          214.5 ps                  214.2 ps
Clock skew, SS                  76.9 ps                   81.2 ps
Port-register skew, SS          not recorded              18.3 ps (limit 47.2)
IR drop                         0.38%                     0.38%
Power, workload                 19.0 mW                   19.1 mW
Cell area                       11,430.8 um2              11,456.5 um2
Wire                            456.6 mm                  462.5 mm
DRC, LVS, router violations     pass, pass, 0             pass, pass, 0
=============================== ========================= =========================

Own checks on this database: ``make scan-flush-tile`` passes (4 chains,
182 s) and ``make check-floorplan`` passes 12 of 12.

Hold at FF is 2.4 ps thinner than in run 050. Flat timing has read hold
inside a tile 4 to 6 ps worse than the tile alone on other designs, so the
flat run on this database decides whether +5.9 ps is enough.
