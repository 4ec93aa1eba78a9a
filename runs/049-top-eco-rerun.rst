.. ============================================================================
.. 049-top-eco-rerun.rst : the top's ECO again with the balance and repeaters
.. ============================================================================

==============================================================
Run 049: the top's ECO with the corrected port balance
==============================================================

Input
=====

Run 045's routed top before the ECO and its pre-ECO extraction, as in run
046, in a variant of its own (``FLOW_VARIANT=eco2``, commit 00de026) on 6
threads, beside the top's release sign-off run.

Changes
=======

The port registers are balanced to the mean over every register on ``clk``,
as sign-off counts it, and measured on sign-off's extraction. In run 046 the
tile balance put placement estimates over the extraction, which made the
collector's registers look 66 to 127 ps early, so the ECO delayed them and
left 274 port registers late. The merged AXI clock gate's 253 um branch gets a
repeater every 60 um.

Results
=======

.. code-block:: text

   figure (the ECO's own view)     run 046                    run 049
   AXI clock repeaters             0                          4
   port registers                  mean 642.1 ps (estimate)   520.8 ps, against 491.4 ps over all registers
   port-register delay buffers     175 on 60 leaf nets        15 on 3 leaf nets
   late port registers reported    -                          153, up to 73.3 ps (FLW-0976)
   repair_design                   23 slew violations         114 slew violations, 66 resized, 16 buffers
   setup endpoints before repair   167                        3 (core_open_axi, -138.4 ps)
   hold buffers (two corners)      1342                       5
   hold buffers (fast alone)       23                         9
   cells changed                   4977                       515
   detailed route                  13129 / 1763 / ...         12886 / 1548 after iterations 0 and 1

The detailed route was ended in its third iteration by the kernel's
out-of-memory killer (openroad at 17.1 GB, beside the release sign-off run), so
this run has no final database and no sign-off. Its figures are the ECO's own.
The 153 late port registers are the 128 ``u_feeder.seed`` registers behind
one clock gate and five of the stub buffers'; delay buffers cannot move them,
and they need a change in the top's tree.
