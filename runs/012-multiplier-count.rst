.. ============================================================================
.. 012-multiplier-count.rst : choice of MULTIPLIERS after trial synthesis
.. ============================================================================

=====================================
Run 012: choice of the multiplier count
=====================================

Setup
=====

The plan sets ``MULTIPLIERS`` after the first synthesis to 4, 6 or 8, whichever
brings the tile nearest 26,000 cells. The issue-table generator
(``scripts/gen_issue_table.py``, OR-Tools CP-SAT, 4 threads) was run at each
count, and the engine was synthesised alone with Yosys at 6 and 8.

Result
======

The following table gives the figures. Engine cells are a Yosys mapping of
the engine alone (``synth -flatten``, generic cells) before and after the Booth
multipliers. Tile cells are the flow's synthesis (run 001 and run 010).

=========== ================== ==================== ===================
Multipliers Issue table        Engine cells         Tile cells (flow)
=========== ================== ==================== ===================
4           proven infeasible  not built            not built
6           capture tau 56     64,481, then 47,227  90,489, then 78,431
8           capture tau 56     76,025, then 58,965  not run
=========== ================== ==================== ===================

At four multipliers the 96 product slots (94 used) and the four-cycle
multiplier leave no table in which the end of one step (gain, state and
covariance update) avoids the middle of the step two turns later (H P, S and
det). The solver proves this, also with the state and covariance loop
relaxed by up to 8 cycles. A three-cycle multiplier or a fifth multiplier
would make it feasible, and neither is in the plan.

Decision
========

``MULTIPLIERS`` stays at 6. It is the smallest count that can be built, and
it is the count that meets the specification's throughput goal (9.70 cycles a
track in the bench's workload run). Every count lies far above the plan's
26,000 cells, so the rule of the plan picks 6 as the nearest buildable one.
The tile's outline follows the measured size (section 10 of the
specification).
