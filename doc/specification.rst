.. ============================================================================
.. specification.rst : function, arithmetic, floorplan and clocking
.. ============================================================================

==========================
Norris-EKF specification
==========================

1 Design
========

Norris-EKF fits endcap tracks with an extended Kalman filter. A seed from the
track finder gives a helix (curvature, phi0, tan lambda, z0) and one stub
address for each of five disks. The block propagates the helix to each
tilted disk plane in turn, updates the state and its 4x4 covariance with the
stub found there, and returns the fitted track with its covariance diagonal
and chi-square. The chip carries four copies of the block.

The block, ``norris_ekf``, holds eight copies of one hardened tile,
``ekf_tile``, in two rows of four above a spine along the south edge. The
spine holds the seven SRAM macros, the stub buffers' control, the geometry
and field lookup, the feeder, the collector and the AXI4-Lite register block.
It is built in ASAP7 with OpenROAD-flow-scripts for 943 ps (1.06 GHz) at the
slow corner. The ports, formats, registers and protocols are given in the
interface document (``doc/interface.rst``).

2 Levels and sizing
===================

The design is signed off at two levels. The following table gives their
planning figures.

======= ============ ====== ================== ==================== ======== ============== ===============
Level   Module       Copies Own cells (plan)   Own cells (measured) Macros   Signal layers  Supply layers
======= ============ ====== ================== ==================== ======== ============== ===============
tile    ekf_tile     8      26,000             78,431 (run 010)     none     M1 to M6       M1 to M6
top     norris_ekf   1      16,000             22,752 (run 002)     7 SRAMs  M1 to M7       M1 to M9
======= ============ ====== ================== ==================== ======== ============== ===============

The measured counts are those of the flow's synthesis. The tile holds three
times the plan's estimate. Its register file (three slots of about 1,600 bits
each, less the registers that all slots share), the packet pool and the six
multipliers make up most of it.

The tile's size is set by ``MULTIPLIERS``, the number of shared signed 24x18
multipliers. A disk step always takes 48 cycles. The issue period is
``96 / MULTIPLIERS`` cycles and the tile holds ``48 / period`` track slots,
so every track gets 96 multiplier slots in each step. The following table
gives the accepted values. The values 5 and 7 give periods that do not
divide the step and are not used.

============ ============ =========== ============================
MULTIPLIERS  Issue period Track slots Tracks per 80 cycles, block
============ ============ =========== ============================
4            24           2           5.3
6            16           3           8
8            12           4           10.7
============ ============ =========== ============================

The design uses 6. At 4 no issue table exists (the scheduler proves it),
and 8 gives a larger tile, so 6 is the buildable value nearest the plan's
26,000 cells (run 012). It also meets the throughput goal.

3 Clocks, resets and modes
==========================

The block has one clock input, ``clk``. The AXI clock ``axi_clk`` is made
inside the spine by an integrated clock gate on ``clk`` whose enable is
``axi_clk_en`` and whose test enable is ``scan_en``. It is a divide-by-two
clock that rises with ``clk``, so paths between the two clocks are timed as
synchronous. There are no asynchronous clocks and no multicycle paths.

============ ========== ============ ============== ===================
Clock        func       shift        Insertion max  Uncertainty
============ ========== ============ ============== ===================
clk          0.943 ns   10 ns        595 ps         8 ps hold, 28 ps setup
axi_clk      1.886 ns   10 ns        714 ps         8 ps hold, 28 ps setup
============ ========== ============ ============== ===================

The two modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
clock at 100 MHz). Both resets are synchronous and active low. Each is
registered at its port and reaches its registers through a pipeline with one
stage at each partition boundary. The AXI response valids also clear from
``axi_aresetn`` at its pin. The behaviour of each reset alone is given in
section 2.2 of the interface document.

4 Number formats
================

All quantities are two's complement integers. The following table gives the
unit of one LSB of each. The covariance units are finer than the state's, so
that the covariance keeps its precision as it shrinks over five disks.

