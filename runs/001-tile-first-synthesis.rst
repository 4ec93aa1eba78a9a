.. ============================================================================
.. 001-tile-first-synthesis.rst : first synthesis of the tile against its outline
.. ============================================================================

=======================================
Run 001: first synthesis of the tile
=======================================

Setup
=====

The tile RTL (``MULTIPLIERS`` = 6) was synthesized with the flow's settings
(``make tile-synth``, 4 threads): hierarchy kept, clock gates inserted by enable,
ABC without adder mapping, LVT and RVT in mapping. The floorplan then started on
the planned outline of 87.48 x 58.32 um.

Result
======

Yosys reported the following for the tile.

.. code-block:: text

   90489 1.13E+04 ekf_tile
    6333  750.068   ekf_mult$ekf_tile.u_engine.g_mult[0].u_mult
    6538  765.523   ekf_sincos$ekf_tile.u_engine.u_sincos
    4595  672.503   ekf_slot_registers$ekf_tile.u_engine.g_slot[0].u_registers
    5890 1.02E+03 ekf_packet_pool$ekf_tile.u_pool
   11725  DFFHQNx1_ASAP7_75t_L
     257  ICGx1_ASAP7_75t_L

The floorplan read the netlist and stopped being useful at once.

.. code-block:: text

   [INFO IFP-0102] Core area:                         4791.571 um^2
   [INFO IFP-0103] Total instances area:             11272.206 um^2
   [INFO IFP-0104] Effective utilization:                2.353

The run was stopped there, since placement cannot legalize 235% of the core.

Diagnosis
=========

The tile holds 90,489 cells against the plan's 26,000, and 11,725 flip-flops,
so it is 3.5 times the planned size and 1.7 times the specification's bar of
52,000 cells. The six multipliers take about 35,000 cells, the three slot
register sets 13,800 and the packet pool 5,900. The outline of 87.48 x 58.32 um
was derived from 26,000 cells of 0.11 um2 and cannot hold the logic. Fewer
multipliers would not bring the count near the plan, since the rest of the tile
alone is about 55,000 cells.

Fix
===

None in the flow. The tile size is a matter for the RTL and the plan. Run 002
places the same netlist on an outline sized for 58% at this size, so that timing
and congestion can be judged meanwhile.

=================== =================== ==================
Figure              Plan                Run 001
=================== =================== ==================
cells               26,000              90,489
cell area (um2)     2,860               11,335
flip-flops          not planned         11,725
utilization         58%                 235%
=================== =================== ==================
