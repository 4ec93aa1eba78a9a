.. ============================================================================
.. 057-top-signed-off.rst : the top's whole sign-off, flat timing and two ECOs
.. ============================================================================

===================================================================
Run 057: the top signed off, then its flat hold and insertion mended
===================================================================

Input
=====

Run 056's final database after the second round of the last ECO (commit
ef1490f), kept in ``build/`` between sessions, on the tile of run 055
(SIGNOFF PASS). Nothing was built again before the sign-off.

Whole sign-off (commit 0d42e3b)
===============================

``signoff run signoff/norris_ekf.toml -j 10 --record`` took 51 min (DRC 3046
s on 426 of the die's 2130 windows, mutants 1557 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 86 s
   PASS  clocks       13 of 13 items passed, 470 s
   PASS  routing      6 of 6 items passed, 719 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  lvs          7 of 7 items passed, 957 s
   PASS  mutants      2 of 2 items passed, 1557 s
   PASS  drc          3 of 3 items passed, 3046 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS norris_ekf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the tile's SIGNOFF PASS of runs 053 and 055, both levels now pass the
sign-off. ``--record`` rewrote the top's rows of ``runs/signoff.csv``.

The following table compares it with run 056's whole sign-off of the full
route.

================================ ===================== =====================
Item                             run 056, e6b2c81      run 057, 0d42e3b
================================ ===================== =====================
verdict                          FAIL, 24 passed       **PASS, 29 passed**
setup, worst at SS               -72.3 ps              +1.7 ps
hold, worst at FF                +4.8 ps               +5.6 ps
clock pin slew at TT             64.5 ps               57.1 ps
port register skew (clk)         43.4 ps               42.4 ps
static drop VDD / VSS            2.53% / 2.25%         1.98% / 1.85%
router violations                0                     0
mutants (all / control)          not judged            26 of 30 / 15 of 20
workload power                   220.75 mW             220.76 mW
================================ ===================== =====================

The mutant check's survivors are taken up in the verification plan
(section 11, "Mutant survivors"). Survivor 7 is caught by the engine unit
bench but not by the top-level runs.

Own checks on the signed-off database
=====================================

``make scan-flush-top`` (16 chains of 5,337 flops, 909 s), ``make
check-floorplan-top`` (13 of 13) and ``make slvt-share`` (tile 4.81%, top
5.24%) pass. ``make pin-offset`` finds every link at zero offset and one
that jogs, ``relay_data[363]``, as before. ``make handoff`` wrote the top's
views from this database and sign-off's extraction.

``make flat-timing`` and ``make clock-report`` (four sessions of 12 to 14
min) read two regressions that the last ECO had brought:

.. code-block:: text

   FAIL timing func_fast hold_tile_to_spine   -12.2 ps >= 0 ps  183 endpoints failing of 1853, worst u_tile_r0_c1/u_track_sender/trk_out_data[7]$_DFFE_PP_/QN to u_collector.entry[1][199]$_DFFE_PP_/D
   FAIL clocks func_slow clk_insertion_top    614.6 ps <= 595 ps  5522 pins, early 353.2 ps at u_registers.discards[16]$_SDFF_PN0_/CLK, late at scan_lockup_0/CLK
   FAIL clocks func_slow clk_skew             193.0 ps <= 100 ps  85298 registers, 381.3 ps at u_registers.discards[16]$_SDFF_PN0_/CLK, 574.3 ps at scan_lockup_0/CLK

Setup is met across every boundary (+17.9 ps worst). Before the last ECO,
the same paths read hold +0.9 ps and insertion 587.3 ps.

- **Insertion.** The first round's clock pin buffer (``clock_pin_buffer_023144``,
  BUFx4f) mended the clock slew of ``scan_lockup_0`` and ``scan_lockup_1``
  but put a stage and a 90 um wire into their clock. These lockup latches are
  open while the clock is low, and their falling edge came 614.6 ps after the
  port, at the end of the free-running branch's delay chain
  (``clk_free_delay_38_0`` to ``_5``). They have 156 ps of setup and 35 ps of
  hold at their inputs, so an earlier clock costs nothing.