==================== ======== ==================== ===================== ===============
Quantity             Bits     State LSB            Covariance unit       Measurement
==================== ======== ==================== ===================== ===============
curvature (rinv)     18       2^-24 cm^-1          2^-22 cm^-1
phi0                 18       2^-16 rad            2^-19 rad
tan lambda           16       2^-12                2^-15
z0                   16       2^-9 cm              2^-9 cm
covariance p_ij      24                            product of the units
phi residual                                                             2^-17 rad
rho residual                                                             sigma_rho / 16
chi-square           24       2^-8
==================== ======== ==================== ===================== ===============

The rho measurement is whitened by the module's own resolution, so the rho
row of the innovation covariance has a unit variance of 256 whatever the
module type. The phi row keeps its physical unit and takes the module's phi
variance from the geometry memory.

Every product is formed exactly, then rounded half up at its own truncation
point and saturated to 24 bits:

``rnd(v, s) = floor((v + 2^(s-1)) / 2^s)`` for s > 0, ``v`` for s = 0, and
``v * 2^-s`` for s < 0.

A sum of products and an addend is saturated once, to the width of its
result in the program table (section 5.3), and so is an adder result. Shifts
of some products depend on three exponents of the step
(``ea``, ``eb``, ``nn``, section 6.4), which keep the inverse of the
innovation covariance normalised.

5 Disk step
===========

5.1 Measurement model
---------------------

For a stub on a module at z\ :sub:`m` with tilt angle theta, the step
predicts the radius, phi and the coordinate along the module:

- r = (z\ :sub:`m` - z0) / tan lambda
- phi = phi0 - f * rinv * r, where f is the field factor of the stub's r-z bin
  (0.5 in a nominal field)
- rho = cos(theta) * r + sin(theta) * z\ :sub:`m`

