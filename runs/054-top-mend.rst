.. ============================================================================
.. 054-top-mend.rst : mends on sign-off's extraction before the top's last hold stage
.. ============================================================================

=====================================================================
Run 054: mends on sign-off's extraction before the last hold stage
=====================================================================

Input
=====

Run 053's routed top after its fix stage, sign-off's extraction of it (from
run 053's whole sign-off) and the router's report of that fix stage. The
stage ran from the working tree of commit 589457d (``make top-do-fix
NUM_CORES=12``), which was committed two minutes after the start; the one
change made after the start keeps the router report's net names escaped
(below). The tile views were run 053's.

Causes found
============

Read-only timer sessions on run 053's final database with sign-off's SS
extraction, before any change, traced the three items that run 053's
sign-off left open.

Port-register skew (64.9 ps against 47.2 ps). The late registers sit under
six clock gates, the stub buffers' word groups. Swapping the gates in the
timer session (own count of late registers; sign-off counted 243):

================================= ============== ================ ==========
Change in the timer session       Late registers Worst             Setup WNS
================================= ============== ================ ==========
none (run 053 as routed)          258            +68.3 ps          +1.26 ps
4 gates to ICGx1 in SLVT          224
4 gates to ICGx2 in SLVT          107
all 6 late gates to ICGx2 in SLVT 115            +69.5 ps (disk 4) +8.49 ps
leaf ``clkbuf_leaf_94_clk`` to    worse
BUFx24
dummy load ``clkload22`` removed  no change
================================= ============== ================ ==========

The worst register left after the swap, ``g_disk[4].u_stub_buffer.word_valid``,
had three port delay buffers in front of it from the ECO. The remaining group
of about +55 ps sits behind gate ``_38942_`` under ``clkbuf_leaf_94_clk``,
which stands at (90, 13.8) um, about 100 um from its driver ``wire10783`` at
(172, 31) um: 86.6 ps for that stage at SS. That placement is not changed by
any mend below.

Slew (wire24723/A at 472.1 ps). ``wire24723`` (BUFx6f in LVT at (282,
175.2) um) was fed by ``wire11406`` (BUFx16f in RVT at (300.6, 60.5) um)
round tile ``u_tile_r0_c1`` (x 182 to 349.4 um); the vertical channels are
10 um wide.

Router violation (M4 end-of-line at disk 3's read_data[62]). ``net9550``'s
driver ``place9551`` stood at x 87.1 um, left of disk 3's SRAM (x 90.04 to
98.4 um), with its loads at about x 104.6 um, so the net crossed the SRAM
and dropped to M4 between its pins.

Tile clock pins at SS, on the same extraction: row 0 (y 62 to 174 um)
304.4, 294.5, 292.0 and 294.7 ps for columns 0 to 3, row 1 about 273 ps;
at FF 225.9, 217.0, 219.0, 221.4 ps against about 193 ps. Row 1's chains
have five BUFx12f delay stages, row 0's two or three. No mend here
addresses this spread.

Changes (commit 589457d)
========================

``flow/top/eco_mend.tcl`` holds one procedure for each class. The fix stage
(``flow/top/eco_fix.tcl``) runs them in its func session, before hold
repair, when ``ECO_FIX_MEND`` is 1:

================================ ===================================================
Mend                             What it does
================================ ===================================================
Late port-register gates         gates whose registers arrive over the bound take
                                 ICGx2 in SLVT (``ECO_FIX_GATE_CELL``)
Port delay chains                one ``port_clock_delay_*`` buffer removed per
                                 14 ps that its register is late
                                 (``ECO_FIX_CHAIN_STEP``)
Repeaters round a block          a repeater whose input slew is over 300 ps and
                                 whose driver stands across a block moves into the
                                 channel beside it, 4 um off its edge
Drivers across a block           a driver that the router's report names moves
                                 across the block to its loads
Tile-fed hold margin             registers that a tile output reaches take 15 ps
                                 more hold uncertainty in both sessions, the gap
                                 between flat timing and the top's own view (-4.5
                                 against +10.3 ps in run 053)
================================ ===================================================

Log lines of the fix stage:

.. code-block:: text

   FLW-1023  6 clock gates to ICGx2_ASAP7_75t_SL (_38946_ _38942_ _38941_ _38940_ _38939_ _38937_)
   FLW-1024  3 port delay buffers removed (port_clock_delay_5_5, _5_4, _5_3, before
             g_disk[4].u_stub_buffer.word_valid)
   FLW-1025  2 repeaters moved (wire24724, wire24723)
   FLW-1022  warning: an SRAM pin net's name in the router report was read unescaped and skipped
   FLW-1026  place9551 moved to its loads
   FLW-1027  port registers 483.2 to 556.5 ps against a mean of 509.9 ps (the flow's
             estimate; bound 47.2 ps)
   FLW-1028  1577 tile-fed registers take 15 ps more hold margin

The FLW-1022 warning came from the run; commit 589457d keeps the names
escaped, and that version has not been run.

Fix stage
=========

=================== ======== ============ =====================================
Step                Threads  Time         Figures (the fix stage's own view)
=================== ======== ============ =====================================
func session        12       about 4 min  19 hold buffers; worst hold +10.1 ps
(with mends)                 with shift
shift session       12                    no hold violation
incremental route   12       31 min 38 s  66 nets; 0 violations; 19 GB peak
finish, GDS         12       about 10 min design area 157,929 um2
=================== ======== ============ =====================================

The func session read a setup WNS of -91.4 ps, as run 053's did. That
session loads both corners, which mixes the AXI clock's generated-clock
latency, and run 053's sign-off passed setup in that same state.
28 cells were new or changed.

Own checks on the final database: ``make pin-offset`` gives 1562 links at zero
offset and 1 jog (``relay_data[363]``, as in run 053; ``runs/pin_offset.txt``);
``make check-floorplan-top`` passes 13 of 13 (5615 scan flops, 16 chains). The
flow's own IR report read 3.67%, from its own sources; sign-off's analysis
uses others and is the one the limit applies to.

Results
=======

``signoff run signoff/norris_ekf.toml -j 8 --record`` started on the final
database. About ten minutes in, lock, corners, grid, bench, rtl, power,
gatesim and coverage had passed. The machine was then replaced, which ended
the run with no verdict and took ``build/`` with it. Its report and the
databases are lost. The checks that decide the three open items (clocks,
electrical and routing) and slack, ir, drc and lvs gave no result.

======================== ======================== =============================
Item                     Run 053, whole sign-off  Run 054
======================== ======================== =============================
Port-register skew, SS   64.9 ps, 243 of 682      not measured by sign-off; the
                                                  fix stage's estimate 46.6 ps
Slew over 320 ps         1 pin, 472.1 ps          not measured; repeater moved
Router violations        1                        0 (the fix stage's route)
Hold, func FF            +10.3 ps                 +10.1 ps (fix stage's view)
======================== ======================== =============================

Not run
=======

The rest of the whole sign-off, flat timing, the clock report, the scan
flush, the SLVT share and the hand-off views on run 054's database. The
mends are part of the fix stage in ``make top-final``, so the clean rebuild
(run 055) runs them again.
