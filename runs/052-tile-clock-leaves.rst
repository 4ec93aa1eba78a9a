.. ============================================================================
.. 052-tile-clock-leaves.rst : spread clock leaves cut in two, to global route
.. ============================================================================

===============================================
Run 052: spread clock leaves cut in two
===============================================

Cause
=====

Run 050's one open item is clock pin slew at TT: 84.9 ps against 60 at 16
flops, all on leaves that spread wide. The worst leaf, of clock gate
``_1588_`` in ``g_slot[1].u_registers``, holds 13 flops over 22 by 34 um on one
BUFx12f. The remote-sink rule after the tree buffers only flops more than
30 um from their driver, and its farthest flop is 24 um away. Taken down to
15 um, the same rule put 436 buffers beside 742 flops, each a tree level
deeper than its neighbours.

Fix
===

After the tree, every leaf buffer whose flops span more than
``TILE_CLOCK_LEAF_SPAN`` (40 um, half perimeter) is copied onto the same
parent net, and the flops are cut in two across the leaf's longer side, so
that no flop gets a deeper tree (``flow/tile/post_cts.tcl``).

Results
=======

Run 050's placement, taken again through the tree and global route in a
scratch folder on 3 and 4 threads. The slew is the global-route estimate at
SS over every flop's clock pin, which put the same flop first in run 050
(97.8 ps) as sign-off's 84.9 ps at TT.

=================================== ================== ==================
Figure (global route, flow's view)  Run 050            Run 052
=================================== ================== ==================
Leaves cut in two                   none               70
Worst clock pin slew, SS            97.8 ps            38.7 ps
Clock pins over 75 ps, SS           8                  0
Hold buffers after the tree         2,343              2,380
Setup WNS at global route           +23.0 ps           +20.7 ps
Hold WNS at global route            +15.0 ps           +15.0 ps
Global route wire length            589.2 mm           596.8 mm
=================================== ================== ==================

Not run
=======

Detailed route, the ECO and a sign-off of this tree. The tile's final
database and views stay those of run 050.
