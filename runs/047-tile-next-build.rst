.. ============================================================================
.. 047-tile-next-build.rst : the tile's next build up to global route
.. ============================================================================

==========================================================
Run 047: flop names, scan order and remote clock sinks
==========================================================

Input
=====

The tile from its RTL, in a separate build folder, with three changes to the
flow made on commit 06dd06c and committed with this record. Synthesis,
placement, tree and global route ran on 4 threads beside the top's ECO. Run
044 is the reference.

Changes
=======

Flop names (``flow/common/synth.tcl``). Sign-off's rtl check pairs registers
by name, and synthesis reshaped the register arrays: the packet pool's
``entry_body`` (8 entries of 187 bits) came out as two words of 748, and
``track_tag``, both ``entry_slot`` arrays, ``entry_load``,
``result_entry_slot`` and ``slot`` were widened too. The arrays are now mapped
to flops word by word before the first synthesis pass, without port widening
and with output registers kept out of the read ports.

Scan order (``flow/common/scan.tcl``). The chains are still four strips of
equal count cut by x. Within a strip the flops of each clock gate, and those
of the free clock, are walked together, and the groups are joined nearest end
first, so that a hop seldom crosses from one branch of the tree to another.

Remote clock sinks (``flow/tile/post_cts.tcl``, ``TILE_CLOCK_REACH``). The
tree builder clusters no clock net of fewer than 200 sinks, so one flop of a
clock gate's group placed 60 um away hung on a distant leaf (95.2 ps of clock
slew at TT in run 044). Every flop more than 30 um from its clock driver now
gets a tree buffer beside it after the tree.

Results
=======

.. code-block:: text

   stage         figure                                   run 044           run 047
   synthesis     cell area / flops                        10,581 um2 / 9,884 10,549 um2 / 9,881
   placement     setup WNS / TNS (slow)                   -7.4 / -40.8 ps   -0.25 / -0.25 ps
   tree          cells                                    88,257            80,125
                 setup WNS (slow), hold WNS               +18.4, +9.3 ps    +24.4, +14.9 ps
                 hold buffers (make hold-classes)         10,043            2,847
                   on scan hops                           8,730             1,561
                   scan hops across clock roots           7,256             361
                 flops over 30 um from their driver       15 (to 60.4 um)   0
                 worst clock pin slew, TT (estimate)      37.2 ps           35.0 ps
   global route  overflow                                 0                 0
                 wire length                              683.4 mm          574.5 mm
                 setup WNS / TNS (flow)                   -4.2 / -11.5 ps   +23.9 / 0 ps
                 hold WNS                                 +8.6 ps           +15.0 ps
                 cells / area                             91,525 / 11,934   82,465 / 11,274 um2

The chains hold 2,462 to 2,463 flops each (9,851 in all), and ``make
check-floorplan`` passes 12 of 12.

Sign-off's rtl check (``signoff run ... --only rtl`` with a scratch
configuration whose ``[files]`` point at this build) on the placed tile:
FAIL, 2,614 of 9,908 registers, against 3,840 of 9,713 in run 044. The
packet pool now pairs. One register differs (``u_track_sender.last_relay``)
and 2,613 are unmatched, all behind registers that the check leaves without a
partner: 9 on the netlist's side (``u_slot_control.running[0..2]``,
``turn_slot[0..1]``, ``u_track_sender.relay_full[0..1]``, ``result_busy[0..1]``)
and 31 on the RTL's (the multipliers' ``addend`` bits 23, 24 and 26,
``current_slot``, ``turn_slot``, ``result_filled``, ``sending_relay`` and bit 17
of the sine and cosine tables). They look like registers that synthesis merged
with an equal one. A scratch ``[[retimed]]`` entry naming them let the check
pass (6 of 6), which shows that nothing else differs; it is not in the
project's configuration, since each register needs a reason or a synthesis
that keeps it.

Not run
=======

Detailed route, the ECO, the final stage and a whole sign-off of this build.
The routed clock slew is therefore not measured. The top was not built with
the shared synthesis and scan changes.
