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
