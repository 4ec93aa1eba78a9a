.. ============================================================================
.. 046-top-eco.rst : the top's ECO and whole sign-off on the routed tile
.. ============================================================================

=====================================================================
Run 046: the top's ECO and whole sign-off on the routed tile's views
=====================================================================

Input
=====

Run 045's routed top before the ECO (tree built on the tile's tree-stage
views, one router violation), run 044's final tile views
(``build/ekf_tile/views/base``), and sign-off's extraction of the routed top
(``make top-eco-parasitics``). The ECO ran on 8 threads at commit 06dd06c
beside the tile's synthesis trials, the final stage and the GDS after it.

Net names before extraction
===========================

The first extraction of run 045's top failed its parasitics check:

.. code-block:: text

   fail SS: 323 of 45408 loaded nets have no or partial parasitics (unrouted or open?):
            clk_free_delay_44_2, clk_free_delay_44_0, clk_free_delay_43_5, ...

These are the hand-built clock nets of ``flow/top/post_cts.tcl``, named like
their buffers. The ECO renamed them only at its end, so the extraction it
read had no parasitics on them. A stage of its own now renames them right
after routing, in a session without the timer (``make top-net-names``,
``flow/top/net_names.tcl``): 324 nets renamed, and the parasitics check
passes (3 of 3).

ECO
===

.. code-block:: text

   clone merge              1 clock gate clone (u_axi_clock_gate)
   scan_in port buffers     12
   tile clock pins          213.7 to 267.2 ps -> 288.1 to 293.3 ps, 20 delay buffers (slow)
   port registers           684 on clk, mean 642.1 ps, 485.0 to 702.9 ps
                            -> 670.4 ps, 645.7 to 702.9 ps; 60 leaf nets, 175 buffers
   repair_design            23 slew violations, 117 buffers
   setup (two corners)      167 endpoints, -256.6 -> -89.0 ps (margin 20 ps)
   hold (two corners)       2298 endpoints, -54.7 -> -1.4 ps, 1342 buffers
   hold (fast alone)        -46.8 -> +15.0 ps, 23 buffers
   shift hold               -21.2 -> +15.1 ps
   changed                  4977 cells
   detailed route           13129 / 1763 / 1320 / 19 / 5 violations after iterations 0 to 4,
                            1 left (M4 end-of-line keep-out at stub buffer 2's read_data[60])
                            1 h 5 min on 8 threads, 18.3 GB peak

Sign-off
========

``signoff run signoff/norris_ekf.toml -j 10 --record`` on the final database
(commit 06dd06c). Against run 040, the top's previous whole run:

.. code-block:: text

   check         run 040                              run 046
   slack         setup -135.6 ps (rst_n)              setup -276.4 ps, 301 endpoints (collector track_data)
                 output setup -19.3 ps                output setup -78.3 ps (stub0_ready)
                 func hold -4.0 ps at FF              func hold -2.7 ps at FF, 1 endpoint
                 shift hold -111 to -227 ps (AXI)     shift hold -84.0 (FF) to -203.8 ps (SS), AXI clock gates' enables
   electrical    130 pins over at SS, worst 808 ps    45 pins over at SS, worst 670 ps (AXI clock gate output)
   clocks        port skew 67 ps, clock slew 64.6 ps  port skew 133.6 ps, clock slew 92.1 ps (scan_lockup_0)
   ir            6.78% VDD, 5.81% VSS                 3.13% VDD, 2.49% VSS
   equiv, rtl    tile scan_in pins; 602 registers     the same
   routing       pass                                 1 M4 end-of-line keep-out
   lvs, gatesim  pass                                 pass

Causes
======

Setup at the collector's ``track_data`` registers (96 endpoints, to -276 ps).
The ECO delayed these port registers' clock by six buffers, and the session
that repairs hold at the fast corner alone then put four ``HB4xp67`` delay
cells on their shared input path (``hold29280`` to ``hold29283``), 0.47 ns at
SS. That session cannot see setup at the slow corner.

The port registers' skew (133.6 ps). The ECO measured the registers at their
late arrival in a view that put the collector's registers early, and delayed
them; sign-off measures the mean of early and late and finds them 133.6 ps
after the mean. On the final database with sign-off's extraction, OpenROAD's
late arrivals give a mean of 564.7 ps, not the 670.4 ps that the ECO reported
after its balance. The gap in the ECO's own view is traced in a separate
session.

The AXI clock (slew 670 ps and 601 ps, shift hold). Merging the clone put
the clone's branch root (``clk_clone_root_0``, x = 385 um) on the original
gate's output (x = 638 um), 253 um of wire from an ``ICGx1`` that repair
does not buffer, since it is a clock net. The gate's output arrives 224 ps
after its input, so the AXI registers and gates see their clock late, and the
AXI inputs miss hold at the gates' enables in shift mode.

Slew at the feeder's outputs (40 pins, 320 to 451 ps). The feeder's output
inverters sit at the middle of the spine and drive tile pins up to 220 um
away (``packet_data[43]``: ``_38217_`` at x = 226 um to ``u_tile_r0_c0`` at
x = 47 um). The ECO's view of these nets came from the extraction before its
full reroute and showed none of them over the limit.

IR drop. The peak moved from the stub buffer SRAM of disk 3 (6.78%) to the
spine's port clock delay buffers at (395, 48) um, 3.13%, against 2%.

The rtl check. 305 of the netlist's registers carry no RTL name
(``_38550_``), so the check pairs them by structure alone, as on the tile:
synthesis does not keep the flops' names.

Not run
=======

The top's ECO was not repeated on this extraction. Flat timing and the hand-off
views were made from this database afterwards (their own records).
