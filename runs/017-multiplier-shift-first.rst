.. ============================================================================
.. 017-multiplier-shift-first.rst : shift before the final add, tried and dropped
.. ============================================================================

==================================================
Run 017: shifting the multiplier's rows before the add
==================================================

Setup
=====

Run 015 left every tile miss in the multipliers' second stage (final add and
shift, -126 ps) and third stage (accumulate into the slot registers, -54 ps).
Stage 2 was rewritten to shift both carry-save rows before a 24-bit add,
with the carry into the kept bits taken from the full-width adder's carries.
Each version passed the multiplier bench (four configurations, 54,850
results) and was timed alone: Yosys ``synth -flatten``, the flow's ABC speed
script, OpenSTA at 943 ps with 28 ps uncertainty, RVT slow-corner libraries.

Result
======

The following table gives the worst arrival at the addend register.

===================================== ============================ ============================
Version                               Full shifter, ps (um2)       Fixed shifter, ps (um2)
===================================== ============================ ============================
final add, then shift (kept)          982.0 (495)                  838.3 (452)
offset decoded in stage 2             1246.6 (700)                 1072.0 (451)
decoded select registered             981.2 (634)                  1072.0
both carry values, then select        1049.3 (653)                 935.9 (489)
balanced OR alignment                 1155.6 (640)                 1013.3 (472)
single late carry                     1210.6 (634)                 819.1 (484)
===================================== ============================ ============================

Diagnosis
=========

ABC builds the 24-bit add and the carry selection as long OR chains, and the
67-way alignment still sits in series with the add, so at most one adder
level is saved. The full-shifter multipliers gain nothing. ABC's delay
target has no effect with the speed script (``-D 700`` and ``-D 943`` gave
the same netlist), so the mapping cannot be told to work harder on these
paths.

Fix
===

None kept: ``rtl/tile/ekf_mult.sv`` stays as committed. Moving part of the
alignment into stage 1, or a second multiplier type whose terms the
scheduler keeps off the state loop, are the options left.