The 2x4 Jacobian has two zero entries (the rho row does not depend on the
curvature or phi0) and a unit entry (the phi row's phi0 entry). Its tan
lambda column equals its z0 column times r in both rows, which the step uses
to form ``P u`` once, with u = (0, 0, r, 1).

5.2 Update
----------

The step forms the innovation covariance S = H P H\ :sup:`T` + V, its
determinant and the determinant's reciprocal. The state update uses the
residual weights w = S\ :sup:`-1` y, formed as adj(S) y times 1/det, so that
the state does not wait for the gain. The gain K = (H P)\ :sup:`T` S\ :sup:`-1`
feeds only the covariance update P = P - K H P, which runs on the upper
triangle (ten elements). The chi-square adds y\ :sup:`T` w.

5.3 Program
-----------

The following table gives the step operation by operation, in the order of
the reference model (``model/ekf_step.py``). ``rnd(a*b, s)`` is one product
of the shared array, with a as its 24-bit A operand and b as its 18-bit B
operand, and a shift written with ``ea``, ``eb`` or ``nn`` adds those
exponents. The model counts 94 products against the 96 slots of a step.
The width column gives the width in bits to which each result is saturated.
A product or adder result that is the B operand of some ``rnd`` term has 18
bits and every other one has 24, except the state, which keeps the widths of
section 4. The determinant is exact in 48 bits. The results of the
reciprocal, sine and exponent units fit their widths by the algorithms of
section 6.

.. include:: generated/program.rst

5.4 Product count
-----------------

The following table gives the count by group.

========================================================= ========
Group                                                     Products
========================================================= ========
propagation, field scaling, residuals, whitening          7
Jacobian entries                                          5
P u                                                       4
H P                                                       12
S, three elements                                         7
det S, two squares in two passes each                     4
adj(S) y                                                  4
residual weights                                          2
normalised inverse of S                                   3
gain, 4x2                                                 16
state update                                              8
chi-square                                                2
covariance update, ten elements                           20
total, of 96                                              94
========================================================= ========

6 Function units
================

6.1 Shared multipliers
----------------------

Each shared multiplier takes a 24-bit A operand and an 18-bit B operand.
Its pipeline has four stages: operand selection with the radix-4 Booth
encoding of B, the Booth rows and a carry-save tree down to two rows with the
rounding bit folded in, the final add with the shift and the overflow test,
and the accumulation with saturation. A product issued in cycle t can be used
by an operation issued in cycle t + 4. A sum of k products runs on one
multiplier in k consecutive cycles and takes its addend two cycles after its
first term. Multipliers 1 to 4 carry a full shifter, which follows the
step's exponents and also shifts left. Multipliers 0 and 5 select among four
fixed right shifts each, and the scheduler gives them only such terms.
Multiplier 0 also has an exact 48-bit accumulator for the determinant, which
splits the B operand into its high 18 bits (b >>> 6) and its low 6 bits
(b & 63).

6.2 Reciprocal
--------------

The reciprocal unit has its own narrow multipliers. For an input D of up to
48 bits (D < 1 counts as 1) it computes:

1. n = the number of leading zeros of D in 48 bits, and M = bits 47:32 of
   D << n, so that 2^15 <= M < 2^16.
2. T = table(M[14:9]), a 64-entry table with
   table(i) = round(2^31 / (2^15 + 512 i + 256)).
3. e = 2^31 - M * T, and R = T + rnd(T * e, 31) (one Newton step).

Then 1/D is close to R * 2^(n - 63). In mode F (1 / tan lambda) the unit
returns cotl = min(2^17 - 1, rnd(R, 35 - n)) for n <= 35 and
min(2^17 - 1, R * 2^(n - 35)) above, in units of 2^-16. In mode E (1 / det S)
it returns R and n.

6.3 Sine and cosine
-------------------

The sine and cosine of the module tilt come from a table on the high angle
bits and a residual multiply, the method of "Improvement of the CORDIC
Method for Calculating of Trigonometric Functions by Using FPGA Tools",
section "Implementation of methods", formula (2), with a second-order term
added. For a 16-bit angle a (a full turn is 2^16):

1. i = a[15:9] and r = a[8:0] - 256, so the residual is centred.
2. The table holds C(i) = round(2^16 cos phi\ :sub:`i`) and
   S(i) = round(2^16 sin phi\ :sub:`i`) at phi\ :sub:`i` = 2 pi (512 i + 256) / 2^16.
3. d = rnd(r * 51472, 13) (the residual angle in 2^-16 rad, with
   51472 = round(2 pi 2^13)), and h = rnd(d * d, 17) (half its square).
4. cos = sat18(C - rnd(S d, 16) - rnd(C h, 16)) and
   sin = sat18(S + rnd(C d, 16) - rnd(S h, 16)).

The error of the second-order form is below 3 x 10\ :sup:`-6` of a unit, well
under the rho resolution at the largest radius.

6.4 Exponents
-------------

``ea`` and ``eb`` are half the bit lengths of S00 and S11, rounded up (a value
of 0 or less has length 0). They scale S\ :sup:`-1` so that its normalised
entries lie near one, and they scale the residual weights so that a
residual of eight sigma still fits. ``nn`` is the reciprocal's leading-zero
count.

6.5 Adders
----------

The adder steps are ``dz`` (module z in the units of z0, less z0), ``c0``
(the phi residual's measured part), ``rph`` (the radius rounded to 18 bits for
the B operand), ``c1j`` (the phi0 row of P in the units of the phi residual)
and ``t01`` (the phi0 term of S00 plus the phi variance). They appear in the
program with their rounding.

7 Issue table and chain
=======================

The tile runs every step from a fixed issue table, one period long, which
assigns each operation a multiplier or unit and a cycle of the step. The
table is made offline by a modulo scheduler (``scripts/gen_issue_table.py``)
from the program of section 5.3, so that all slots share the units without
conflict. The scheduler's output, for 4, 6 and 8 multipliers, with the step
cycle of every operation and the chain from the state to the updated state,
is in ``doc/generated/issue_table.rst``.

A step of one track issues once every 48 cycles. The state update must end
before the next step reads the state at its cycle 0, and the covariance
update before the next step's first covariance read. The covariance update
may run past cycle 48 into the next step of the same slot where these
dependencies allow.

8 Spine
=======

The seven SRAMs are listed in the following table. Every macro sits behind a
wrapper with the project's own behavioural model.

============================== ===== ===================== ========== ============
Use                            Count Macro                 Ports      Size (um)
============================== ===== ===================== ========== ============
stub buffer, one per disk      5     fakeregfile_128x64    1R1W       8.36 x 33.6
module position and tilt       1     fakeram_256x64        single     16.72 x 42.0
field correction per r-z bin   1     fakeram7_256x32       single     8.36 x 42.0
============================== ===== ===================== ========== ============

Each SRAM's pins are 24 nm squares on M4 along one edge, and M1 to M3 are
blocked over the whole macro, so every pin is entered from outside the edge.
``flow/top/floorplan.tcl`` sets each macro so that its pins' centres lie on
M4 tracks and its pin edge midway between two M5 tracks: each pin is then
reached by a planar M4 wire. An M5 track through a column of pins drew the
router onto one track for every pin and stopped it with DRT-0255 (runs 030
and 034; record ``runs/034-top-sram-pin-access.rst``). A hard placement
blockage 1.5 to 5.5 um from each pin edge keeps every cell out of the pins'
way.

The feeder takes seeds in order and assigns each to a free slot of the least
loaded tile. For each disk it reads the stub, then the module's geometry and
the field value at the stub's bin, and sends a disk packet. The SRAM outputs
are registered once at the feeder and then fan out to four column registers,
one under each column, so that each drives four loads rather than eight. The
collector takes the four columns' tracks and sends them out one at a time in
completion order. The event protocol, the buffer release rule and the
realignment after a reset are given in section 4.4 of the interface
document.

9 Budgets
=========

9.1 Throughput
--------------

At six multipliers each tile finishes one disk step every 16 cycles, so one
five-disk track every 80 cycles, and the eight tiles one track every 10
cycles (106 M tracks/s at 1.06 GHz). The feeder sends each slot one packet
per issue turn of the slot (44 cycles apart, against turns 48 cycles apart),
the new track's seed and disk 0 packet 44 cycles after the old track's disk 4
packet, and the tile keeps one
waiting seed for each slot, so a new track starts at the slot's next turn. The bench
prints ``FIGURE track_interval_cycles``, the mean interval between
consecutive tracks at the track port from the first to the last of the
workload. The workload is six events of 24 seeds, with up to 48 stubs on
each disk, sent back to back.

The block does not meet 10 cycles per track for every arrangement of the
workload. A seed waits at the port until its disk 0 stub has been written,
and a disk packet waits for its stub, so a track whose stubs come late in
their streams loses a turn of its slot. The widest arrangement found gives
10.93 cycles per track, the largest of about 38,900 simulated instances
(verification plan, section 6), and is a listed miss. It is not a proven
bound. The workload vector of the bench gives 9.70.

9.2 Latency
-----------

The following table gives the budget for one seed through an idle block.

========================================================== ======
Part                                                       Cycles
========================================================== ======
seed port to the first beat of the seed packet at a tile   10
packet to the tile's first turn (an idle tile restarts
its issue table at the seed)                               6
first four disk steps                                      192
last step, up to the captured covariance                   56
result to the track port                                   10
total, against the limit of 280                            274
========================================================== ======

