.. ============================================================================
.. 039-tile-density-screen.rst : the tile rebuilt with a density screen at its centre
.. ============================================================================

=======================================================
Run 039: the tile with a density screen over its centre
=======================================================

Cause
=====

Run 037's detailed route was at 91 violations after iteration 12 and still
running 4 h 30 min in, with nearly all of them in one 10 by 30 um window at
the tile's centre, where the engine's control logic, slot 0's register file
and the slots' gated-clock roots filled 76 to 80% of each 10 um bin (record
``runs/037-tile-detailed-route.rst``). Its later iterations ran about 25 min
of CPU in 22 min of wall time on 10 threads: a few routing boxes in that
window set the pace, not the tile as a whole. At global route M2 was 58.8%
used and M5 15.1%.

The placed tile of run 037 holds 1,283 cells of the engine's own logic, 418
of slot 0's register file and 228 of slots 1 and 2's in the window x 78 to
92 um, y 38 to 72 um (read from ``3_place.odb`` by script).

Experiment: does the placer honour a partial blockage?
======================================================

On run 037's floorplan with its I/O placed (``3_2_place_iop.odb``),
``global_placement -density 0.66`` with ``create_blockage -region {76 36 94
74}``, then ``detailed_placement``; cell area in 10 um bins around the
window (x from 66 um, y from 36 um, one row a line):

.. code-block:: text

   max density 50%, after global placement    max density 70%, after global placement
   0.61 0.28 0.33 0.58                         0.60 0.39 0.41 0.58
   0.57 0.29 0.39 0.62                         0.57 0.43 0.46 0.60
   0.61 0.31 0.36 0.53                         0.59 0.41 0.41 0.54
   0.59 0.33 0.36 0.51                         0.58 0.42 0.39 0.50

   70%, then detailed placement               70%, removed before detailed placement
   0.79 0.00 0.19 0.71                         0.60 0.39 0.42 0.58
   0.96 0.00 0.15 0.91                         0.57 0.43 0.46 0.60
   0.93 0.00 0.17 0.80                         0.59 0.42 0.42 0.53
   0.74 0.16 0.29 0.56                         0.58 0.43 0.38 0.50

The global placer honours the blockage's density; the detailed placer takes
it as a hard blockage and empties the window. So the flow creates it in
``flow/tile/floorplan.tcl`` and removes it in ``flow/tile/place.tcl``, right
after global placement.

Changes (commit 2ec4ec8)
========================

- A 70% partial placement blockage over x 76 to 94 um, y 36 to 74 um during
  global placement.
- Global route reserves 40% of M2 (``set_global_routing_layer_adjustment M2
  0.4`` in ``flow/tile/pre_grt.tcl``) against 25% on the other layers, so that
  global wires move up from M2 and leave its tracks to pin access.
- The detailed route stops after 20 iterations (``DETAILED_ROUTE_END_ITERATION``),
  so that a run ends in bounded time; a violation left then stands in
  sign-off's DRC.

Results
=======

Synthesis was reused from the build of commit f2ebdc8 (the RTL and the
synthesis settings are unchanged). On 8 threads beside the top's ECO:
floorplan and placement 10 min, tree 6 min, global route 16 min.