- **Hold from the tiles.** The top with the tile's timing views reads this
  path at +7.9 ps at FF, and flat timing at -12.2 ps, a gap of 20.1 ps (14.8
  ps in run 053). Its capture clock runs through ``clkbuf_3_6_1_clk``, which
  the first round moved out of the drop. The fix stage was meant to hold the
  gap off with 15 ps of hold uncertainty on the 1,578 registers that a tile's
  output reaches. A probe showed that it had never been applied: the
  database escapes the brackets of the registers' names, and ``get_pins``
  matched none of them (STA-0363 for each). A second probe showed that a
  pin's hold uncertainty replaces the SDC's 8 ps rather than adding to it.

Third round: the lockup latches' clock (commit ffb6011)
=======================================================

``eco_final.tcl`` now feeds a clock pin buffer from earlier in its chain of
buffers where its latest pin, at its active edge, lies over
``ECO_FINAL_INSERTION`` (585 ps) at SS. The stage ran on the signed-off
database with sign-off's extraction, and with ``ECO_FINAL_IR_DROP=2.0`` on
the command line, since sign-off had passed the drop:

.. code-block:: text

   [INFO FLW-1040] ECO final (before): worst setup 1.7 ps, 0 endpoints under 0; worst hold 5.6 ps.
   [INFO FLW-1051] ECO final: 1 clock pin buffers fed from earlier in their chain: {clock_pin_buffer_023144 from clk_free_delay_38_5_net to clk_free_delay_38_3_net (29.6 ps over at its fall edge, 38.3 ps earlier)}
   [INFO FLW-1044] ECO final: 0 cells new or changed, 2 nets with new global routes: clk_free_delay_38_3_net clk_free_delay_38_5_net
   [INFO FLW-1046] ECO final: the changed nets routed with no violation in start 1.

Nothing else changed. The two nets routed clean in 11 min.

Fourth round: hold from the tiles
=================================

The names of the tile-fed registers are now returned without the
database's escapes, and both ECO stages stop if a name is not found. The
last ECO gives those registers 30 ps of hold uncertainty
(``ECO_FINAL_TILE_HOLD_UNCERTAINTY``), the 20.1 ps gap on top of the SDC's 8
ps and 2 ps more, and its hold repair keeps 3 ps of margin:

.. code-block:: text

   [INFO FLW-1052] ECO final: 1578 registers fed by the tiles take 30 ps of hold uncertainty.
   [INFO FLW-1040] ECO final (tile hold margin): worst setup 7.0 ps, 0 endpoints under 0; worst hold -14.1 ps.
   [INFO RSZ-0046] Found 1431 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1210 hold buffers.
   [INFO FLW-1040] ECO final (hold repaired): worst setup 7.0 ps, 0 endpoints under 0; worst hold -10.3 ps.

The repair's own table ended at +3.1 ps. Timed again with placement
estimates on every changed net and sign-off's extraction on the rest, the
stage read 8 endpoints under zero, all behind three four-load outputs of
``u_tile_r0_c1`` (``trk_out_data[2]``, ``[65]`` and ``[70]``), the worst at
-10.3 ps with the 30 ps uncertainty.

The 2,404 changed nets routed clean in 22 min (1662, 111, 76 and 0
violations), and finish and GDS took 8 min.

Whole sign-off of the final database (commit 320c597)
=====================================================

