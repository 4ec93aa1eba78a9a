.. ============================================================================
.. 053-top-eco.rst : the top's ECO again, and a last hold stage on sign-off's extraction
.. ============================================================================

=========================================================
Run 053: the top's ECO again, and a last hold stage
=========================================================

Input
=====

Run 051's routed top before its ECO (``routed_pre_eco.odb``) and sign-off's
extraction of it, with run 050's final tile views (copied aside, so that the
tile's run 053 could write its own meanwhile). Finish and GDS merged run 053's
tile GDS, and sign-off read run 053's tile views. Every class that run 051's
sign-off left open was traced to a cause first, in read-only timer sessions on
run 051's final database with sign-off's parasitics.

Causes found
============

Shift-mode hold, -112.6 ps at SS on the AXI inputs. OpenSTA passes no rising
edge through a clock gate whose SE is held at 1. With ``scan_en`` at 1 the AXI
clock gate's SE is 1, so the flow's shift session left every AXI register
untimed, while sign-off times them. The same session with SE held at 0 (ENA
free) read -88.9 ps at FF and -125.9 ps at SS, against sign-off's -84.0 and
-112.6 ps.

Port-register skew, 87.9 ps, and the AXI branch's lateness. The tree's own
repair after the tree (``repair_design -max_wire_length``, run 051) buffered
two long clock nets, below ``clkbuf_3_0_0_clk`` and ``clkbuf_3_5_0_clk``:
``wire10783`` and ``wire10782`` each put about 40 ps at SS on the leaves below
them, after the tree had been balanced. Those leaves carry the clock gates of
disks 0 to 3's stub buffer words (64 port registers each, 78 to 97 ps after
the registers' mean in the flow's view) and the AXI clock gate.

Setup, -20.1 ps at three clock-gate enables. The ECO's hold repair put an
HB4xp67 (114 ps) on ``stub2_valid``'s path to clock gate ``_38940_``, whose
hold sign-off read 94 ps over at FF.

IR drop on VSS, 2.38%. Some fifteen BUFx12f of the clock root's delay chain
stood within 3 um at (351.5, 95.0) um, every one switching on every edge.

Clock estimates. With every net estimated, the routed top's registers had a
mean clock arrival at SS of 583.0 ps with the platform's clock wire, 510.2 ps
on M5 and 489.6 ps on M6, against 492.6 ps on sign-off's extraction; the tile
pins read 381.7 to 385.6 ps against 216.6 to 269.8 ps. The ECO times every
clock net that it adds or changes with such an estimate.

Changes
=======

================================ ===================================================
Change (commit)                  What it does
================================ ===================================================
Shift session's clock gates      SE of every clock gate held at 0 in
(5212612)                        ``eco_shift.tcl`` and ``eco_fix.tcl``
Repair buffers on clock nets     each moved one tree level up (``wire10783``,
(5212612)                        ``wire10782``); ``post_cts.tcl`` now keeps clock
                                 nets out of ``repair_design`` (not run through
                                 the tree yet)
Hold repair guard (5212612)      ``-setup_margin`` ECO_SETUP_MARGIN (20 ps)
Clock estimates (5212612)        ``set_wire_rc -clock -layer M6`` in the ECO's
                                 sessions
Clock root (5212612)             inner cells of the root's delay chain spread over
                                 four columns 6 um apart on every fourth row
Slow clock leaves (5212612)      leaves with a clock pin over 50 ps at SS take a
                                 BUFx24 and pull their far registers halfway in
scan_out ports (5212612)         a buffer each where the port shares its net with
                                 logic (4 ports)
Net names (f7dc907)              nets named as a port they no longer reach are
                                 renamed apart
Last hold stage (f7dc907)        ``eco_fix.tcl``: hold repair in func and in shift
                                 on sign-off's extraction of the routed top, and a
                                 route of the changed nets only
================================ ===================================================

The ECO
=======

.. code-block:: text

   [INFO FLW-1002] ECO: 4 scan_out ports buffered.
   [INFO FLW-1003] ECO: 10 clock root cells spread.
   [INFO FLW-1012] ECO: 2 repair buffers on clock nets moved up one level: wire10783 wire10782
   [INFO FLW-1004] ECO: 2 clock leaves mended.
   [INFO FLW-0953] Tile clock: 30 delay buffers; pins now at 282.6 to 284.7 ps.
   [INFO FLW-0969] Port registers: 7 leaf nets delayed by 27 buffers in all.
   [WARNING FLW-0976] Port registers: 1 arrive more than 47.2 ps after the mean, up to 72.7 ps.
   [INFO FLW-1005] ECO shift: the SE pins of 114 clock gates held at 0 for timing.
   [INFO FLW-1006] ECO shift: 0 nets over the slew limit on their global routes:

241, 9 and 6 hold buffers went in (func with both corners, AXI paths at the
fast corner, shift). The full reroute left one M4 end-of-line violation, at
disk 3's ``read_data[62]`` SRAM pin against ``net9550``. That net's driver
stands on the far side of the SRAM from its loads (87.1 um against 104.4 and
104.8 um; the SRAM spans 90.0 to 98.4 um), so it crosses the SRAM and drops to
M4 at the pin edge. Routing the two named nets again (a second detailed route,
50 min) left two violations of the same kind, so that step was taken out of
the flow again. The ECO took 2 h 27 min on 6 threads beside the tile's route,
about 1 h 35 min of it before that second route.

A whole sign-off of the ECO's database was stopped by the kernel for memory
(see below), but not before it showed what the ECO had broken. The buffer of
``scan_out[13]`` was fed by a net still named ``scan_out[13]``. The netlist
wrote that net as the port's own wire, which looped the buffer onto its
input. Sign-off's gate-level bench failed every test, and structure, equiv
and rtl failed on the loop. ``make top-net-names`` renamed the one net, with
no wire changed.

The last hold stage
===================

Sign-off's extraction of the ECO's database, from that stopped run, was
copied to ``build/signoff/norris_ekf.prefix``, where ``make
top-fix-parasitics`` writes it, and ``make top-do-fix`` ran on it with 12
threads (38 min):

.. code-block:: text

   func   worst hold -7.75 ps before repair; 2 hold buffers; +10.7 ps after
   shift  worst hold -69.42 ps before repair; 97 hold buffers; +10.7 ps after
   route  199 nets: 460 violations after the first pass, 1 after ten (34 min)

The violation left is the same end-of-line violation at ``read_data[62]``.

Sign-off
========

A whole ``signoff run --record`` on 8 threads (62 min; one on 14 threads was
killed for memory after its ir check):

.. code-block:: text

   SIGNOFF OPEN norris_ekf (not signed off): 26 passed; open: routing, clocks, electrical

=============================== =================================== ===================================
Figure                          Run 051 (no whole run)              Run 053 (whole run)
=============================== =================================== ===================================
Verdict                         none (checks run apart)             SIGNOFF OPEN, 26 passed
Setup, func SS                  -20.1 ps, 3 endpoints               +0.6 ps (stub4_valid to _38937_/ENA)
Hold, func FF                   +10.8 ps                            +10.3 ps
Hold, shift SS and FF           -112.6 ps and -84.0 ps              +35.5 ps and +10.3 ps
Slew pins over 320 ps           1 (468 ps), 3 bare scan_out ports   1 (wire24723/A, 472.1 ps)
Port-register skew, SS          87.9 ps, 341 of 682                 64.9 ps, 243 of 682
Clock pin slew, TT              73.3 ps at 3 pins                   54.8 ps, none over 60
IR drop                         2.38% (VSS)                         1.99%
Router violations               1                                   1
DRC, LVS, gatesim, rtl, equiv   pass                                pass
Levels                          not run                             pass (the tile's run 053 passes)
Power, workload                 219.5 mW                            220.2 mW
Cell area                       5,382 um2                           5,400.6 um2
=============================== =================================== ===================================

Own checks on this database: ``make pin-offset``, 1,562 links at zero offset,
1 jog (``relay_data[363]``, tiles r0_c3 to r1_c3); ``make check-floorplan-top``,
13 of 13.

Stopped runs
============

Three ECO starts were stopped after their balances. The first had spread the tile branch's
one-cell chain too, whose trunk then took an estimate: tile pins at 168.1 to
221.4 ps. The second and third were stopped to add the M6 clock estimates and
the lift. The first whole sign-off was killed for memory while the fix stage
ran beside it. The first fix stage stopped on a script error after its func
session. The second was killed for memory. A whole sign-off on 14 threads was killed
for memory after its ir check, with nothing else running, and was run again
on 8.

Open
====

Port-register skew stays over its 47 ps, and is the third class that three
attempts have missed. It is limited by the stub buffers' gated word groups,
whose gate and two tree levels arrive after the free registers. Taking a
level out moves 64 registers earlier, and their paths into the SRAM's
``wdata_in`` then need hold buffers (13.6 ps of hold slack at FF in run 051).
Their input paths lose the setup room that the lateness gives them (26.6 ps).
The fix belongs in the tree, with the groups' SRAM clocks moved with them.

The slew pin ``wire24723/A`` (472.1 ps at SS) is the ECO's repeater on the
scan net into ``u_tile_r1_c1``, placed at the Steiner midpoint in the channel
between the tile rows. Its first half is routed round the tiles (228 um). The
global-route slew check did not flag it.

After the run
=============

A review after this run (commit f1edac3) changed the scripts that made it, without running
them through an ECO again. The scan_out port buffer now keeps the port on its net, so the
rename is no longer needed for it. It was checked on a scratch copy of the final database
only. The estimate and full-reroute loops now come from shared procedures.
