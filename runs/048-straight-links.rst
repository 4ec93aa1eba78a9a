.. ============================================================================
.. 048-straight-links.rst : why 213 tile links jog, and the grid's keep-outs
.. ============================================================================

============================================================
Run 048: tile links kept clear of the top's power grid
============================================================

Input
=====

A copy of run 046's final top, the table of ``make pin-offset`` on it (1,562
links at zero offset, 213 jogging), and then the top's synthesis and
floorplan of the next build (``make top-floorplan FLOW_VARIANT=next``,
commit of this record).

Cause
=====

Every link pin centre lies on the top's tracks (M4 and M5 at 12 + 48k nm,
M6 at 16 + 64k nm). The jogs come from the top's own grid, which puts metal on
the link's layer inside the channel. Each path from pin to pin was measured
against every supply shape on its layer, with the 72 nm wide-metal spacing:

.. code-block:: text

   layer (channel)     links  jog  jogs meeting a supply shape              others
   M4 (west-east)      390    144  132 M4 pads of the rail-to-strap stacks   12 (pad at 30 nm)
   M5 (south-north)    788    42   37 of the top's 120 nm M5 straps          5 (3 lost their track
                                                                               to a blocked neighbour)
   M6 (west-east)      384    27   27 M6 strap pieces to the M7 straps       0

None of the 1,349 straight links has a supply shape within spacing. The
tile keeps its pins clear of its own straps, at a 5.4 um pitch from its own
origin, while the top's straps repeat every 10.8 um from the die's origin, so
no strap offset at the top fits all eight tiles. The M4 pads belong to the
via stacks that join each short row in a west-east channel to its M5 strap.

Fix
===

``flow/top/link_keepouts.tcl``, sourced by ``flow/top/pdn.tcl`` ahead of the
grid, finds each net between two facing tile pins on one layer (1,562), puts
a routing obstruction along its straight path widened by 72 nm, so that
pdngen cuts the straps and drops the via stacks that would meet it, and
removes the rows of the west-east channels within 0.54 um of the links with
their tap cells. ``flow/top/post_pdn.tcl`` lifts the obstructions again before
placement.

On the copy, with the grid rebuilt this way, all 1,562 straight paths are at
least 72 nm from any supply shape, and with the 213 jogging wires rewritten
straight the project's check passes (``END pin_offset, 0 failing``). On the
current grid the same rewrite is not clean (130 of the 213 wires short to a
supply shape), so no metal-only ECO was made. In the next build's floorplan
the script reported:

.. code-block:: text

   [INFO FLW-0923] Link keep-outs: 1562 links, 684 band rows and 1368 cells removed.
   [INFO FLW-0925] Link keep-outs: 1562 lifted.

Not run
=======

Placement, routing and sign-off with the keep-outs, so that the routers'
straight links are not shown, and neither are the IR drop without the
removed straps and stacks (32 of 124 M5 strap pieces in the south-north
channels and about a quarter of the channels' via stacks on the copy) nor the
end-of-line, corner and via rules beside the links.