9.3 Timing
----------

Every multiplier, table and accumulator is pipelined so that no register to
register path needs more than about 700 ps at the slow corner. That leaves
room for clock-to-output, setup, 28 ps of uncertainty, scan multiplexers,
clock gates and 5% derates within 943 ps. Paths between tiles, and between
tiles and spine, run register to register across one channel.

10 Floorplan
============

The tile outline is 3:2, wider than tall. It is fixed at RTL freeze from 58%
utilisation of the placed tile. The plan's figure of 26,000 cells at
0.11 um\ :sup:`2` gave an outline near 87 x 58 um. The placed tile of run 011
holds 10,475 um\ :sup:`2` of cells, which needs a core of 18,060 um\ :sup:`2`
at 58%. On the site grid (0.054 um by 0.27 um) that is an outline of
167.4 x 111.78 um (3,100 sites by 414 rows) with a 1.08 um margin, until RTL
freeze fixes it. The packet and track pins
sit in two groups on the south edge with their twins straight above on the
north edge, on M5. The pass-through pins sit on M4 and M6 at equal heights
on the west and east edges. A horizontal band carries the pass-through
registers and two vertical corridors carry the packet and track
feedthroughs.

The top places the eight tiles unrotated in two rows of four, with channels
of at most 10 um between tiles and between the south row and the spine. Four
tiles and three channels need 4 x 167.4 + 3 x 10 = 699.6 um, and with the
spine 52 um tall the die is about 710 x 300 um (the plan's estimate was
388 x 193 um for its smaller tile). The spine holds, from west to east,
the stub buffers near their pins, the geometry and field memories beside the
feeder at the centre, the collector and track pins, and the register block
with the AXI pins in the east. Each column has its packet and track
registers directly under its south tile's pins.

