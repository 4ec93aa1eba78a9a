.. ============================================================================
.. 040-top-eco.rst : the top's ECO stage with sign-off's parasitics
.. ============================================================================

==================================================
Run 040: the top's ECO with sign-off's parasitics
==================================================

Input
=====

Run 036's routed top before the ECO (``build/norris_ekf/routed_pre_eco.odb``,
no router violation), the tile's views from run 037's tree, and sign-off's
extraction of run 036's final database (``make top-eco-parasitics``:
``signoff run signoff/norris_ekf.toml --only parasitics --out
build/signoff/norris_ekf.preeco``, which itself fails on the 329 hand-built
clock nets named as their buffers; their parasitics are missing from the
files). 4 threads, beside the tile's route (run 039).

Changes to the ECO (commit 7dd575b)
===================================

Each one answers a miss of run 036's layout checks (record
``runs/038-top-eco.rst``):

- repair reads sign-off's SPEF of each corner instead of placement
  estimates, which had not shown 133 pins over the slew limit at SS;
- each ``scan_in`` port gets a ``BUFx4`` port buffer (``port_buffers``);
- a clock gate that drives more than eight register clock pins from its
  output gets a ``BUFx12f`` (the AXI write-data gate's clone drove 25 from
  an ``ICGx1``: clock slew 121 ps at TT against 60);
- port registers are found by connection (684 on ``clk``, as sign-off
  counts) and each leaf net whose port registers arrive more than 25 ps
  before their mean gets delay buffers ahead of its registers
  (``flow/top/port_registers.tcl``; port skew 98 ps against 47);
- hold repair leaves the AXI clock's paths alone (``set_false_path -hold``
  during the repair, ``unset_path_exceptions`` after it), since the
  two-corner session mixes the slow corner's delays into that generated
  clock's fast latency; run 038 put 2,484 buffers there.

Attempts
========

1. A bracket in the ``scan_in`` test: Tcl syntax error.
2. ``reset_path`` is not an OpenROAD command; ``unset_path_exceptions`` is.
3. The first port-register balance delayed 20 leaf nets with 63 buffers but
   left the earliest registers (360 ps) alone, because their leaf net also
   feeds a clock gate; the balance now delays only a leaf's registers.
4. Repair ran through; the detailed route of the touched nets alone:

   .. code-block:: text

      port registers on clk   684, mean 488.8 ps, 360.0 to 544.4 ps (SS, sign-off's SPEF)
        after 2 rounds        mean 505.3 ps, 481.2 to 544.4 ps; 30 leaf nets, 105 delay buffers
      scan_in port buffers    12 (four ports already had one)
      clock gate buffers      1
      repair_design           104 slew violations; 49 resized, 18 buffers
      setup                   9 endpoints, -75.9 ps to +2.1 ps (AXI read data, two-corner view)
      hold (AXI left out)     1214 endpoints, -63.5 ps to +15.0 ps, 748 buffers
      changed                 1043 cells, 1814 nets
      detailed route          iteration 0: 4731 violations (35 min), iteration 1: 648 (30 min)

   In iteration 2 the router stopped with ``DRT-1231 Pin
   u_feeder.packet_data[181]$_DFFE_PP_/SE does not have access point``, on a
   register the ECO did not touch, next to the new cells.
5. Every signal net's wire is removed after the incremental global route,
   so that the detailed route starts again from all global routes, as the
   first route did (run 036: no violation after 1 h 35 min on 4 threads).
6. The same stage with every signal net routed again ran on 4 threads with
   the tile views of run 037's tree until its first iteration (11,819
   violations after iteration 0); it was stopped once the routed tile's
   views (run 039) were written, and the stage ran again on them, on 6
   threads (commit 7dd575b):

   .. code-block:: text

      clone merge            1 clock gate clone
      scan_in port buffers   12
      clock gate buffers     1
      port registers         684 on clk, mean 488.8 ps, 360.0 to 544.4 ps
                             -> mean 505.3 ps, 481.2 to 544.4 ps; 30 leaf nets, 105 delay buffers
      repair_design          108 slew violations; 51 resized, 18 buffers
      setup                  9 endpoints, -75.9 ps to +2.1 ps (AXI read data, two-corner view)
      hold (AXI left out)    1559 endpoints, -107.2 ps to -11.4 ps (scan_lockup_3/D), 1098 buffers
      changed                1413 cells, 2343 nets with new global routes; 41,749 further nets'
                             wires removed
      detailed route         11886 / 1469 / 983 / 24 / 0 violations after iterations 0 to 4
                             (20, 24, 11, 5 and 1 min); 1 h 1 min in all
      net names              329 renamed apart from their instances

   The routed tile's views move its registers' clock 40 to 50 ps earlier
   than the views from its tree did, so the tile-to-collector paths missed
   hold by up to 107 ps in the ECO's view, and the stage took 1098 hold
   buffers against 748 with the older views. The top's tree was balanced to
   the older views; it was not built again.

   The flow's final report (two-corner view, scan enable free) gives -386 ps
   of setup and -6058 ps of TNS; its worst paths start at ``scan_en`` and
   ``rst_n``. Sign-off judges each mode at each corner.

