.. ============================================================================
.. 006-feeder-pacing.rst : feeder pacing against the workload interval
.. ============================================================================

=========================================
Run 006: feeder pacing and the throughput
=========================================

Setup
=====

The first bench runs of the whole RTL (commit 028d409 with the engine's
working files, Verilator, ``+test=workload`` and ``+test=latency``) passed
every track bit for bit but missed the throughput goal.

.. code-block:: text

   FIGURE track_interval_cycles 16.93
   FIGURE fit_latency_cycles 268

Diagnosis
=========

The feeder sent a slot's packets 40 cycles apart, while the slot's turns are
48 cycles apart. A track's packets therefore ran ahead of its steps, and the
next track's seed and disk 0 packet followed the old track's disk 4 packet at
once. Up to three packets of each slot waited in a tile's pool of eight,
the pool's credits ran out, and requests of other slots waited until their
turns had passed. Each missed turn costs a slot 48 cycles.

Fix
===

The spacing was tried at 48 cycles, with a freed slot taking its next seed
one spacing after its last packet. That met the interval, but a lone seed's
disk 1 packet then reached its tile just after the slot's turn in some
phases, and the latency rose by one turn. At 44 cycles each packet keeps four
cycles in hand for its turn, and a slot still never holds more than two
packets in its tile.

The following table gives the bench's figures for each spacing (Verilator,
same cases, a build outside the repository for the trials).

=============== ======================== ====================
Spacing         track_interval_cycles    fit_latency_cycles
=============== ======================== ====================
40 (first)      16.93                    268
48              10.37                    316
44 (kept)       9.70                     268
=============== ======================== ====================

Not settled here: the interval still includes the turns lost at event
boundaries, when a disk's buffer is released only after the event's last
seed has read it (second review, case S3).