11 Clock tree, power and scan
=============================

The top's tree runs from ``clk`` at the centre of the south edge along the
spine to the four columns and up the channels to each tile's clock pin at
the centre of its south edge. Of the 595 ps of insertion, at most 260 ps lie
inside a tile and at most 335 ps between the port and a tile's clock pin. The
plan's 200 ps inside a tile was not met: the tile's routed tree measured
257 ps at the slow corner from SLVT buffers on M5 (run 039), so the split
gives the tile 260 ps and the top the rest. The AXI clock's registers are
all in the spine, so its 714 ps belong to the top alone.
The top's own registers are balanced to the mean arrival at the tiles'
registers, so that skew stays within 100 ps across both levels, and the
eight tile clock pins lie within 10 ps of one another at every corner. Each
tile's constraints give its inputs a minimum input delay that leaves 30 ps
for neighbour skew and derates, so that each tile pads its own input
registers.

The tile's global placement sees a partial placement blockage of 70% over
the engine's control logic at the tile's centre (x 76 to 94 um, y 36 to
74 um), where the control, slot 0's register file and the slots' gated-clock
roots met at 76 to 80% of each bin and left the detailed route with its
last violations (run 037). The blockage is removed before legalisation,
since the detailed placer would take it as hard. Global route keeps 40% of
M2 in reserve for pin access, against 25% on the other layers.

Two scripted ECO stages follow the tile's detailed route in ``make
tile-final``. The first (``make tile-do-eco``) reads sign-off's extraction
of the routed tile (``make tile-eco-parasitics``) and mends setup by
threshold swaps alone (``eco_vt.tcl``, ``eco_vt_apply.tcl``), which keep
every wire. The second (``make tile-do-eco-ports``, ``eco_ports.tcl``)
drives every ``scan_out`` port through a buffer of its own, since a chain's
last flop can also drive logic, and routes every signal net again from its
global route. A buffer ECO that repairs slew, setup and hold
(``flow/tile/eco.tcl``, ``make tile-do-eco-buffers``) is kept for misses
that swaps cannot mend and is not part of ``make tile-final``.

The tile's tree is built by the stock tree builder from SLVT ``BUFx12f``
buffers, with clock wires estimated on M5 (19.3 ohm/um) rather than the
platform's 51 ohm/um, which would add levels that the routed tree does not
need. The tree builder clusters no clock net of fewer than 200 sinks, so a
flop placed apart from the rest of its clock gate's register can hang on a
distant leaf buffer. Every flop more than 30 um from its leaf buffer
therefore gets a tree buffer beside it after the tree is built.

At the top, the stock tree builder clocks only the top's own registers and
clock gates. The SRAM and tile clock pins are held out of it, because its
insertion-delay mode, given the tiles' clock-tree paths, puts the clock
gates on the tiles' macro tree and pads them by hundreds of picoseconds.
``flow/top/post_cts.tcl`` then completes the tree in four steps.

1. Each SRAM gets a clock buffer level with its clock pins, 6 um out from
   its pin edge past the blocked strip, fed from the leaf net of the nearest
   free register.
2. The tiles get a branch of their own. A root buffer at the port drives a
   hub buffer in the centre channel, midway between the two rows' pin
   lines. The hub drives one buffer for each row, in the spine for the
   south row and in the channel between the rows for the north row, and
   each of these drives a buffer for the west and the east pair of columns,
   in the channel between the pair, which drives its two clock pins over
   equal lengths. Only M7 crosses a tile, and it runs north, so the branch
   keeps to the channels. Both rows are alike from the hub down, so the
   eight pins are balanced by construction.
3. The tree builder balances each clock gate's own pin against the free
   registers, so the registers behind a gate also see the gate and its
   subtree. Each leaf net of free registers that carries no clock gate gets
   whole delay buffers ahead of its loads, by the difference between the
   gated registers' mean arrival and its own registers' mean arrival, and
   none where its registers are already later.