Whole sign-off after the ECO
============================

``signoff run signoff/norris_ekf.toml -j 5 --record --out
build/signoff/norris_ekf`` on the final database after the ECO, with the
routed tile's views and GDS (run 039), at commit 3c49de3: SIGNOFF FAIL, 21
checks passed, 1 h 13 min (the DRC deck alone took most of it, on 426 of the
die's 2130 windows).

.. code-block:: text

   PASS  lock, design, size, placement, grid, crossings, parasitics (no net left without),
         corners, bench (15), power (218.8 mW), coverage, exceptions, constrained, sdc, macros,
         routing, gatesim (24 of 24), lvs, mutants, drc, goals
   FAIL  slack       setup/func/SS -135.6 ps, rst_n to core_open_axi (56 endpoints; before the ECO +25.6 ps);
                     output_setup/func/SS -19.3 ps at stub4_ready;
                     hold: func SS and TT met (before: -42.9 ps), func FF -4.0 ps (3 endpoints),
                     shift SS -227 ps, TT -143 ps, FF -111 ps on the AXI paths
   FAIL  electrical  slew: 130 pins over at SS (before: 133), worst 808 ps at core_open_axi D behind
                     wire23907, a repair buffer of the ECO that drives 30.9 fF (limit 23.04)
   FAIL  clocks      port skew 67 ps at SS against 47 (125 of 684; before: 98 ps, 224), now on the
                     late side (u_feeder.seed); clock pin slew 64.6 ps at TT at 6 pins (before: 121 ps)
   FAIL  ir          6.78% on VDD, 5.81% on VSS at g_disk[3]'s stub buffer SRAM, against 2%
   FAIL  structure   2 constant AXI response bits and 4 unread AXI address bits, by design: now
                     under [[allow]], not run again
   FAIL  equiv, rtl  32 and 37 of 3528 tile inputs (the tiles' scan_in pins, which the chains drive)
                     differ; rtl: 602 of 5340 registers' next states differ from the RTL
   FAIL  levels      the tile's own report says FAIL

``port_buffers`` now passes (the 12 new buffers and four that stood), and
the 329 renamed clock nets give the structure, power and IR checks a
netlist they can read. The setup miss and the worst slew are the ECO's own:
``repair_design`` put ``wire23907`` on the reset net to ``core_open_axi``,
and the ECO's timer had no parasitics for that new net. The shift-mode hold
misses are on the AXI paths that the ECO's hold repair was told to leave
alone; sign-off, which times the AXI clock one corner at a time, does miss
them, so the exclusion was too wide.

Own checks on these databases: the scan flush passes (16 chains, 791 s);
flat timing, the clock report and the SLVT share ran and their figures are
in ``signoff/pending`` (``make flat-timing``, ``make clock-report``, ``make
slvt-share``; top 3.64%, tile 2.64%).
