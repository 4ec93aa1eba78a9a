.. ============================================================================
.. 002-top-first-placement.rst : first placement of the top level
.. ============================================================================

=====================================
Run 002: first placement of the top
=====================================

Setup
=====

The top RTL was synthesized and placed with the flow's settings (``make
top-place``, 4 threads). The tile had not been placed yet, so its view was a
placeholder with the tile's ports, pin positions and planned outline, written
from an early placement by ``make tile-abstract``. Paths into and out of the
tiles are therefore estimates, and the top's own paths are not.

Result
======

Synthesis gave 22,752 cells of the top's own and 5,615 flip-flops, against the
plan's 16,000 cells and the specification's bar of 32,000. The floorplan check
(``make check-floorplan-top``) passed all 13 of its items: eight tiles in two
rows with every one of 1,580 tile links straight across its channel, the seven
SRAMs in the spine as planned, 1,321 pins on their edges and layers, 16 scan
chains holding all 5,615 flops, and 9 SLVT cells.

Placement reported the following.

.. code-block:: text

   Design area 47274 um^2 64% utilization.
   wns max -412.23
   tns max -286820.22
   axi_clk period_min = 1414.01 fmax = 707.21
   clk period_min = 1115.37 fmax = 896.56

Diagnosis
=========

Three kinds of path make up the misses.

The worst path ran from each chain's exit lockup latch to its ``scan_out`` port.
The chains then ran from the top's flops into the tile and out through a latch to
the port, so a latch that opens on the falling edge drove the port, which has a
budget of 472 ps in functional mode.

The AXI readies ``axi_awready``, ``axi_wready`` and ``axi_arready`` miss by up to
306 ps. Each is gated by the core reset's release stage
(``u_core_reset_release.stage[2]``), which is clocked by ``clk``. A launch at a
``clk`` edge between two ``axi_clk`` edges leaves the output 943 ps, all of which
the port budget takes. This is in the RTL and is not repaired by the flow.

The ``clk`` group's other misses, up to 173 ps, are all on scan enables: the
``SE`` pins of the collector's flops and the tiles' ``scan_en`` pins. The flow
leaves ``scan_en`` free so that repair sees the shift paths, and so timed its
setup at the core period through a fanout of some 5,800 pins.

Fix
===

The chains were reordered to run from the scan input through the tile's two
chains, through one lockup latch into the top's flops, and to end on a flop,
and the placement was repeated (row 003 of the runs table). The flow's constraints now drop the setup check from
``scan_en``, whose setup sign-off times in shift mode. The AXI readies are left
to the RTL.

The following table compares the two placements.

=============================== ================== ==================
Figure                          Run 002            Run 003
=============================== ================== ==================
WNS (ps)                        -412.2             -306.2
TNS (ps)                        -286,820           -280,681
worst path                      lockup to scan_out axi_wready
``clk`` misses not on scan_en   not read           none in the 3,000 worst
=============================== ================== ==================

Not checked here: hold, which waits for the clock tree, and congestion, which
waits for global routing.