4. The top's tree is delayed at its root, or the tile branch at its own, by
   whole buffers until the top registers' mean arrival equals the tile
   pins' mean arrival plus the tile's own insertion. That insertion is the
   middle of the shortest and the longest clock-tree path in the tile's
   slow view. The AXI clock gate, which the tree builder hangs on a leaf of
   the core tree, then takes its clock from the net on its path to ``clk``
   whose arrival brings the AXI registers' mean arrival nearest the core
   registers', in up to three moves.

The routed top then goes through a scripted ECO (``flow/top/eco.tcl``),
which reads sign-off's own extraction of the routed top (one file a corner,
``make top-eco-parasitics``) and makes the changes below. It then gives the
touched nets new global routes and routes every signal net again in detail
from its global route, since rerouting only the touched nets left an
untouched pin beside the new cells without an access point (run 040).

5. The port registers, the registers that meet a data port through
   combinational cells only, are balanced to the mean arrival over every
   register on ``clk``, which the port budgets count from: each leaf net
   whose port registers arrive more than 25 ps before that mean gets whole
   delay buffers ahead of its registers, in up to four rounds, since
   sign-off bounds each port register to within 5% of the period of that
   mean. Arrivals are taken from sign-off's extraction. Delay buffers
   cannot move a late register, so those are reported (run 046's ECO
   balanced to the port registers' own mean on placement estimates and
   left 274 late).
6. A clock gate that drives more than eight register clock pins straight
   from its output gets a tree buffer on it, and the tree builder's clone
   of the AXI clock gate is merged into the original. The merged gate's
   output then gets a repeater every 60 um towards each load farther away,
   since the clone's branch lay 253 um from the gate (670 ps of slew in run
   046).
7. Each ``scan_in`` port gets a port buffer, since the chains are stitched
   after the flow buffers its ports.
8. Slew, setup and hold are repaired at both corners. Hold repair leaves the
   AXI clock's paths alone, since with both corners loaded its latency at
   the fast corner takes the slow corner's delays up to its gate; sign-off,
   one corner at a time, judges them.

