.. ============================================================================
.. 060-top-fix-last-eco.rst : the top's fix stage, last ECO and sign-off
.. ============================================================================

==============================================================================
Run 060: the top's fix stage, last ECO and sign-off
==============================================================================

Input
=====

The tree of 5365eb9 with ``build/`` kept from run 059: the tile signed off
and its views written from its final database, and the top routed with its
first ECO stage done (``make top-do-eco``, 0 violations), not yet checked by
sign-off.

The first ECO checked by sign-off
=================================

``make top-fix-parasitics`` (the flow's final stage, then ``signoff run
--only parasitics,slack,clocks,electrical -j 12``, the last three added to
see the state) gave, on the database after the first ECO:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 93 s
   FAIL  slack        29 of 36 items passed, 93 s
           fail setup/func/SS: -0.01902 ns (at least 0), u_axi_slave.read_address[1]$_DFFE_PP_/QN to u_registers.read_data[8]$_SDFFE_PN0P_/D; 11 of 14107 endpoints miss
           fail output_setup/func/SS: -0.015085 ns (at least 0), u_registers.enable$_SDFFE_PN0P_/QN to stub3_ready; 4 of 514 endpoints miss
           fail hold/func/TT: -0.001192 ns ... 1 of 14139 endpoints miss
           fail hold/func/FF: -0.00936 ns (at least 0), u_event_align.phase[0]$_SDFFE_PN0P_/QN to g_disk[1].u_stub_buffer.next_seeds[4]$_SDFF_PP0_/SI; 3 of 14139 endpoints miss
           fail hold/shift/SS: -0.10642 ns (at least 0), axi_araddr[5] to u_axi_slave.read_address[3]$_DFFE_PP_/D; 47 of 14139 endpoints miss
           fail hold/shift/FF: -0.079977 ns ... 56 of 14139 endpoints miss
   FAIL  clocks       12 of 13 items passed, 399 s
           fail port_skew/func/SS/clk: 0.055359 ns (at most 0.04715), g_disk[0].u_stub_buffer.word[60]$_DFFE_PP_/CLK at 0.5062, mean 0.4509; 116 of 680 port registers over

The clock slew at the 20 AXI registers (183.6 ps before the ECO) passes:
the first ECO merges the tree builder's clone of the AXI clock gate into
the gate and puts repeaters on its output. The port buffers pass too.

Causes, read in timer sessions on sign-off's extraction (one corner a
session, the sign-off's own libraries, SPEF and SDC):

