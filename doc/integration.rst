.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

==============================
Norris-EKF integration notes
==============================

1 Hand-off views
================

The block is delivered as two hardened levels. ``make signoff`` builds both
from a clean checkout and leaves the following views under ``build/``. None
of them is kept in the repository.

=================== ============================================= ==========================================
View                Tile                                          Top
=================== ============================================= ==========================================
GDS                 build/ekf_tile/results/.../6_final.gds        build/norris_ekf/results/.../6_final.gds
netlist             build/ekf_tile/results/.../6_final.v          build/norris_ekf/results/.../6_final.v
LEF                 build/ekf_tile/views/base/ekf_tile.lef        written from the top's final database
Liberty             build/ekf_tile/views/base/ekf_tile_*.lib      written from the top's final database
SPEF                extracted by the sign-off run                 extracted by the sign-off run
SDC                 constraints/ekf_tile/func.sdc, shift.sdc      constraints/norris_ekf/func.sdc, shift.sdc
=================== ============================================= ==========================================

2 Clocking
==========

The chip's clock controller must drive ``axi_clk_en`` high in the core cycle
before each rising edge of the AXI master's 530 MHz clock (interface
document, section 2.1). The AXI master's clock and ``clk`` must come from one
source with a fixed phase. The block's AXI ports are timed to ``axi_clk``,
with 943 ps of the 1,886 ps period outside the block.

3 Resets
========

``rst_n`` and ``axi_aresetn`` are synchronous to ``clk`` and ``axi_clk``. The
power-on reset must last at least four core cycles with ``barrel_in_valid``
at 0. Each stream source must begin with one word that has last and empty
set, because the block discards every stream up to its first such word after
each core reset.

4 Power
=======

The block has one supply and one ground, fed on the M9 mesh. The static drop
budget of 3% per rail is shared as 1% inside each tile and 2% in the top.

5 Scan
======

The block has sixteen scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted with ``scan_en`` = 1 at up to 100 MHz. The
chains are stitched by the physical flow, and their order is written with
the netlist.
