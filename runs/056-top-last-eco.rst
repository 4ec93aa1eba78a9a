.. ============================================================================
.. 056-top-last-eco.rst : the top's fix stage finished, its sign-off, and a last ECO
.. ============================================================================

===================================================================
Run 056: the top's fix stage finished, its sign-off, and a last ECO
===================================================================

Input
=====

Run 055's top, kept in ``build/`` between sessions: its ECO output
(``5_route.odb`` after ``make top-do-eco``) and its fix stage's func-session
database (``5_6_fix_func.odb``), on the tile of run 055 (SIGNOFF PASS). Run
055 had stopped the fix stage's shift session by hand during a fallback full
route. The tile was not built again.

Fix stage, shift session (commit 73ab5cc)
=========================================

The shift session ran again alone (``eco_fix.tcl`` with
``ECO_FIX_MODE=shift``, 12 threads), now with ``eco_detailed_route``
(``flow/common/eco.tcl``): on DRT-1231 it clears the wires of the named
pin's cell and starts the route again, before any full route.

.. code-block:: text

   [ERROR DRT-1231] Pin u_feeder.packet_data\[349\]$_DFFE_PP_/D does not have access point
   [WARNING FLW-1032] ECO route: attempt 1 stopped on DRT-1231 at u_feeder.packet_data\[349\]$_DFFE_PP_/D; the wires of 4 nets removed (_02437_ _08364_ net10623 _02439_).
   [INFO DRT-0199]   Number of violations = 461.
   [INFO FLW-1034] ECO fix: the incremental route ended in start 2.

The restart worked: the second start ran all 64 iterations with no DRT-1231.
But it stayed at 461 violations from its fourth iteration (1102, 930, 916,
464, 461, ...), and the stage wrote its database with them. 451 of the 461
are M1 and M2 spacing between the spine's gated clock nets, which carry the
tree's double-spacing rules, and the rails. The router had ripped up and
routed again the clock nets round the new cells (367 of the markers lie
within 50 um of a new or changed cell); in the ECO's own database these nets
had no marker. The 64 new cells lie in the spine, and no new cell stands
beside the register that DRT-1231 named. The session took 1 h 18 min,
19.4 GB at its peak.

``eco_fix.tcl`` now also routes every signal net again when the incremental
route ends with violations (commit d269be2), and ``make top-do-reroute``
(``eco_reroute.tcl``) runs that full route alone on the written database:

================================ ============ ============ =====================================
Step                             Threads      Time         Figures
================================ ============ ============ =====================================
shift session and its route      12           1 h 18 min   hold +10.4 ps in the stage's view;
                                                           461 router violations left
full route (top-do-reroute)      14           43 min       42,024 nets; 10569, 1502, 850, 20, 0
                                                           violations; 17.2 GB peak
finish, GDS                      12           20 min
whole sign-off (-j 10)           10           see below
================================ ============ ============ =====================================

Sign-off of the full route (commit e6b2c81)
===========================================