- **Port-register skew.** All 116 late registers sit behind two of the stub
  buffers' word-group clock gates (``_38852_``, ``_38851_``, ICGx1 in LVT),
  both on ``clkbuf_leaf_91_clk``. The leaf's input arrives at 381.2 ps, the
  farther gate's clock pin, 36 um along the leaf's wire, at 419.2 ps, and
  two levels of buffers below each gate bring its registers to 506.2 ps
  against a mean of 450.8 ps over 5,512 registers (the session's figures
  equal sign-off's to 0.1 ps). ICGx2 in SLVT at the gate alone gained 8 ps.
- **Setup from axi_clk to clk.** The AXI registers' clock came 136 ps later
  than before the ECO (631.4 ps against 495.4 ps at
  ``u_axi_slave.read_address``): the gate, ICGx1 in RVT as the RTL
  instantiates it, now drives the merged branch's repeaters and had 174 ps
  of output slew at SS, against 42.7 ps before the merge.
- **Output setup at the stream readies.** ``u_registers.enable`` sits behind
  four of the first ECO's port delay buffers (``port_clock_delay_4_*``),
  which the fix stage's existing mend shortens for late port registers.
- **Shift hold on the AXI inputs.** Also the AXI gate: with ICGx2 in SLVT
  there, the shift-mode miss fell from -106.4 to -31.1 ps at SS and from
  -80.0 to -51.7 ps at FF, each session with the cell swapped before any
  timing (sessions that swapped it after a first timing update kept the
  old clock arrivals and read only 6 ps of gain).

Swapping the AXI gate, also each session from scratch:

============== ================= ================= ===================
Cell           setup axi to clk  setup clk to axi  hold axi to clk, FF
============== ================= ================= ===================
ICGx1, RVT     -19.0 ps          +113.3 ps         +64.8 ps
ICGx2, RVT     +14.1 ps          +86.2 ps          +54.2 ps
ICGx2, SLVT    +56.2 ps          +49.8 ps          +40.5 ps
============== ================= ================= ===================

Mends (069a57c and the two commits before it)
=============================================

- The fix stage's mend for late port registers now also moves each such
  gate's clock pin to the input net of the buffer that fed it, one level up
  the tree (``eco_advance_gates``, 031abf5).
- The last ECO gives the AXI clock gate ICGx2 in SLVT
  (``ECO_FINAL_AXI_GATE_CELL``, 5b7d843). It stands in the last ECO, not
  the first, so that the committed stages repeat this run.
- The extra hold uncertainty of the registers fed by the tiles (15 ps in the
  fix stage, 30 ps in the last ECO, for the gap that flat timing showed in
  run 053) now leaves their scan inputs out, which a second repair then
  treats at the SDC's uncertainty; the fix stage's routing session takes the
  tree's spacing rules off, as the last ECO already did (069a57c).

Fix stage
=========

The first start (the flow of 031abf5) put 871 hold buffers (HB4xp67) on
the database; 655 of them sat on scan hops between the collector's entries,
which the tile-fed uncertainty on their clock pins had bound, and about 615
of the new cells stood between y = 50 and 60 um, x = 250 and 500 um, in the
channel above the spine. Its routing session kept 68 violations there:

- the incremental route with the tree's rules in place: 1,311 markers at
  80% of its first iteration, stopped by hand;
- without the rules: DRT-1231 at a collector register's pin in the first
  attempt, 68 violations after 64 iterations in the second, then the
  stage's fall-back full route of every signal net, 5,999, 822, 534, 86,
  then 69 to 68 for the remaining iterations (29 min on 12 threads). Its
  database was set aside and the routed database after the first ECO put
  back.

The second start (``make top-do-fix NUM_CORES=12``, 069a57c):

.. code-block:: text

   [INFO FLW-1023] ECO mend: 7 clock gates with late port registers take ICGx2_ASAP7_75t_SL: _38851_ _38828_ _38848_ _38852_ _38850_ _38849_ _38847_
   [INFO FLW-1065] ECO mend: 7 of them take their clock one level up the tree: ...
   [INFO FLW-1024] ECO mend: 3 port delay buffers removed: port_clock_delay_4_321570 port_clock_delay_4_221569 port_clock_delay_5_421575
   [INFO FLW-1027] ECO mend: port registers 441.9 to 517.9 ps against a mean of 472.4 ps over all registers; 12 cells changed so far.
   [INFO FLW-1016] ECO fix (func): 223 cells new or changed, 462 nets with new global routes.
   [INFO FLW-1016] ECO fix (shift): 329 cells new or changed, 671 nets with new global routes.
   [INFO FLW-1034] ECO fix: the incremental route ended in start 1 with no violation.

The route went 613, 16, 0 violations. ``signoff run --only
parasitics,ir,slack,clocks -j 12`` on it (the last ECO's inputs, with two
more checks to see the state):

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 79 s
           fail setup/func/SS: -0.051069 ns (at least 0), u_registers.error_step[0]$_SDFF_PN0_/QN to u_registers.errors[31]$_SDFF_PN0_/D; 15 of 14107 endpoints miss
           fail hold/func/FF: -0.008951 ns ... g_disk[1].u_stub_buffer.next_seeds[4]$_SDFF_PP0_/SI; 2 of 14139 endpoints miss
           fail hold/shift/FF: -0.008951 ns ... 2 of 14139 endpoints miss
   PASS  clocks       13 of 13 items passed, 308 s
   PASS  ir           2 of 2 items passed, 622 s

The setup miss runs through a fix-stage hold buffer (``hold22490``,
HB4xp67, 113 ps) on ``error_step[0]``'s output, the case that the last
ECO's hand-back of hold buffers' loads serves.

Last ECO
========

``make top-do-eco-final NUM_CORES=7`` (beside the CI run):

.. code-block:: text

   [INFO FLW-1040] ECO final (before): worst setup -51.1 ps, 4 endpoints under 0; worst hold -9.0 ps.
   [INFO FLW-1041] ECO final: 1 clock pin buffers: {clock_pin_buffer_022523 (2 pins of clknet_leaf_9_clk)}
   [INFO FLW-1048] ECO final: 2 clock buffers moved out of the drop: {clkbuf_3_4_1_clk 17.4 um (1.90% to 0.43%)} ...
   [INFO FLW-1067] ECO final: the AXI clock gate is ICGx2_ASAP7_75t_SL (was ICGx1_ASAP7_75t_R).
   [INFO FLW-1042] ECO final: 2 loads handed back from hold buffers to their drivers: hold12888:_24600_/B hold13037:_24600_/B
   [INFO FLW-1040] ECO final (mended): worst setup 8.7 ps, 0 endpoints under 0; worst hold -9.0 ps.
   [INFO FLW-1040] ECO final (hold repaired): worst setup 8.7 ps, 0 endpoints under 0; worst hold -10.8 ps.
   [INFO FLW-1040] ECO final (tile-fed scan inputs): worst setup 8.7 ps, 0 endpoints under 0; worst hold 3.5 ps.
   [INFO FLW-1044] ECO final: 103 cells new or changed, 194 nets with new global routes: ...

The session times the AXI clock's paths for neither setup nor hold (its
view of them mixes corners); sign-off judges them.

