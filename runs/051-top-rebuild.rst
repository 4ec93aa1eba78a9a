.. ============================================================================
.. 051-top-rebuild.rst : the top rebuilt beside the tile, with its ECO
.. ============================================================================

==================================================
Run 051: the top from a clean build, with its ECO
==================================================

Input
=====

The machine was replaced, so the top was built again from a clean
``build/`` beside the tile (run 050). Synthesis and placement read the
placed tile's views, the tree and routing the views written after the
tile's tree (insertion 168.8 to 247.1 ps at SS), and the ECO the views of
the tile's final database. Synthesis keeps every RTL register (run 050).

Changes
=======

Long nets (commit d146c0d). Sign-off read 40 feeder outputs at 320 to 451 ps
of slew in run 046, inverters that drive tile pins up to 220 um away. After
the tree and in the ECO, nets longer than 120 um are now buffered whatever
their estimated slew: 622 buffers on 392 nets after the tree.

Fast-corner hold repair (commit ae48efd). ``eco_hold.tcl`` repairs hold with
the fast corner alone, blind to setup at SS; in run 046 it put four HB4xp67
on the collector's track_data inputs, and setup missed by 276.4 ps. It now
keeps to paths from or to ``axi_clk``, and hold within ``clk`` stays with
``eco.tcl``'s repair, where the slow corner guards setup.

Scan inputs of the tiles (commit d94d648). The chains drive the tiles'
``scan_in`` pins, which the RTL ties to 0, and a tile reads them only while
``scan_en`` is 1. The equivalence settings now hold those pins at the RTL's
value in functional mode. Sign-off's rtl check passes on the synthesised
top (6 of 6).

Tried and left out
==================

Late port registers. After the tree, with placement estimates, the port
registers arrived 490.0 to 732.4 ps against an all-register mean of
580.5 ps: the two clock gates of ``u_feeder.seed``, with four tree levels
under them, 140 to 151 ps after the mean, and free leaves behind their delay
chains 94 to 104 ps after it. Two trials moved those groups earlier:

.. code-block:: text

   trial 1  gates joined to the top's delay chain       mean moved by 48 ps;   RSZ-0060 at 8,071 hold buffers
   trial 2  gates moved up their own tree by a buffer    ports 274.2 to 404.0 ps against 350.6 ps;
            and free leaves to earlier chain stages      RSZ-0060 at 8,087 hold buffers (8,086 with the
                                                         AXI paths out of the first hold repair)

The moved groups launch earlier, and hold repair ran out of buffers on the
paths that leave them. Neither change is in the flow. The build continued
from the tree without them.

Build
=====

.. code-block:: text

   stage          threads  time      figures (flow's two-corner view)
   tree           4        7 min     2,265 hold buffers; setup -47.5 ps (scan inputs at the core period)
   global route   4        17 min    no overflow; setup -141.4 ps, hold -58.1 ps
   detailed route 4        1 h 57 min  1 violation left, 14.5 GB, 438.1 mm
   ECO            8        1 h 10 min  612 cells new or changed; full reroute, 1 violation left

The worst path at global route ends on ``core_open_axi`` (``axi_clk``),
launched from ``rst_n``. With both corners loaded, its capture clock is
timed with the fast corner's buffer delays past the AXI clock gate (the
chain ``clk_top_delay_0_*`` at 8.3 ps a stage against 14.3 ps on the launch
side), the generated-clock trap that sign-off avoids by loading one corner
at a time.

The ECO read sign-off's extraction of the routed top (``make
top-eco-parasitics``) and the tile's final views:

.. code-block:: text

   [INFO FLW-0953] Tile clock: 30 delay buffers; pins now at 306.0 to 308.9 ps.
   [INFO FLW-0967] Port registers: 682 on clk at 589.3 ps mean, 455.9 to 646.7 ps, against 548.3 ps over all its registers.
   [INFO FLW-0969] Port registers: 8 leaf nets delayed by 28 buffers in all.
   [WARNING FLW-0976] Port registers: 341 arrive more than 47.2 ps after the mean, up to 97.9 ps.
   [INFO FLW-0990] ECO hold: worst hold within clk at the fast corner -3.0 ps, left to eco.tcl's repair.
   [INFO FLW-0973] ECO shift: 612 cells new or changed in all.
   [INFO FLW-0970] ECO: the wires of 42998 further nets removed; every signal net is routed again.

Results
=======

Sign-off ran without its DRC check (``signoff run signoff/norris_ekf.toml
--only`` with every layout check but drc, 14 min on 10 threads), so it gives
no verdict:

.. code-block:: text

   OPEN  slack        32 of 36 items passed, 80 s
   OPEN  clocks       8 of 13 items passed, 396 s
   OPEN  ir           1 of 2 items passed, 686 s
   OPEN  routing      5 of 6 items passed, 827 s
   PASS  lvs          7 of 7 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 373 s

The table below gives run 046's whole sign-off beside it.

=============================== ========================= =========================
Figure                          Run 046                   Run 051
=============================== ========================= =========================
Setup, func SS                  -276.4 ps, 301 endpoints  -20.1 ps, 3 endpoints
Hold, func FF                   -2.7 ps, 1 endpoint       +10.8 ps
Hold, shift SS / FF             -203.8 / -84.0 ps         -112.6 / -84.0 ps
Slew over 320 ps                45 pins, worst 670 ps     1 pin, 468 ps
Port-register skew, SS          133.6 ps, 274 of 684      87.9 ps, 341 of 682
Clock pin slew, TT              92.1 ps, 2 pins           73.3 ps, 3 pins
Static IR drop                  3.13% VDD, 2.49% VSS      2.38% VSS, VDD passes
Router violations               1                         1
equiv, rtl                      fail                      pass
Links jogging in their channel  213 of 1562               1 of 1562
Workload power                  222.3 mW                  219.5 mW
Cell area                       5,709 um2                 5,382 um2
=============================== ========================= =========================

equiv and rtl failed in this run only on their pending rows, which are now
removed. structure failed on two ``[[allow]]`` entries for constant outputs
(``axi_bresp[0]``, ``axi_rresp[0]``): synthesis now keeps the flops behind
them, so the outputs are no longer constant, and the entries are removed; run
again on its own, structure passes 7 of 7.
``make check-floorplan-top`` passes 13 of 13. Sign-off's drc check, run on
its own afterwards, passes (the deck on 426 of 2130 windows).

Not run
=======

Sign-off's lock and function checks and a whole sign-off with its
verdict; the top's levels check (no release run of run 050's tile); flat
timing, the scan flush of the top's chains and the hand-off views on these
databases.
