.. ============================================================================
.. 018-repair-at-placement.rst : setup repair after the tile's global placement
.. ============================================================================

==============================================
Run 018: setup repair after global placement
==============================================

Setup
=====

The stock flow repairs setup only after the clock tree, so runs 013 and 015
judged the tile's placement before any timing repair. ``flow/tile/place.tcl``
now runs ``repair_timing -setup`` on the globally placed netlist, after the
scan chains are stitched and before legalisation. The tile was placed again
from run 015's synthesis and floorplan (``make tile-place``, 6 threads); a
trial variant with the same hook gave the same figures.

Result
======

.. code-block:: text

   [INFO RSZ-0094] Found 877 endpoints with setup violations.
   final | 0 | 229 | 166 | 1 | 13 | +0.1% | -50.203 | -687.7 | -87.7 | 2 | scan_out[0]
   [INFO RSZ-0051] Resized 229 instances: 7 up, 0 up match, 0 down, 222 VT
   Design area 10612 um^2 59% utilization.
   detailed place report_wns  wns max -2.96
   detailed place report_tns  tns max -21.43

The following table compares the placements.

=========================== ========== ========== ==========
Figure                      Run 015    Run 018    Target
=========================== ========== ========== ==========
WNS at placement (ps)       -126.4     -2.96      -47
TNS at placement (ps)       -21,852    -21.4
utilisation (check)         58.2%      58.3%      58% +- 5
SLVT cells                  6          227 (0.3%) 28% at most
cell area (um2)             10,599     10,612
=========================== ========== ========== ==========

Diagnosis
=========

Most of run 015's misses were a few tens of picoseconds on paths that
resizing and a change of threshold voltage fix: 222 of the 229 resized
cells changed only their Vt. The worst remaining path runs from a
multiplier's accumulator into the slot registers.

Not checked here: hold, which waits for the clock tree, and congestion,
which waits for global routing (routability-driven placement reported a
weighted congestion of 0.93).

Run 019
=======

The top was placed again on the views of run 018 (``make tile-abstract
TILE_ABSTRACT_STAGE=3_place``, then ``make top-place``). Its figures did not
move: WNS -5.22 ps and TNS -5.22 ps, one endpoint, from the register block
into the field SRAM's data pins, and all 13 floorplan targets met.