The route of the changed nets went 696, 23, 31, 0 violations (about 22 min
on 7 threads). ``make top-do-final`` first ran ORFS's ``finish`` target, which
started to rebuild the top from synthesis since ``flow/top/config.mk`` was
newer than its results; it was stopped in floorplan (the rebuilt netlist and
floorplan equal the saved ones byte for byte, and no later stage was
touched), and the target now runs ``do-finish do-gds`` (9e6b34e).

Whole sign-off, first start
===========================

``signoff run signoff/norris_ekf.toml --record -j 12`` on that final
database passed every check it reached but one:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 126 s
           fail setup/func/SS: -0.002039 ns (at least 0), u_registers.error_step[0]$_SDFF_PN0_/QN to u_registers.errors[19]$_SDFF_PN0_/D; 2 of 14107 endpoints miss
   PASS  clocks       13 of 13 items passed, 557 s
   PASS  gatesim      24 of 24 items passed, 553 s
   PASS  equiv        6 of 6 items passed, 74 s

(and lock, size, placement, structure, design, parasitics, electrical,
corners, crossings, grid, rtl, coverage, bench, exceptions, constrained,
power, sdc and macros). Hold passes in every mode and corner. The last ECO's
own view had read +8.7 ps on that path: its placement estimates of the
changed nets were about 11 ps short of the extraction.

About 35 minutes in, with the last ECO's second round routing beside it
(15.8 GB) and the first flat-timing session (8.3 GB), the machine ran out of
memory: the kernel killed the sign-off (12 GB) and the flat-timing session.
Its remaining checks (drc, lvs, routing, ir, mutants and the rest) did not
run on that database.

Last ECO, second round
======================

``make top-do-eco-final NUM_CORES=4
ECO_FINAL_SPEF_DIR=build/signoff/norris_ekf/parasitics
ECO_FINAL_IR_DROP=100``: the same stage on the first sign-off's extraction
of the final database. Its drop map had not been read (the ir check had not
run), so the clock buffer moves are off in this round by the drop limit of
100%; the first round's moves stand.

.. code-block:: text

   [INFO FLW-1040] ECO final (before): worst setup -2.0 ps, 2 endpoints under 0; worst hold 1.9 ps.
   [INFO FLW-1042] ECO final: 2 loads handed back from hold buffers to their drivers: hold12888:_24634_/C hold13988:_38399_/A2
   [INFO FLW-1040] ECO final (mended): worst setup 8.7 ps, 0 endpoints under 0; worst hold 1.9 ps.
   [INFO FLW-1040] ECO final (tile-fed scan inputs): worst setup 8.7 ps, 0 endpoints under 0; worst hold 3.2 ps.
   [INFO FLW-1044] ECO final: 28 cells new or changed, 60 nets with new global routes: ...