Two more stages read sign-off's extraction of the routed top after the stage
before them and route only the nets that they change. The fix stage
(``flow/top/eco_fix.tcl``) levels the tile clock pins, gives each clock gate
that has a port register late by more than the bound less 10 ps an ICGx2 in
SLVT and its clock from one level further up the tree, shortens the port
delay chains of late registers, and repairs hold in each mode. The last ECO
(``flow/top/eco_final.tcl``) buffers clock pins over the slew limit, and
bounds the clock's skew over both levels: each register or lockup latch of
the top whose clock arrives less than 141 ps after the latest tile clock
pin (late arrivals at SS) takes BUFx12f delay buffers in front of it, one
for each 13 ps short, and a lockup latch whose falling edge lies more than
243 ps after that pin takes its clock from further up its chain, so that
the top's registers fall within the span of the tiles' own (run 060's skew
was 166.7 ps at SS, from the spine's early leaves to two lockup latches).
It moves clock buffers, its own delay buffers among them, out of the static
drop, gives seven tile clock buffers cells chosen at SS and FF so that the
tile clock pins stay within 10 ps at both corners (row 0 reaches its pins
over long wires and row 1 over chains of cells, which part at FF), gives the
AXI clock gate, which the RTL instantiates as an ICGx1 in RVT, an ICGx2 in
SLVT (with the merged branch on it the ICGx1 had 174 ps of output slew at SS
in run 060), hands setup-failing loads back from hold buffers, and sizes
what setup misses are left. Before its route it draws every tile link that
is not one straight segment as one (``flow/top/eco_links.tcl``). It runs a
second round on the extraction and drop map of the final database after the
first, and a third, with no clock buffer moved and a hold repair margin of
8 ps, on the extraction after the second, since the second round's moved
buffers keep their old extraction until routed. In
both stages the sequential cells that a tile output reaches (registers,
lockup latches and clock gates) are repaired with a larger hold uncertainty
(15 and 30 ps, against the SDC's 8 ps) for the gap that flat timing showed
against the tile's views, their scan inputs apart at the SDC's uncertainty,
since no tile drives those. The routing sessions take the tree's
double-spacing rules off every net first: with them, each incremental route
kept hundreds of spacing markers at the M1 and M2 rails.

Each tile's origin lies on a grid of 0.576 by 0.192 um, on which the top's
tracks of every routing layer coincide with the tile's own, so that every
tile pin is on a track. The column and row pitches are the largest on that
grid whose channels stay within 10 um, and the south row stands on the grid
at most 10 um above the spine. The columns take the grid position nearest the
centre of the die at which each channel between columns holds an M5 strap
pair of the top's grid clear of the tiles' 0.5 um halo, since the rows in
that channel reach the grid only through that pair. Section 13 gives the
resulting positions and channel widths.

The tile's grid has M1 rails with M5 and M6 straps, and its supply pins are
its M6 straps. The top adds M7 straps over the tiles and an M8 and M9 mesh
over the die. The 3% static drop is split as 1% in the tile and 2% in the
top. Each SRAM counts 3 mW in the top's analysis, and each tile counts its
own power from the sustained workload, drawn at its M6 supply pins.

Every register is a scan flop, including the pass-through stages. Each tile
has four chains and the top sixteen, each made of top registers and two tile
chains, stitched by placement with a lockup latch wherever a chain passes
between a tile and the top. Clock gates are inserted by enable, with
``scan_en`` on their test enable.

12 Numerical behaviour
======================

``model/fit_quality.py`` fits 1,000 simulated tracks with the fixed-point
model and with a floating-point Kalman filter on the same stubs. In its run
of this revision (seed 7), 21 tracks saturate an intermediate result and 52
end more than one standard deviation from the floating-point fit in some
parameter. Saturation is defined behaviour and the reference model follows
it bit for bit, but these tracks lose precision. The cause is the 24-bit
covariance after the first strong update, where the posterior's smallest
eigenvalue is near the covariance's LSB. This stays open in the list of
pending items.

13 RTL freeze
=============

The RTL was frozen at commit ``51134a6``, which re-pipelined the reciprocal
and sine/cosine units (run 015). Every later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and is listed in the
following table. From the freeze on, CI runs the coverage check with its
function checks.

======== ============================== =============================================
Commit   Change                         Reason
======== ============================== =============================================
c812ecd  ``cw`` kept at 24 bits and     Section 4 saturates every product to 24 bits,
         issued as the A operand of     but ``cw`` reached its multiply as the 18-bit
         ``h13`` (``ekf_issue_pkg``)    B operand. The bench run ``edges`` (case
                                        ``high_omega``) fails without the change.
e91b256  core reset's port stage holds  A core reset of one to three edges let the
         a short reset low to its       readies accept words while the logic behind
         seventh edge                   them was still in reset, and left stages
         (``ekf_reset_stretch``), and   cleared at different edges (interface,
         the AXI readies stay 0 until   section 2.2). The bench run ``core_reset``
         the AXI logic stage is         fails without the change.
         released
e91b256  ``axi_bvalid`` and             A response waiting at a one-edge AXI reset
         ``axi_rvalid`` cleared at the  stayed valid after it (AXI4 standard, reset).
         ``axi_clk`` edge that samples  The bench run ``axi_reset`` fails without the
         ``axi_aresetn`` low            change.
         (``ekf_axi_slave``)
======== ============================== =============================================

The minimum power-on reset was raised from four to seven core cycles in the
interface (section 2.2), with no change to ``rtl/``, since the core reset's
port stage is unknown in four-state simulation after a shorter one.

The outlines at the freeze are given in the following table.

===========  ========================  ==========================================  ========
Level        Outline (um)              Basis                                       Run
===========  ========================  ==========================================  ========
ekf_tile     167.4 x 111.78 (3:2)      58.3% of the core used by the placed tile   018
norris_ekf   708.426 x 299.97          eight tiles, channels of at most 10 um,     024
                                       52.11 um spine
===========  ========================  ==========================================  ========

The tiles stand at x = 5.760, 182.592, 359.424 and 536.256 um and at
y = 62.016 and 183.744 um, on the track grid of section 11. The channels are
9.432 um between columns, 9.948 um between the two rows and 9.906 um from the
spine's top edge (y = 52.11 um) to the south row. The margins are 5.760 um on
the west, 4.770 um on the east and 4.446 um on the north.
