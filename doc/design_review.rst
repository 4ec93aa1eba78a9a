.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

=========================
Norris-EKF design review
=========================

1 Scope
=======

The plan was read against the requirements for faults in ordinary operation,
at limits, on errors and across mode changes, and its budgets were
recomputed. A second reading added the cases of section 3. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. A cover named as planned has not run yet.

2 First review
==============

The following table lists the faults of the first review.

===== ============================================= ======== ================================================ ==========================================
Case  Failing case                                  Severity Fix                                              Cover
===== ============================================= ======== ================================================ ==========================================
R1    With three slots fixed, four or five          serious  The step is 48 cycles at every multiplier count, issue tables at 6 and 8 multipliers, and
      multipliers give 72 or 60-cycle steps and a            the tile holds 48 / period slots, and only 4, 6  the proof that none exists at 4
      lone seed misses 280 cycles.                           and 8 are accepted. Four proved unbuildable      (doc/generated/issue_table.rst, run 012),
                                                             (run 012).                                       bench run latency
R2    A dense Jacobian costs about 98 products      serious  The Jacobian's zero pattern and the common tan   product count of the model (94), checked
      before propagation, over the 96 slots.                 lambda and z0 column give 94 products.           by the issue-table generator
R3    A slot freed at its next turn misses that     serious  The feeder counts a slot open once its fifth     bench run workload
      turn, so every track takes six turns.                  disk packet is sent, and the tile holds a        (FIGURE track_interval_cycles)
                                                             waiting seed per slot.
R4    A lone seed arriving just after its slot's    serious  The issue table restarts when a seed reaches an  bench run latency, arrival swept over 16
      turn waits 15 cycles and takes 287.                    idle tile.                                       phases (FIGURE fit_latency_cycles)
R5    At FF a channel path has about 14 ps of hold  serious  Tile clock pins within 10 ps, tile input         planned: flat timing at FF and the top's
      slack, so 40 ps between rows fails hold.               minimum delays leave 30 ps for neighbour skew.   clock report (first full pass)
R6    Buffers held until the last seed's fifth disk serious  Each disk's buffer is freed on its own once the  bench run workload
      packet cost about 192 cycles an event.                 event's seeds are done with that disk.
R7    An empty disk, a seedless event and a skipped serious  Last and empty flags, marker words and a valid   bench run edges
      disk have no representation.                           bit per disk in the seed word.
R8    A core reset mid-event makes a stream write   serious  Event numbers on every word, and realignment of  bench run core_reset
      the rest of the old event as the new one.              the six streams after a reset.
R9    A transfer accepted at the edge where its     serious  Readies fall from the reset's first stage and    bench runs core_reset and axi_reset
      logic clears is lost but answered.                     the logic clears three cycles later.
R10   A core reset drops the barrel fitter's words. serious  The pass-through has no reset, and the power-on  bench run passthrough, four-state
                                                             reset lasts seven cycles with valid low.         simulation
R11   Read by name, the tie-off rule left the north minor    The rule is stated by edge.                      bench run workload (every tile returns
      tiles' tracks open.                                                                                     tracks)
R12   A 32-bit write to the 64-bit geometry memory  minor    The wrapper holds the low half and writes the    bench run axi_registers
      overwrites the other half.                             entry with the high half.
===== ============================================= ======== ================================================ ==========================================

3 Second review
===============

The following table lists the cases of the second review and how each one
stands.

===== ============================================= ======== ================================================ ==========================================
Case  Failing case                                  Severity Fix or status                                    Cover
===== ============================================= ======== ================================================ ==========================================
S1    The buffer is freed once the last seed's      serious  Each disk counts the event's accepted seeds      bench run traffic (seeds of one event in
      packet is read, while an earlier seed in               whose stub is neither read nor skipped, and is   several tiles), bench run edges (last seed
      another tile still needs its stub.                     freed when the last seed is in and the count is  skips a disk)
                                                             zero.
S2    With track_ready low for long, the feeder     serious  A track's last step issues only when a result    bench run backpressure
      starts tracks whose results have no room.              entry of its tile is free, so slots stall and
                                                             credits stop the feeder. No track is lost.
S3    Reloading a single stub buffer at an event    serious  Open. The buffers are released per disk, but a   bench run reload: 13.66 cycles per track
      boundary delays the next event's first                 read-ahead queue is not built. In the worst      across the boundary against 10, a miss
      seeds and costs slot turns.                            arrangement found of a full event followed by    (FIGURE reload_interval_cycles), the worst
                                                             one whose first seed names stub 127 on every     of about 41,000 instances (verification,
                                                             disk, the 48 tracks span 642 cycles, 115 of      section 6); bench run workload_worst:
                                                             them between the two events. Inside an event,    10.93 against 10, a miss, the worst of
                                                             seeds that wait for their disk 0 stubs cost      about 38,900 workload arrangements; 9.70
                                                             turns in the same way.                           for the workload vector alone
S4    The top's IR-drop analysis sees no tile       serious  The top's analysis loads each tile with its      planned: the top's signoff run (power and
      current.                                               own workload power at its supply pins.           ir), first full pass
S5    An enable high in the master clock's high     serious  axi_clk_en is high in the core cycle before      bench: its AXI clock comes from its own
      phase puts axi_clk one core cycle late.                each rising edge of the master clock             master clock, not from the gate
                                                             (interface 2.1).
S6    A disk skipped after its seed packet was sent serious  Every track gets exactly five disk packets, a    bench run edges (a seed naming a stub
      leaves the tile waiting for a fifth packet.            skipped disk one with skip set.                  beyond the last returns its track)
===== ============================================= ======== ================================================ ==========================================