The route of its changed nets went 143, 9, 8, 0 violations (about 64 min
on 4 threads, most of it beside the first sign-off and then alone). This
round is now ``make top-eco-final-2`` (559f2ee), part of ``top-final``, on
an extraction of its own (``--only parasitics``) of the same database; that
target itself has not been run.

Whole sign-off
==============

``make top-do-final NUM_CORES=14``, then ``signoff run
signoff/norris_ekf.toml --record -j 14`` alone (about 47 min; DRC on 426
windows took 2758 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 114 s
   PASS  clocks       13 of 13 items passed, 586 s
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  lvs          7 of 7 items passed, 1190 s
   PASS  mutants      2 of 2 items passed, 1744 s
   PASS  drc          3 of 3 items passed, 2758 s
   SIGNOFF PASS norris_ekf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +8.7 ps at SS and hold +3.2 ps at FF (func and shift), clock slew
53.9 ps, IR drop 1.91% (13.4 mV), 219.5 mW, 86.7% of mutants and 75.0% of
control mutants caught, lines 99.2%, branches 99.0%. ``--record`` wrote the
figures to ``runs/signoff.csv``. ``runs/norris_ekf_routed.png`` is drawn
from this final database.

Before and after
================

Sign-off's figures on the top (``signoff run``, func unless named):

============================== ================== ================== ==================
Figure                         After first ECO    After fix stage    Final (2nd round)
============================== ================== ================== ==================
Setup, SS                      -19.0 ps (11)      -51.1 ps (15)      +8.7 ps
Output setup, SS               -15.1 ps (4)       met                met
Hold, FF (func)                -9.4 ps (3)        -9.0 ps (2)        +3.2 ps
Hold, shift SS / FF            -106.4 / -80.0 ps  met / -9.0 ps      +19.3 / +3.2 ps
Port-register skew, SS         55.4 ps (116 over) within 47.15 ps    within 47.15 ps
Clock slew, TT                 within 60 ps       within 60 ps       53.9 ps
IR drop                        not run            pass               1.91%
Verdict                        --only, FAIL       --only, FAIL       SIGNOFF PASS, 29
============================== ================== ================== ==================

Fix-stage cells and routes: first start 883 cells (871 hold buffers), 68
violations left after incremental and full routes; second start 223 cells
in func and 329 with shift, clean in one incremental start.

Own checks
==========

- ``make check-floorplan-top`` (run 059's placed top): 16 passed.
- ``make scan-flush-top``: PASS on the netlist after the first ECO, on the
  final netlist of the last ECO's first round and, after the landing of
  6b2a053, on the final netlist (16 chains with their lockup latches into
  the AXI domain, 909 s).
- ``make slvt-share``: 4.76% of the tile's cells and 4.32% of the top's,
  against 28%.
- ``make pin-offset`` on the final database: every one of 1562 links at zero
  offset, 132 jog in their channel (listed in ``signoff/pending``); run
  059's route before any ECO gives the same 132.
- ``make flat-timing LEVELS_THREADS=6`` on the final database, after the
  landing of 6b2a053 (four sessions, about 11 min each, 9.3 GB): setup met
  across every boundary (+8.7 ps, within the spine); hold -5.8 ps at FF in
  func and shift at one endpoint, ``u_tile_r0_c2``'s ``trk_out_data[25]``
  to the lockup latch ``scan_lockup_9``. The ECO stages' extra hold margin
  for tile-fed registers finds registers only (SDF and DFF cells), so it
  never reached that latch. ``make clock-report``: clock skew 166.7 ps at
  slow and 115.9 ps at fast, AXI skew 106.6 ps, tile pin spread 12.9 ps at
  fast, each over its bar (100, 100 and 10 ps); insertion met (top 551.2 ps,
  AXI 583.6 ps, tiles 239.5 ps). Both are listed in ``signoff/pending``.
  The first flat-timing start, on the database before the last ECO's
  second round, was killed out of memory.
- Hand-off views: not written.