.. code-block:: text

   stage                     WNS (ps)   TNS (ps)   note
   placement (3_5)             -4.3       -27      run 037: -4.7
   global route                -81.3     -1468     run 037: -21.9, -1561; flow two-corner view

   global route   M2       M3       M4       M5       M6      overflow
   run 037        58.81%   40.21%   44.39%   15.07%   33.72%   0
   run 039        65.59%   42.60%   50.52%   16.84%   37.30%   0
   (M2's resource fell from 438,444 to 341,416 with the reserve; its demand from 257,854 to 223,918)

The worst path at global route runs from ``u_engine/g_mult[2].u_mult`` to
slot 2's register file through ``place9921`` (``BUFx6f``, 11 loads), with 97.5
ps on that one wire. The repair before the flow's last incremental global
route had reached +0.07 ps; the rerouted nets after the hold buffers lost
it. Detailed routing decides the final figure.

Detailed route on 11 threads beside the top's ECO (4 threads), violations
after each iteration:

.. code-block:: text

   iteration   0      1      2      3      4      5      6      7
   run 039     29849  5731   4716   232    13     1      1      0
   run 037     34470  7973   6345   992    649    483    377    327   (91 after iteration 12, unfinished)

Iterations 0 to 3 took 18, 28, 25 and 14 min, and the rest 9 min together:
the route ended with no violation after 1 h 33 min (peak 29.5 GB), with
546,318 um of wire and no antenna violation. The density screen and the M2
reserve together took the tile from an unfinished route to a finished one
in a third of the time; which of the two did more was not tested apart.

Sign-off of the routed tile before its ECO
==========================================

``signoff run signoff/ekf_tile.toml -j 4 --out build/signoff/ekf_tile``, whole,
on this run's final database (commit 7dd575b, before the tile's ECO stage
existed): SIGNOFF FAIL, 20 checks passed, 28 min.

.. code-block:: text

   PASS  lock, design, bench (15), coverage, mutants, size, equiv, crossings, placement,
         grid, routing, power (18.97 mW, workload, TT), ir (VDD 0.33%, VSS 0.31%, at most 1%),
         drc (258 rules), lvs (metal and vias traced to the cells' pins; the kit has no LVS deck),
         corners, parasitics, sdc, constrained, exceptions
   FAIL  slack       setup/func/SS -102.8 ps, u_engine/entry_slot[1][0] to u_engine/g_mult[3].u_mult/a0[14];
                     248 of 19822 endpoints; output_setup/func/SS -10.3 ps (pass-through to barrel_out_data[62]);
                     hold met in every mode and corner (worst +6.8 ps, FF)
   FAIL  electrical  slew: 166 pins over 320 ps at SS (worst 384 ps, u_track_sender result_word D pins),
                     111 at TT, 113 at FF
   FAIL  clocks      clock pin slew 67 ps at TT against 60 (2 of 9854 pins)
   FAIL  structure   pkt_out_credit[1] unread and not listed (it is unread by design: now under [[allow]])
   FAIL  rtl         326 of 326 outputs, every register's clock and reset proved equal to the RTL;
                     3838 of 9713 registers' next states differ (u_pool.entry_body and others), cause not traced
   FAIL  gatesim     4 of 24: every test failed at cycle 1 from the random seed 1 and the all-ones
                     initial state, on the synthesis and the final netlist, and passed from seeds 2
                     and 3 over the whole run
   ERROR record      runs/signoff.csv had no row for the tile

The gate-level failures are the bench's: its track monitor judged
``track_valid`` at the first edges after power-on, which the interface leaves
undefined until the third edge after the reset is sampled. The RTL bench,
started from zeros, never showed it. The monitor now judges tracks from the
fourth core cycle (commit 4bf4eb8); the RTL bench from Verilator's random
initial state (seeds 1 and 2, tests ``passthrough`` and ``latency``) passes
with it. The setup miss is on the engine's operand selects (a 63-load and a
51-load buffer with 119 ps and 81 ps of wire), which the density screen made
long; the tile's ECO stage (``flow/tile/eco.tcl``) answers it.

Whole sign-off again, with the bench change and the allowed input
=================================================================

The same final database, ``signoff run signoff/ekf_tile.toml -j 4 --record
--out build/signoff/ekf_tile`` at commit a5a433f: SIGNOFF FAIL, 22 checks
passed, 26 min. ``structure`` now passes (``pkt_out_credit[1]`` under
``[[allow]]``) and ``gatesim`` passes 24 of 24 (every test from seeds 1 to 3
and the all-ones state, on the synthesis and the final netlist). ``rtl``,
``slack``, ``clocks`` and ``electrical`` fail with the same figures as above.
The recorded figures went to ``runs/signoff.csv``.

The project's own checks on this database: the scan flush passes on the
final netlist (4 chains, 165 s); the SLVT share is 2.64% (2330 of 88259
standard cells).
