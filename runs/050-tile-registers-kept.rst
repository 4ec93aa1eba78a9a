.. ============================================================================
.. 050-tile-registers-kept.rst : the tile rebuilt with every register kept
.. ============================================================================

==================================================
Run 050: the tile with every register of the RTL
==================================================

Cause
=====

The machine was replaced, so the tile was built again from a clean
``build/``. Run 047 had left sign-off's rtl check at 2,614 of 9,908 registers
unmatched, all behind registers that synthesis had merged. The check printed
them on both sides:

.. code-block:: text

   only in the final netlist: u_slot_control.running[0]
   only in the final netlist: u_slot_control.turn_slot[0]
   only in the final netlist: u_track_sender.relay_full[0]
   only in the RTL: u_slot_control.current_slot[0]
   only in the RTL: u_track_sender.sending_relay
   only in the RTL: u_engine.g_mult[1].u_mult.addend[23]
   only in the RTL: u_engine.u_sincos.cos_table1[17]

``current_slot`` and ``turn_slot`` in the slot control take the same value
on reset, on restart and at every issue cycle, and so do ``sending_relay``
and ``last_relay`` in the track sender. Yosys's ``opt_merge`` joined each
pair into one flop, and the multipliers' ``addend`` sign copies and bit 17 of
the sine and cosine table registers went the same way. Every register whose
next state reads one of them was then left without a partner.

Turning off state machine recoding alone (``synth -nofsm``) changed nothing:
the same 2,614 registers stayed unmatched on the synthesised netlist. A
scratch ``[[retimed]]`` entry naming only the merged registers left 2,614
too, since the registers that read them still had no partner.

Fix
===

``flow/common/synth.tcl`` now runs Yosys's synthesis script step by step with
``-keepdc`` on every optimisation, and without state machine recoding.
``opt_merge -keepdc`` does not merge flops whose initial value is undefined,
which is every flop here, so each RTL register keeps a flop of its own. The
platform script's own ``opt`` calls get ``-keepdc`` too. The top is
synthesised with the same script.

On the synthesised netlists (``signoff run ... --only rtl`` with a scratch
configuration whose ``[files]`` point at the synthesis results):

.. code-block:: text

   ekf_tile   before  FAIL  rtl  4 of 5 items passed: 2614 of 9908 registers' next states differ
   ekf_tile   after   PASS  rtl  5 of 5 items passed, 122 s
   norris_ekf after   PASS  rtl  6 of 6 items passed, 45 s

The tile has 10,002 flops against 9,881, and the same 171 clock gates.

Build
=====

Every stage ran from the committed scripts on 8 threads: synthesis to
placement in 12 minutes, the tree in 7, global route in 11, detailed route in
1 h 52 min (27.6 GB at its peak, no violation left), then the threshold-swap
ECO, the final stage, the GDS, the three views and the whole sign-off. The
top ran beside it from the tile's views after its tree (run 051).

Results
=======

The flow's figures are its two-corner view; sign-off's are its own, at the
final database (``signoff run signoff/ekf_tile.toml --record``).

============================== ================== ==================
Figure                         Run 044            Run 050
============================== ================== ==================
Flops                          9,884              10,002
Hold buffers after the tree    10,043             3,061
Setup at global route (flow)   -4.2 ps            +23.0 ps
Wire length, routed            550.3 mm           456.6 mm
Threshold swaps in the ECO     57                 15
Setup, SS (sign-off)           +17.4 ps           +16.5 ps
Hold, FF (sign-off)            +8.0 ps            +8.3 ps
Slew over 320 ps at SS         4 pins             none
Clock pin slew at TT           95.2 ps, 1 pin     84.9 ps, 16 pins
rtl check                      3,840 registers    pass
Cell area                      11,867 um2         11,431 um2
Workload power                 19.3 mW            19.0 mW
Static IR drop                 pass               0.38%
Whole sign-off                 FAIL, 24 passed    OPEN, 26 passed
============================== ================== ==================

.. code-block:: text

   PASS  slack        30 of 30 items passed, 244 s
   SIGNOFF OPEN ekf_tile (not signed off): 26 passed; open: clocks; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Open
====

Clock pin slew at TT (``ekf_tile:clocks``). The worst pin,
``g_slot[1].u_registers/g_register[52].g_here.value[21]``, sits on the leaf
``clknet_1_0__leaf`` of clock gate ``_1588_``: one BUFx12f at (77.5, 41.3) um
drives 13 flops spread over 62 to 84 um in x and 23 to 57 um in y. The
farthest flop is 24 um from the buffer, inside the 30 um reach of the
remote-sink rule. A reach of 15 um, tried on this placement, put 436 buffers
beside 742 flops, a tree level deeper than their neighbours, and was not
taken further. Cutting such a leaf in two with a copy of its buffer on the
same parent net keeps the depth; that change needs the tree, the route and a
sign-off again, and was not made in this run.

Not run
=======

The tile's release run (``--release``) on this database, the four-state run
and the hold classes after routing. ``make scan-flush-tile`` passes (4
chains of 2,493 flops, 185 s) and ``make check-floorplan`` passes 12 of 12.
