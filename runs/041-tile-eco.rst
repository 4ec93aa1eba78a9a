.. ============================================================================
.. 041-tile-eco.rst : the routed tile's ECO stage, not finished
.. ============================================================================

=========================================
Run 041: the tile's ECO stage, unfinished
=========================================

Input
=====

Run 039's routed tile (``5_route.odb``, no router violation), which misses
setup by 102.8 ps at SS (248 endpoints) and slew at 166 pins in its whole
sign-off run (record ``runs/039-tile-density-screen.rst``).
``flow/tile/eco.tcl`` repairs slew, setup with a 10 ps margin and hold at
both corners from an extraction of the routed tile, legalises only new and
changed cells and reroutes the nets that they touch. Beside the top's ECO
(run 040).

Attempts
========

1. With the flow's own extraction (``6_final.spef``), 5 threads:

   .. code-block:: text

      repair_design   18 slew violations, 11 buffers
      setup           343 endpoints; +10.1 ps after 211 resized (52 up, 159 Vt swaps),
                      1 cloned, 7 pin swaps (flow's two-corner view)
      hold            245 endpoints; +13.5 ps after 244 buffers (a few left under the 15 ps margin)
      changed         427 cells, 999 nets

   Stopped in the detailed route to read sign-off's extraction instead.
2. With sign-off's extraction (commit 4bf4eb8): the same repair, to the
   cell. The two extractions give the same figures; sign-off's slew check,
   which counts 166 pins over 320 ps at SS, sees what repair's 18 do not.
   The cause was not traced. The detailed route stopped 24 minutes into its
   first iteration with ``DRT-1231 Pin u_track_sender/relay_word[0][150]$_DFFE_PP_/D
   does not have access point``, on a register that the ECO did not touch.
3. With every pin's access points computed again before the route (commit
   a5a433f), 9 threads: pin access took 3 min over 90,551 instances (664
   unique, no pin without an access point), and the first iteration ended
   with 30,342 violations, as many as the tile's first route. The run was
   stopped in its second iteration at 02:08 so that the session could close
   on run 039's tile; it would have needed about as long as a full route.

Outcome
=======

The stage is committed but not in ``make tile-final``; the tile signed off
is run 039's, with its setup miss. The next attempt should keep the stored
access points and route again only the touched nets and the nets of the
cells beside the new ones, or route every net again from its global route
as the top's ECO does (1 h 33 min for the tile's first route on 11 threads).