``signoff run signoff/norris_ekf.toml -j 10 --record`` on the final
database after the full route took 1 h 01 min (DRC alone 61 min):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 101 s
           fail pending/*: nothing fails under the pending row norris_ekf:electrical: remove the row
   FAIL  slack        35 of 36 items passed, 102 s
           fail setup/func/SS: -0.072312 ns (at least 0), u_feeder.seed[123]$_DFFE_PP_/QN to u_feeder.p0_onehot[13]$_SDFF_PN0_/D; 38 of 14092 endpoints miss, by 1.846 ns in all
   OPEN  clocks       11 of 13 items passed, 487 s
           fail slew/func/TT: 64.519 ps (at most 60), scan_lockup_0/CLK; 2 of 5631 pins over [open: ...]
   FAIL  routing      6 of 7 items passed, 752 s
           fail pending/*: nothing fails under the pending row norris_ekf:routing: remove the row
   FAIL  ir           0 of 2 items passed, 852 s
           fail drop/VDD: 2.5323 % (at most 2), 17.7 mV at clkbuf_3_6_1_clk (330.264, 31.59)
           fail drop/VSS: 2.2513 % (at most 2), 15.8 mV at clkbuf_3_6_1_clk (330.264, 31.86)
   PASS  drc          3 of 3 items passed, 3662 s
   SIGNOFF FAIL norris_ekf (not signed off): 24 passed; failed: routing, ir, slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` rewrote the top's rows of ``runs/signoff.csv`` (setup -72.3 ps,
hold +4.8 ps, 220.75 mW, 429.7 mm of wire).

The fix stage's mends held through the full route where sign-off judged them:
the port registers' skew item passes (open since run 051), no pin is over the
320 ps slew limit (open since run 053) and the router's checker finds no
violation (open since run 045). Their three pending rows are now stale.

The full route changed every wire that the fix stage had timed, and sign-off
read three new misses:

- Setup -72.3 ps at SS, 37 endpoints, all from ``u_feeder.seed[123]``. The fix
  stage's shift session had put a hold buffer (``hold23043``, HB4xp67) on the
  register's output for its scan successor ``seed[124]/SI``; the same net fed
  the register's functional loads through ``place9573``. On the rerouted wire
  the delay cell drove 7.1 fF with 136 ps of slew and took 154 ps.
- Setup -10.7 ps on ``scan_lockup_11/Q`` to ``u_registers.discards[30]/SI``,
  a lockup latch's half-cycle path through a string of repeaters, one of
  which (``wire22249``, BUFx5) drove 22.6 fF and gave 140 ps of slew.
- Clock pin slew 64.5 ps at TT (limit 60) at ``scan_lockup_0`` and
  ``scan_lockup_1``, 90 um from their driver ``clk_free_delay_38_5``.
- Static drop 2.53% on VDD and 2.25% on VSS (limit 2%), at
  ``clkbuf_3_6_1_clk`` at (330.3, 31.6) um, near the dead end of an M1 rail
  that starts at an SRAM's edge; 18 um further along the row the cells read
  0.47%.

Own checks on this database: ``make check-floorplan-top`` 13 of 13, ``make
slvt-share`` (tile 4.81%, top 5.23%), ``make scan-flush-top`` (16 chains of
5,337 flops, 909 s) pass; ``make pin-offset`` finds 1,562 links at zero
offset and one that jogs, ``relay_data[363]``, as in run 053.

Last ECO (eco_final.tcl)
========================

A new stage, ``make top-do-eco-final``, mends these on sign-off's extraction
of the routed top and routes only the changed nets; it never falls back to a
full route, which would change every wire that sign-off judged again. Each
mend is a class, not a name:

- a hold buffer (``hold*``) hands each load with negative setup slack back to
  its own input net, unless that load's hold slack would fall under 10 ps;
- sequential clock pins over 66 ps at SS (about 61.7 ps at TT) take a BUFx4f
  of their own at their centre;
- each clock buffer whose supply pin reads over 1.8% in sign-off's drop map
  moves along its row, at most 20 um, to the point of least drop;
- sizing only (``repair_timing -sequence sizeup,swap``) for the rest of setup.

Three starts stopped before the route (runs.csv). The first named a command
that this OpenROAD does not have. The second read -117.8 ps on ``rst_n`` to
``core_open_axi``, a clk to axi_clk path that sign-off read at +30.9 ps: with
both corners in one session the AXI clock's latency mixes them, so the stage
now leaves axi_clk's paths to sign-off for setup as it did for hold. The third
read hold -17.0 ps on registers below the moved clock buffer, on a placement
estimate of its trunk net; the moved buffer's nets now keep sign-off's
extraction until they are routed. The fourth start:

.. code-block:: text

   [INFO FLW-1040] ECO final (before): worst setup -72.3 ps, 38 endpoints under 0; worst hold 4.8 ps.
   [INFO FLW-1041] ECO final: 1 clock pin buffers: {clock_pin_buffer_023144 (2 pins of clk_free_delay_38_5_net)}
   [INFO FLW-1048] ECO final: 1 clock buffers moved out of the drop: {clkbuf_3_6_1_clk 18.3 um (2.53% to 0.47%)}
   [INFO FLW-1042] ECO final: 1 loads handed back from hold buffers to their drivers: hold23043:place9573/A
   [INFO FLW-1040] ECO final (mended): worst setup -10.7 ps, 1 endpoints under 0; worst hold 4.8 ps.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO FLW-1040] ECO final (repaired): worst setup 6.9 ps, 0 endpoints under 0; worst hold 4.8 ps.
   [INFO FLW-1044] ECO final: 3 cells new or changed, 8 nets with new global routes: ...

The stage's "before" figures equal sign-off's (-72.3 ps, 38 endpoints), so
the session correlates with sign-off where it reads sign-off's extraction.

The fourth start's route of its 8 nets began with 493 markers, read 447
after its second iteration and 842 at 60% of its third: the pattern of the
fix stage's incremental routes, on the clock nets that carry the tree's
double-spacing rules. It was stopped as not converging after 1 h. The fifth
start took those rules off every net before the route (238 nets; the clock
wires already drawn keep their spacing, and the changed clock nets are
routed at the normal rules):

.. code-block:: text

   [INFO FLW-1049] ECO final: the tree's spacing rules taken off 238 nets for the route.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1046] ECO final: the changed nets routed with no violation in start 1.

The 8 nets routed clean in two iterations and 16 min 27 s, the stage in 21
min on 12 threads. That the double-spacing rules cause the incremental
routes' markers is read from this one pair of starts; the fix stage
(``eco_fix.tcl``) does not yet take the rules off, and no run has tried it
there.

Flat timing of the database before the last ECO
===============================================

``make flat-timing`` and ``make clock-report`` ran on a copy of run 056's
final netlist and sign-off's extraction before the last ECO (the folders
given by ``LEVELS_TOP`` and ``LEVELS_TOP_PARASITICS``), two threads a
session, 13 to 14 min and under 10 GB each (summary in
``runs/flat_timing.txt``):

- Hold at FF is met across every boundary in both modes: tile to spine
  +0.1 ps (run 053: -4.5 ps on 23 endpoints), tile to tile +22.2 ps, spine to
  tile +36.3 ps. The fix stage's extra 15 ps of hold margin on the registers
  fed by the tiles is what moved the tile-to-spine class. (Run 057 found
  that this margin had reached none of the bracketed register names, so
  the cause of the move is not known.)
- Setup at SS is met across every boundary (spine to tile +14.1 ps); the only
  miss is the top's own, within the spine (-72.3 ps).
- The tile clock pins lie within 7.2 ps of each other at slow (run 053: 30.6
  ps), the first effect of the fix stage's levelling, but within 11.5 ps at
  fast, against 10: the stage levels the latest arrivals.
- Still over: clock skew 167.6 ps at slow and 120.2 ps at fast (earliest
  ``u_feeder.p5_first[94]`` at 381.0 ps, latest ``scan_lockup_0`` at 548.5
  ps, the latch whose clock pin the last ECO buffers), the AXI clock's skew
  109.7 ps, and the tiles' latest register 262.3 ps after the pin (260).

Partial sign-off of the last ECO
================================

``make top-do-finish top-do-gds`` (7 min) and then ``signoff run
signoff/norris_ekf.toml -j 12 --only ...`` with every check but drc and
mutants, into ``build/signoff/norris_ekf.final`` (15 min):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 93 s
   PASS  electrical   13 of 13 items passed, 99 s
   FAIL  slack        33 of 36 items passed, 100 s
           fail setup/func/SS: -0.002863 ns (at least 0), scan_lockup_11/Q to u_registers.discards[30]$_SDFF_PN0_/SI; 1 of 14092 endpoints miss, by 0.002863 ns in all
           fail hold/func/FF: -0.002195 ns (at least 0), u_core_reset_logic.stage[1]$_DFF_P_/QN to u_collector.stored[1][1]$_SDFF_PN0_/SI; 1 of 14124 endpoints miss, by 0.002195 ns in all
           fail hold/shift/FF: -0.002195 ns (at least 0), u_core_reset_logic.stage[1]$_DFF_P_/QN to u_collector.stored[1][1]$_SDFF_PN0_/SI; 1 of 14124 endpoints miss, by 0.002195 ns in all
   FAIL  clocks       13 of 14 items passed, 501 s
           fail pending/*: nothing fails under the pending row norris_ekf:clocks: remove the row
   PASS  routing      6 of 6 items passed, 774 s
   PASS  lvs          7 of 7 items passed, 795 s
   FAIL  ir           1 of 2 items passed, 852 s
           fail drop/VSS: 2.0086 % (at most 2), 14.1 mV at clkbuf_leaf_29_clk (384.966, 51.84)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL norris_ekf (not signed off): 23 passed; failed: ir, slack, clocks; not run: mutants, frozen, antenna, drc, rebuilt, goals, faults, record

The last ECO closed the clock check (its pending row is now stale and has
been removed) and the VDD drop. Three small misses are left: the lockup
latch's path at -2.9 ps (the stage's view read +6.9 ps before its route, so
the route of the sized repeaters lost 9.8 ps), a hold miss of -2.2 ps at FF
on a reset register's path into a scan input, and 2.01% on VSS at another
clock buffer, which the stage did not read since it read the VDD map alone.
The stage now reads the VSS map too and repairs hold with 3 ps of margin; a
second round on this database followed (below).

Before and after
================

================================ ===================== ===================== =====================
Item (top, sign-off)             run 053 (f7dc907)     run 056, full route   run 056, last ECO
                                                       (e6b2c81)             (45fdc47, partial)
================================ ===================== ===================== =====================
setup, worst at SS               +0.6 ps               -72.3 ps, 38 ends     -2.9 ps, 1 end
hold, worst at FF                +10.3 ps              +4.8 ps               -2.2 ps, 1 end
pins over the 320 ps slew limit  1 (472.1 ps)          0                     0
port registers' skew at SS       64.9 ps (limit 47.2)  43.4 ps               pass
clock pin slew at TT             pass                  64.5 ps (limit 60)    pass
router violations                1                     0                     0
static drop VDD / VSS            1.99% / pass          2.53% / 2.25%         pass / 2.01%
DRC, LVS, levels                 pass                  pass                  not run, pass, pass
verdict                          OPEN, 26 passed       FAIL, 24 passed       FAIL, 23 passed
                                                                             (partial)
================================ ===================== ===================== =====================

Flat timing before and after the fix stage (run 053 against run 056 before
its last ECO): tile-to-spine hold at FF -4.5 to +0.1 ps, tile pin spread at
slow 30.6 to 7.2 ps, clock skew at slow 162.0 to 167.6 ps, AXI skew 100.5 to
109.7 ps.

Second round
============

``make top-do-eco-final`` ran again on the first round's routed database,
with the extraction and both drop maps of its partial sign-off (commit
ef1490f, 12 threads, about 21 min):

.. code-block:: text

   [INFO FLW-1040] ECO final (before): worst setup -2.9 ps, 1 endpoints under 0; worst hold -2.2 ps.
   [INFO FLW-1048] ECO final: 2 clock buffers moved out of the drop: {clkbuf_leaf_29_clk -19.6 um (2.01% to 0.73%)} {clkbuf_leaf_37_clk -19.8 um (1.92% to 0.71%)}
   [INFO FLW-1040] ECO final (repaired): worst setup 7.0 ps, 0 endpoints under 0; worst hold -2.2 ps.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-1040] ECO final (hold repaired): worst setup 7.0 ps, 0 endpoints under 0; worst hold 1.8 ps.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 0.

Its "before" again equals sign-off's figures. After finish and GDS (7 min),
a partial sign-off of 14 checks into ``build/signoff/norris_ekf.final2`` (9
min):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 53 s
   PASS  electrical   13 of 13 items passed, 85 s
   PASS  slack        36 of 36 items passed, 85 s
   PASS  clocks       13 of 13 items passed, 346 s
   PASS  ir           2 of 2 items passed, 477 s
   PASS  routing      6 of 6 items passed, 539 s
   SIGNOFF PARTIAL norris_ekf (not signed off): 14 passed; not run: bench, coverage, mutants, gatesim, rtl, crossings, frozen, macros, antenna, power, drc, lvs, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Setup +1.7 ps at SS, hold +5.6 ps at FF in both modes, clock pin slew 57.1 ps
at TT, port skew 42.4 ps, drop 1.98% on VDD and 1.85% on VSS, no router
violation. Every check that was run passes. DRC, LVS, the benches, rtl,
levels and the rest were not run on this database. The session ended before
a whole sign-off (about 1 h, 61 min of it DRC) could run. So the top is
**not** signed off: it needs that whole run on this database.

================================ =====================
Item                             second round (ef1490f,
                                 partial)
================================ =====================
setup, worst at SS               +1.7 ps
hold, worst at FF                +5.6 ps
clock pin slew at TT             57.1 ps
static drop VDD / VSS            1.98% / 1.85%
router violations                0
================================ =====================
