.. ============================================================================
.. 003-tile-placement.rst : tile placement on an outline sized for its netlist
.. ============================================================================

=======================================
Runs 004 to 011: placement of the tile
=======================================

Setup
=====

Since the tile does not fit its planned outline (run 001), it was placed on an
outline sized for 58% at its synthesized size: 189.54 x 126.36 um, 3:2, with the
pins, straps and scan as planned (``make tile-place FLOW_VARIANT=fit
TILE_WIDTH=189.54 TILE_HEIGHT=126.36``, 4 threads). The RTL was the tile with its
issue tables regenerated, copied aside so that later edits would not restart the
runs.

Synthesis gave 85,343 cells and 10,500 um2, with 9,971 flip-flops and 173 clock
gates. Repair at the floorplan brought the worst slack from -265 ps to -161 ps
with 2,207 swaps to SLVT. Its worst paths were in the sine and cosine unit.

.. code-block:: text

   final | 0 | 3035 | 0 | 0 | 1007 | +0.3% | -160.864 | -46419.5 | ... | u_engine/u_sincos/cos_partial2\[15\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 3035 instances: 828 up, 0 up match, 0 down, 2207 VT

Global placement with fences
============================

The floorplan fenced the 129 pass-through registers into a box in the band, and
the multipliers (34,680 cells) into a row under the band, broken by the two
feedthrough corridors. Global placement diverged three times (runs 004 to 006).

.. code-block:: text

   130 | 0.2826 | 1.043974e+05 | +3.01% | 1.10e-08 | (passthrough)
   160 | 0.2187 | 1.258561e+05 | +8.63% | 3.51e-08 | (passthrough)
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum ...

The pass-through fence holds so few cells that its overflow falls to 0.2 in the
first iterations and then rises, which the placer takes for divergence. A smaller
step (``MAX_PLACE_STEP_COEF`` 1.02) only held the overflow at 0.47 for 3,600
iterations. The pass-through fence was removed. The pass-through registers are
placed freely between their pins, and the band keeps its M4 and M6 tracks by the
pin plan alone.

With the multiplier fence alone at 50%, placement completed after one more fix.
The legaliser could not place eight repair buffers inside the fence (DPL-0036),
since buffers that repair adds join no group. A hook now adds every new cell of
the multipliers to their group before each legalisation, and 11,003 cells joined.

Fence or none
=============

Run 007 placed the tile with no fence and run 008 with the multiplier fence. The
following table compares them at placement, with ideal clocks.

=============================== ============== ==============
Figure                          Run 007        Run 008
=============================== ============== ==============
multiplier fence                none           50%
WNS (ps)                        -282.1         -550.4
TNS (ps)                        -534,570       -1,034,318
placed cells                    94,916         95,816
utilization                     51.8%          52.1%
SLVT share                      2.0%           2.0%
placer's final congestion       0.91           1.24
floorplan check                 11 of 12       11 of 12
=============================== ============== ==============

In both runs the worst paths run from the last stage of a multiplier to the slot
registers.

.. code-block:: text

   clk -282.1 u_engine/g_slot[0].u_registers/g_register[56].g_here.value[22]$_DFFE_PP_/D
              <- u_engine/g_mult[0].u_mult/term2[3]$_DFF_P_/QN

The multipliers' products reach the slot registers through the write buses with no
register at the multipliers' edge, so a fence that separates the two adds the
distance to that path. The fence is therefore left out (``TILE_MULTIPLIERS``
empty) until that path is registered.

The floorplan check failed only on utilization, 51.8% against 58% and 5 points of
tolerance, because the outline was sized before scan replacement was counted.
Every other item passed: outline, pins and twins, 4 scan chains holding all
9,959 flops, routing layers and the SLVT share.

Not run: clock tree, routing and sign-off. Hold, routed congestion and DRC are
therefore open.

Newer RTL
=========

The RTL with Booth multipliers (rows 010 and 011 of the runs table) synthesized
to 78,431 cells, 9,970 um2 and 9,563 flip-flops, and was placed on the same
outline with no fence. Its misses moved into the function units.

.. code-block:: text

   clk -202.3 u_engine/u_sincos/sin_partial2[15]$_DFF_P_/D <- u_engine/u_sincos/delta1[3]$_DFF_P_/QN
   clk -199.6 u_engine/u_recip/step3[8]$_DFF_P_/D <- u_engine/u_recip/error2[8]$_DFF_P_/QN

The following table sets it beside run 007.

=============================== ============== ==============
Figure                          Run 007        Run 011
=============================== ============== ==============
cells after synthesis           85,343         78,431
WNS at placement (ps)           -282.1         -202.3
TNS at placement (ps)           -534,570       -21,023
placed cells                    94,916         76,018
utilization                     51.8%          44.7%
SLVT share                      2.0%           3.8%
placer's final congestion       0.91           0.90
=============================== ============== ==============

The outline, sized for the earlier netlist, is now 13 points under the planned
58%, and the count is still three times the plan's 26,000 and above the
specification's bar of 52,000.
