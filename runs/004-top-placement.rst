.. ============================================================================
.. 004-top-placement.rst : top placement with the placed tile's views
.. ============================================================================

===========================================
Run 009: top placement with the tile views
===========================================

Setup
=====

The tile of run 007 (no fence, 189.54 x 126.36 um) gave its views at placement
(``make tile-abstract TILE_ABSTRACT_STAGE=3_place``, one session a corner). The top
was synthesized and placed around them (``make top-place``, 4 threads). The die
follows from the tile outline: 796.99 x 329.13 um, with the spine, channels and
margins as planned. The tile views rest on a placed, unrouted tile with ideal
clocks, so the paths through the tiles are estimates.

Result
======

The floorplan check passed all 13 of its items: 8 tiles, 7 SRAMs, 1,581 straight
tile links, 1,321 pins, 16 chains holding all 5,616 flops and no SLVT cell. The
first attempt at the chain check failed on chain 15, whose hop from the lockup
latch to the top's flops runs through more repair buffers than the check then
followed. The check now follows up to 12, and the chain is whole.

Placement reported the following.

.. code-block:: text

   Design area 198363 um^2 76% utilization.
   wns max -321.93
   tns max -1155.04
   clk period_min = 1264.93 fmax = 790.55

The worst endpoints were these.

.. code-block:: text

   clk -321.9 u_tile_r1_c3/scan_in[0] <- scan_in[14]
   clk -311.8 u_tile_r1_c0/scan_in[0] <- scan_in[2]
   clk  -51.1 u_registers.read_error$_SDFFE_PN0P_/D <- u_registers.status_idle$_SDFF_PN0_/QN
   clk  -18.6 stub3_ready <- u_event_align.target[2]$_DFFE_PP_/QN
   clk   -2.7 stub0_ready <- u_event_align.target[2]$_DFFE_PP_/QN

Diagnosis
=========

The four worst endpoints are scan inputs of the outer tiles, reached across half
the die from the scan pins at the centre of the south edge. The tile's view keeps
the arcs of its scan inputs whatever ``scan_en`` holds, so the flow times them at
the core period. Sign-off reads the layout flat, where ``scan_en`` at 0 cuts them
in functional mode, and times them in shift mode at 10 ns.

The misses of 51 ps on ``u_registers.read_error`` and of 19 ps on ``stub3_ready``
are in the spine's logic, against the specification's output budget of 425 ps for
the stub readies. They are left to timing repair after the clock tree and to the
RTL. The AXI readies that missed in run 003 meet here with the newer spine RTL.

Fix
===

The flow's constraints drop the setup check from ``scan_in`` as they do from
``scan_en``, with the same reason. The run was not repeated.

Not run: clock tree, routing and sign-off of the top.