``signoff run signoff/norris_ekf.toml -j 10 --record`` took 49 min (DRC 2927
s, mutants 1645 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 107 s
   PASS  clocks       13 of 13 items passed, 477 s
   PASS  routing      6 of 6 items passed, 756 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  lvs          7 of 7 items passed, 995 s
   PASS  mutants      2 of 2 items passed, 1645 s
   PASS  drc          3 of 3 items passed, 2927 s
   SIGNOFF PASS norris_ekf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of it (``make flat-timing``, four sessions of 9 to 13 min) now
passes all 40 of its figures, and the clock report reads the insertion
within the specification:

.. code-block:: text

   PASS timing func_fast hold_tile_to_spine    4.3 ps >= 0 ps  0 endpoints failing of 1853, worst u_tile_r0_c1/u_track_sender/trk_out_data[70]$_DFFE_PP_/QN to u_collector.entry[1][358]$_DFFE_PP_/D
   PASS clocks func_slow clk_insertion_top     564.8 ps <= 595 ps  5522 pins, early 353.1 ps at u_registers.discards[16]$_SDFF_PN0_/CLK, late at scan_lockup_0/CLK
   FAIL clocks func_slow clk_skew              146.4 ps <= 100 ps  85298 registers, 381.3 ps at u_registers.discards[16]$_SDFF_PN0_/CLK, 527.7 ps at scan_lockup_0/CLK

The first start of this flat timing ran beside the sign-off's mutant check
and the scan flush, and the out-of-memory killer ended its first session at
9.2 GB. It ran again once the scan flush had ended.

The following table gives the figures of the signed-off database and of
the final one.

================================ ===================== =====================
Item                             0d42e3b (second       320c597 (fourth
                                 round)                round)
================================ ===================== =====================
sign-off verdict                 PASS, 29 passed       PASS, 29 passed
setup, worst at SS               +1.7 ps               +2.3 ps
hold, worst at FF                +5.6 ps               +5.5 ps
static drop VDD / VSS            1.98% / 1.85%         1.92% / 1.85%
cell area                        5249.2 um2            5372.7 um2
flat hold, tile to spine at FF   -12.2 ps, 183 failing +4.3 ps
flat setup, worst at SS          +17.9 ps              +17.4 ps
top clock insertion at SS        614.6 ps              564.8 ps
clock skew at SS / FF            193.0 / 133.9 ps      146.4 / 109.1 ps
================================ ===================== =====================

Own checks and views of the final database
==========================================

``make scan-flush-top`` (16 chains of 5,337 flops, 938 s), ``make
check-floorplan-top`` (13 of 13) and ``make slvt-share`` (top 5.08%) pass.
``make pin-offset`` finds every link at zero offset and ``relay_data[363]``
jogging, as before. ``make handoff`` wrote the top's views again from this
database and its sign-off's extraction (``runs/handoff_manifest.txt``).

Open and not run
================

- The clock report misses on skew (146.4 ps at slow, 109.1 ps at fast),
  the AXI clock's skew (109.7 ps), the tile pins' spread at fast (11.5 ps)
  and the tiles' latest register (262.3 ps after the pin). The tile's own
  registers span about 150 ps at slow, so the skew needs the tile's tree
  built again; no ECO here changes it.
- The fix stage's tile hold uncertainty had not reached its registers in
  runs 055 and 056. The fix is committed but has not been run through that
  stage.
- The third and fourth rounds ran with ``ECO_FINAL_IR_DROP=2.0`` on the
  command line, and all four rounds read sign-off's extraction from
  snapshots given on the command line. ``make top-final`` has not been run
  with this stage.
- The hold repair of the fourth round added 1,210 buffers for the 183
  failing endpoints, since the 30 ps uncertainty reaches every tile-fed
  register alike. A margin per path class was not tried.

Release 1.1
===========

``signoff run signoff/NAME.toml --release`` at both levels, each into a
folder of its own:

.. code-block:: text

   SIGNOFF PASS ekf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS norris_ekf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's ran at a60effa (31 min, 4 threads). The top's first start ran
beside it and was killed by the out-of-memory killer at 10.0 GB after 9
min, as in run 046; it ran again alone at 332d530 (41 min, 14 threads).
The two commits differ only in ``runs/runs.csv`` and one test input, so
the tile's inputs are the same at both. Each release run compared its 16
recorded figures with ``runs/signoff.csv`` and found them equal.
