.. ============================================================================
.. 013-outline-from-placed-tile.rst : tile outline at 58% and both levels placed
.. ============================================================================

==================================================
Runs 013 and 014: both levels on the measured outline
==================================================

Setup
=====

The tile's outline was set from run 011's placed cell area (10,475 um\ :sup:`2`)
for 58% of the core, on the site grid: 167.4 x 111.78 um with a 1.08 um
margin (``flow/outline.mk``). The tile was synthesised and placed at commit
5371b68 (``make tile-place FLOW_VARIANT=o58``, 6 threads), its views written
from the placed database (``make tile-abstract TILE_ABSTRACT_STAGE=3_place``),
and the top placed on them (``make top-place FLOW_VARIANT=o58``).

Result
======

.. code-block:: text

   tile: Design area 10409 um^2 57% utilization.
   tile: detailed place report_wns  wns max -205.00
   tile: detailed place report_tns  tns max -35502.90
   top:  Design area 156385 um^2 74% utilization.
   top:  detailed place report_wns  wns max -5.65
   top:  detailed place report_tns  tns max -10.72

The floorplan check passed all 12 items at the tile and all 13 at the top:
the 3:2 outline (1.498), 57.1% utilisation, 663 tile pins on their edges and
layers with every twin aligned, the clock pin at the centre of the south
edge, 9,391 scan flops in four chains, the top's 708.43 x 299.97 um die with
eight tiles and seven SRAMs as planned, and all 1,580 tile links straight
across their channels.

Diagnosis
=========

The tile's misses group by path as follows (STA on the placed database,
worst 400 endpoints).

================================================= ========= =========
From, to                                          Endpoints Worst (ps)
================================================= ========= =========
sine/cosine table to partial products             27        -205.0
reciprocal error and table to the Newton step     11        -185.4
sine/cosine residual to half square               5         -161.2
multiplier carry-save rows to the accumulate reg  115       -107.1
multiplier accumulate to the slot registers       175       -59.8
================================================= ========= =========

The top's worst path (-14 ps) runs from the register block into the field
SRAM's data pins.

Fix
===

The reciprocal and sine/cosine units were re-pipelined (commit after
5371b68), which takes the first three rows out. The multiplier's final add
and shift stage and its path into the slot registers remain. They are the
next change, and the tile is being placed again on the new units.

Run 015
=======

The tile was placed again with the re-pipelined units (``make tile-place``,
the base variant, 6 threads). The function units no longer appear among the
misses.

.. code-block:: text

   Design area 10599 um^2 59% utilization.
   detailed place report_wns  wns max -126.43
   detailed place report_tns  tns max -21851.78

================================================= ========= =========
From, to                                          Endpoints Worst (ps)
================================================= ========= =========
multiplier carry-save rows to the accumulate reg  117       -126.4
multiplier accumulate to the slot registers       276       -54.3
multiplier control to the slot registers          7         -17.9
================================================= ========= =========

The following table compares the tile's placements.

=========================== ========== ========== ==========
Figure                      Run 013    Run 015    Target
=========================== ========== ========== ==========
WNS at placement (ps)       -205.0     -126.4     -47
TNS at placement (ns)       -35.5      -21.9
utilisation                 57.1%      59%        58% +- 5
synthesised cells           78,298     82,116
=========================== ========== ========== ==========

Every stage of the multiplier is now near the period: the operand select
with Booth encoding, the rows and carry-save tree, the final add with the
shifter, and the accumulation. The multiplier's latency of four cycles
cannot grow, because the state loop of a step then has no schedule. The
next change is to move the shift ahead of the final add, which the
scheduler's fixed-shift multipliers already allow, and to register the
product before the slot registers' write multiplexers. Neither was tried in
this session.
