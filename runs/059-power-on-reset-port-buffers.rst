.. ============================================================================
.. 059-power-on-reset-port-buffers.rst : reset minimum, tile ports, top tree
.. ============================================================================

==============================================================================
Run 059: power-on reset minimum, tile port buffers, the top's tree again
==============================================================================

Input
=====

The tree of 5f963a4 with ``build/`` kept from run 058: the tile's final
database (its threshold-swap ECO done, SIGNOFF FAIL on ``port_buffers``) and
the top's global route at -161.6 ps in the flow's view.

Power-on reset in four-state simulation
=======================================

With both resets low at four rising edges of ``clk``, the documented minimum
until now, ``make fourstate FOURSTATE_RESET_EDGES=4`` gives ``FOURSTATE FAIL
12 unknown control bits`` (``axi_awready``, ``axi_wready`` and
``axi_arready`` unknown at cycles 12 to 15). The thermometer of the core
reset's port stage has no reset of its own and is filled from the stage's
output, so it is known only after that output has been low for six edges.

No change to the stage can give all three of the following: a reset shorter
than seven edges held to the seventh edge after its sampling edge, a longer
reset released at the first edge that samples ``rst_n`` high, and a known
state after four low edges from an unknown one. After four low edges from a
quiet state the stage must still hold for three more edges, and after four
low edges that end a reset of seven or more it must release at once, so a
stage that starts in either state is still in one of two states that act
differently. Four-state simulation shows exactly that. The documented
minimum was therefore raised to seven core cycles (interface 2.2,
integration notes 4.2), and the four-state run uses it (05c359d):

.. code-block:: text

   make fourstate               FOURSTATE PASS (seven edges)
   make fourstate-short-reset   FOURSTATE FAIL 6 unknown control bits (six edges), caught
   make fourstate-selftest      the unreset stand-in caught

Sustained workload
==================

The workload's figure of 9.70 cycles per track held for the bench's one
vector. ``model/throughput_search.py`` ran about 38,900 arrangements of the
workload as specification 9.1 defines it against the RTL of 5f963a4, in
about 1 h 45 min on four threads. The widest gives 10.93 cycles per track.
It is the new case ``workload_worst`` and a directed run that fails at
10.93, listed in ``signoff/pending`` (facbb2b). The search table is in the
verification plan, section 6.

Tile
====

The stage ``eco_ports.tcl`` (``make tile-do-eco-ports``, now part of
``tile-final`` after the swaps) gives every ``scan_out`` port a buffer of its
own. Two of the four ports needed one. Rerouting only the four changed nets
ended the router's first pass with 595 spacing violations on M1 and M2 spread
over the tile (18 min), and its second pass had mended none of them at 80%,
so it was stopped. The stage now routes every signal net again from its
global route, which ended clean on 11 threads in 1 h 41 min at 27.7 GB:

.. code-block:: text

   iteration   0      1     2     3    4   5   6   7
   violations  24836  4251  3474  156  11  3   3   0

``make tile-do-finish`` was followed by the sign-off before the GDS had been
written again, and ``lvs`` failed on the stale GDS (665,246 shapes
missing). That run was stopped, ``make tile-do-gds`` run, and the sign-off
started again (``tile-final`` itself writes the GDS in its finish stage).

The first full sign-off after it failed only on the stale pending row of the
item that now passes:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 716 s
           fail pending/port_buffers: nothing fails under the pending row ekf_tile:electrical:port_buffers: remove the row

With the row removed (4a18068), ``signoff run signoff/ekf_tile.toml
--record -j 5`` (about 40 min, beside the top's detailed route) gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 2353 s
   SIGNOFF PASS ekf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +17.7 ps, hold +9.7 ps, 19.063 mW, 11,433.6 um2 of cells, DRC on 41
of 204 windows. ``--record`` wrote the figures to ``runs/signoff.csv``. The
tile's views were then written again from this final database, one corner
a session (``make tile-abstract``).

Top
===

The tile's views were written from its final database before the port
stage (only the two buffered ports' arcs differ), and the top placed and
built again on them with the flow of 748a936.

The first tree (run 059a) delayed each free leaf by its own count toward the
gated registers' mean, where run 058 gave every free leaf the same six
buffers. The free leaves' clock arrivals before their delay chains had
spread over 175 ps (456 to 631 ps in a probe of run 058's tree), so the same
count had put the leaf of ``u_registers.enable``, a port register, 128 ps
after the mean.

.. code-block:: text

   [INFO FLW-0939] Clock tree: 1445 free registers at 302.3 ps, 4176 gated at 386.9 ps.
   [INFO FLW-0941] Clock tree: 52 of 85 free leaf nets delayed by 298 buffers, free registers now at 361.5 ps.
   [INFO FLW-0944] Clock tree: AXI registers at 565.6 ps, core registers at 481.3 ps, AXI gate clock at 411.5 ps, fed from clknet_3_7_0_clk.
       final |      14 |     296 |  ... |  -42.890 | -5798.449 | u_feeder.age_order[45]$_SDFFE_PN1P_/SI
       final |      14 |     581 |  ... |   15.000 |     0.000 | u_collector.entry[0][118]$_DFFE_PP_/SI

The tree's hold repair needed 296 and 581 buffers, against 10,168 in run
058, and its setup repair ended at -59.6 ps on ``stub0_ready``. Global route
had no overflow (8.28% of the resources used) and added 1,130 hold
buffers. In a probe at global route the misses fall in three groups:

============================================ ======== =====================================
Paths                                        Worst    Cause
============================================ ======== =====================================
``rst_n`` to ``core_open_axi``               -98.7 ps AXI capture in the flow's view of a
                                                      generated clock with both corners
``u_axi_slave.read_address`` to              -98.1 ps AXI launch at about 600 ps, read
``u_registers.read_data``, 38 endpoints               register clock at 365 ps
``u_registers.enable`` to the stream readies -68.0 ps 526 ps of data path from x = 618 um
                                                      to the ports at x = 32 to 137 um
============================================ ======== =====================================

A second tree (run 059b) tried two changes at once. The enable register was
moved beside the core reset's port register after global placement, and the
AXI clock gate was given a buffer of its own at its pin, since its clock pin
had 225 ps of slew on the far net that the gate step chose. The readies got
worse (-230 ps after the tree's repair, -252 ps in a probe, since the
register's other loads then lay far off), and the tree's hold repair needed
9,336 buffers. Which of the two changes brought the hold buffers was not
settled. Both were taken back, and a third tree (run 059c) on the flow of
9d5c4f0 repeated run 059a's figures exactly (4 threads), as did its global
route (3 threads).

The detailed route of run 059c's global route (``make top-detail`` on 10
threads, 1 h 17 min, 17.7 GB peak) ended with no violation:

.. code-block:: text

   iteration   0      1     2    3   4  5  6
   violations  10910  1248  789  12  2  2  0

For its first 20 minutes a second copy of the route, left by a stopped
start, ran beside it, and the two shared the stage's files until that copy
was killed. Both ORFS stages of run 059c (global and detailed route) wrote
their databases and then stopped on a missing temporary log; the fill, the
net names and the copy to ``routed_pre_eco.odb`` were run by hand after it.
``runs/norris_ekf_routed.png`` is drawn from that database, and
``runs/ekf_tile_routed.png`` from the tile's final one.

``make top-eco-parasitics`` (the flow's final stage and ``signoff run
--only parasitics``) then fed the ECO stage. Before it, ``signoff run
--only slack,clocks,electrical -j 3`` on that final database gave:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 189 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[11]
   FAIL  slack        32 of 36 items passed, 189 s
           fail hold/func/FF: -0.003008 ns (at least 0), u_feeder.p3_stub[13]$_SDFF_PN0_/QN to u_feeder.p4_measurement[13]$_DFF_P_/D; 1 of 14140 endpoints miss
           fail hold/shift/SS: -0.015534 ns (at least 0), axi_wdata[15] to u_axi_slave.write_data[15]$_DFFE_PP_/D; 21 of 14140 endpoints miss
           fail hold/shift/TT: -0.024345 ns (at least 0), axi_araddr[3] to u_axi_slave.read_address[1]$_DFFE_PP_/D; 42 of 14140 endpoints miss
           fail hold/shift/FF: -0.026489 ns (at least 0), axi_araddr[3] to u_axi_slave.read_address[1]$_DFFE_PP_/D; 43 of 14140 endpoints miss

.. code-block:: text

   FAIL  clocks       9 of 13 items passed, 867 s
           fail port_skew/func/SS/clk: 0.07829 ns (at most 0.04715), u_collector.track_data[71]$_SDFFE_PN0P_/CLK at 0.3418, mean 0.4201; 148 of 680 port registers over
           fail slew/func/TT: 183.6 ps (at most 60), u_axi_slave.write_data[21]$_DFFE_PP_/CLK; 20 of 5640 pins over
           fail port_skew/func/TT/clk: 0.057513 ns (at most 0.04715), u_collector.track_data[71]$_SDFFE_PN0P_/CLK at 0.2761, mean 0.3336; 48 of 680 port registers over
           fail slew/shift/TT: 183.6 ps (at most 60), u_axi_slave.write_data[21]$_DFFE_PP_/CLK; 20 of 5640 pins over

Setup is met in every mode and corner (+20.6 ps at SS in func), so the
flow's -98 ps at global route came from its view with both corners loaded,
not from the paths. The ECO stage buffers every ``scan_out`` port,
delays the early port registers' leaves and repairs hold in both modes. The
cause of the 183.6 ps of clock slew at 20 AXI registers was not traced. At
global route the AXI clock gate's own clock pin had 225 ps of slew on the
far net that the gate step chose, and no stage of the flow buffers it.

``make top-do-eco`` on 10 threads (about 1 h 16 min, beside the CI run)
then ran on that extraction and ended with no router violation:

.. code-block:: text

   [INFO FLW-1002] ECO: 3 scan_out ports buffered.
   [INFO FLW-0953] Tile clock: 30 delay buffers; pins now at 276.4 to 280.9 ps.
   [INFO FLW-0969] Port registers: 10 leaf nets delayed by 38 buffers in all.
   [WARNING FLW-0976] Port registers: 128 arrive more than 47.2 ps after the mean, up to 60.5 ps.
   [INFO FLW-1008] ECO hold: worst hold at the fast corner 5.3 ps once the AXI paths are repaired.
   [INFO FLW-0973] ECO shift: 643 cells new or changed in all.

   iteration   0      1     2    3   4  5  6
   violations  10960  1304  677  26  2  2  0

The port stage can only delay early registers, so the 128 late port
registers stay, and the port-register skew is likely to fail again. The
stage's database has not been checked by sign-off, and the fix, last ECO
and final stages have not been run.

Own checks
==========

``make scan-flush-tile`` on the tile's final netlist passed its four chains
(9,978 flops, 353 s). The top's scan flush, flat timing, clock report, pin
offset and SLVT share have not been run on the current design, since its
ECO stages have not been run.

Before and after
================

The following table compares run 058 with this run.

============================== ======================== ========================
Figure                         Run 058                  Run 059
============================== ======================== ========================
four-state run                 16 edges, pass           7 edges (the minimum), pass
tile sign-off                  FAIL, 26 passed          PASS, 27 passed
tile setup, hold at sign-off   +20.5 ps, +9.2 ps        +17.7 ps, +9.7 ps
tile ``port_buffers``          fails on 2 ports         passes
top hold buffers at the tree   10,168 and 4             296 and 581
top setup at global route,     -161.6 ps                -98.0 ps
flow's view
top detailed route             not run                  0 violations
top setup at sign-off          not run                  +20.6 ps (before the ECO)
workload figure                9.70 (one vector)        10.93 (widest of about 38,900)
============================== ======================== ========================
