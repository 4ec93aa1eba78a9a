.. ============================================================================
.. verification.rst : top-level test plan and bench runs
.. ============================================================================

==========================
Norris-EKF verification
==========================

1 Testbench
===========

The top-level testbench ``norris_ekf_tb`` (``tb/norris_ekf_tb.sv``) drives
``norris_ekf`` through its ports only, as the chip would, and checks every
output against the interface document and the reference model. It was
written from the interface document, the specification and the reference
model, with the block treated as a black box. Verilator builds it with
``--binary --timing``, and each run is selected by one ``+test=`` argument.
A run prints ``BENCH PASS`` as its last line when nothing failed, and
``BENCH FAIL`` with the cycle and the cause at every failure.

The bench holds these parts:

- five stub sources and a seed source, each sending its vector file in
  order, as fast as the block takes words or with random idle cycles, up to
  a limit that a run can hold or raise at any word, and from a word that a
  run can choose during a core reset,
- a track sink whose ready is always 1, held at 0, random, in long bursts,
  or open for a set number of tracks,
- an AXI4-Lite master on its own master clock,
- a random source for the barrel fitter's bus,
- the checkers of section 4 and a watchdog in every run.

2 Clocks, resets and drive timing
=================================

The core clock takes its period from ``+period_ns``. The AXI master runs on
a master clock of its own at half the core rate, rising on every other core
edge. The bench drives ``axi_clk_en`` high in the core cycle before each
rising edge of the master clock, from the master clock and not from the
block's gate, so the block's ``axi_clk`` shares the master's edges only when
the gate and its enable behave as interface section 2.1 states. AXI signals
are driven and sampled on the master clock.

Every input of the block changes a tenth of a core period after a rising
edge, and outputs are sampled at the edge. Inputs that changed at the edge
itself would race the gated AXI clock in Verilator, whose flops are
evaluated after the bench's own updates at that edge.

Both resets are low at power-on for 16 core cycles, with
``barrel_in_valid`` at 0. ``scan_en`` and ``scan_in`` are 0.

3 Vectors
=========

The vectors are written by ``model/gen_cases.py`` from the reference model
into ``tests/cases/<case>/``. Every stream begins with one marker word that
has last and empty set, since the block discards each stream up to its
first last-flagged word after a reset. Expected tracks are matched by tag.
The following table lists the cases.

============== ========= ====== ====== ==========================================
Case           Events    Seeds  Errors Contents
============== ========= ====== ====== ==========================================
workload       6         144    0      24 seeds and up to 48 stubs per disk
                                       in each event
traffic        12        96     0      8 seeds per event
latency        16        16     0      one seed per event
edges          6         19     2      an empty disk, a seedless event, 128
                                       stubs with a skipped disk and a seed on
                                       stub 127, a 129th stub word, a seed
                                       naming a stub beyond the last, a seed
                                       with every disk skipped
wrap           26        156    0      6 seeds per event, event numbers past 15
                                       and back to 0, one seed far from its
                                       track and one stub from another track
                                       in each event
reload         2         48     0      24 seeds and 128 stubs on every disk in
                                       each event, every seed with a stub on
                                       every disk, at the addresses given below
workload_worst 6         144    0      24 seeds and 24 to 48 stubs per disk in
                                       each event, every seed with a stub on
                                       every disk, at the addresses of the
                                       ``WORKLOAD_WORST`` table of
                                       ``model/gen_cases.py``
============== ========= ====== ====== ==========================================

In the first event of the reload case, seed n names stub n on every disk,
except that seed 0 names stub 35 and seed 2 stub 127 on disk 0, and seed 1
names stub 90 on disk 1. In the second event, seed 0 names stub 127 on every
disk and seed n names stub n - 1 for n from 1 to 23. The first event's
addresses are those that gave the widest interval of section 6. The
workload_worst case is the workload's arrangement with the widest interval
found (section 6).

4 Checks in every run
=====================

The following checks are active in every run.

============================ =====================================================
Check                        Rule
============================ =====================================================
track word                   each track's tag is expected in the run, arrives
                             once, and its word equals the model's; tracks are
                             judged from the fourth core cycle, since
                             ``track_valid`` is undefined until the third edge
                             after power-on reset is sampled (gate-level runs
                             from random initial states, run 039)
missing tracks               every track required by the run has arrived when
                             the run ends
track hold                   ``track_valid`` and ``track_data`` stay unchanged
                             until the track is taken, outside a core reset
core reset readies           after the edge that samples ``rst_n`` low and while
                             the reset lasts, every stream ready is 0 at each
                             core edge and every AXI ready at each AXI edge
core reset tracks            ``track_valid`` is 0 from the third edge after the
                             sampling edge until a seed is taken after
                             ``CTRL.ENABLE`` is written with 1
enable                       every stream ready is 0 from a core reset until
                             ``CTRL.ENABLE`` is written with 1
AXI reset readies            ``axi_awready``, ``axi_wready`` and ``axi_arready``
                             are 0 after the edge that samples ``axi_aresetn``
                             low
AXI reset responses          ``axi_bvalid`` and ``axi_rvalid`` are 0 from the
                             first AXI edge after that edge until a write or a
                             read is accepted
AXI responses                no write or read response arrives without an
                             accepted write or read
pass-through                 after the power-on reset, every bit of
                             ``barrel_out_valid`` and ``barrel_out_data`` equals
                             the same input bit four edges earlier
watchdog                     the run ends within its cycle budget
============================ =====================================================

5 Runs
======

The following table lists the runs. Each configures the block over AXI
(``INIT_P00`` to ``INIT_P33``, the geometry and field entries, then
``CTRL.ENABLE``) unless it says otherwise, and checks ``TRACKS`` and
``ERRORS`` at its end.

============== ============== ======================================================== ==============
Run            Case           What it checks                                           Review cases
============== ============== ======================================================== ==============
workload       workload       every stream as fast as the block takes words,           R1, R3, R6,
                              ``track_ready`` always 1, every track, the mean interval R11, S1, S3
                              between tracks, ``STATUS.ALIGNED``. Its activity is the
                              one used for power.
traffic        traffic        random idle cycles on every stream and a random          S1
                              ``track_ready``, every track
latency        latency        for each event, with the block idle, the stubs are sent  R1, R4
                              and taken, then the seed follows 0 to 15 cycles later,
                              one delay per event, so that its arrival covers every
                              phase of the issue period. Latency runs from the seed
                              transfer to the track transfer.
edges          edges,         every track of the edge cases, ``ERRORS`` = 2 (the 129th R7, S1, S6
               high_omega     stub word and the seed beyond the last stub), and no
                              track for the seedless event. Then a core reset and the
                              high_omega case, whose modules have omega from 40000 to
                              65535 and small tilts, so that cw needs 19 bits. Every
                              track, and the first seed's track also against the
                              figures typed into the bench.
core_reset     traffic        streams stopped at different places in mid-event, then a R8, R9
                              stub word, an AXI write and an AXI read presented in the
                              last cycle before the reset. Checks the readies during
                              the reset, the outcome of the last-cycle transfers, AXI
                              accesses held through the reset and accepted within
                              eight cycles after it, reset values, kept memory
                              contents, stream readies after ``CTRL.ENABLE``, every
                              track from the first whole event after the realignment,
                              and ``DISCARDS``. Then six more core resets, after each
                              of which one stream in turn begins an event later than
                              the other five and the sources replay earlier events.
                              Every track of the event they meet on, ``DISCARDS`` and
                              ``TRACKS``. Then twelve short core resets in
                              mid-traffic, of 1, 2, 3, 4, 8, 1, 3, 3, 1, 2, 3 and 1
                              edges, sampled on and between AXI edges in turn, with
                              ``track_ready`` held at 0 or random in turn and every
                              source offering a word in every cycle. After each, no
                              stream transfer until ``CTRL.ENABLE`` is written, no
                              ``track_valid`` from the third edge until a new seed,
                              the outcome of an AXI write and read presented in the
                              first cycle after the reset, ``STATUS.IDLE``, reset
                              values, geometry and field entries written and read
                              back, then every track of the next two events,
                              ``DISCARDS`` and ``STATUS.ALIGNED``. After the last one,
                              every track to the end of the case and ``TRACKS``.
wrap           wrap           random idle cycles and a random ``track_ready``, then a  R8
                              core reset with the seeds in event 14 and tracks in
                              flight in the tiles, so that the streams begin events on
                              both sides of the wrap from 15 to 0. Every track from
                              the first whole event after the realignment,
                              ``DISCARDS``, and outlier seeds and stubs that saturate
                              the chi-square.
axi_reset      traffic        an AXI reset after a write's address and data were       R9
                              accepted with its response not taken (the write takes
                              effect), in a write whose data never came and in a read
                              whose data was not taken, all without a response.
                              Readies return within three AXI edges, an access in the
                              first cycle after the reset is accepted, and the core
                              keeps its configuration and every track. Then AXI resets
                              of one edge with a write response, a read response and
                              both waiting, and of five edges with both, whose valids
                              must fall after the sampling edge (AXI4 standard).
axi_registers  latency        reset values, read and write of every register, SLVERR   R12
                              for unmapped addresses, read-only registers, partial
                              strobes and memory accesses while the block is not idle,
                              a read and a write to one register at one edge, geometry
                              halves (low then high, low alone, a high write pairing
                              with an older low write, the holding register cleared by
                              a core reset), field entries, ``STATUS.IDLE`` with a
                              track in flight and after it left
backpressure   traffic        ``track_ready`` held at 0 for 5,000 cycles while seeds   S2
                              keep coming. The block must stop taking seeds, hold a
                              track at the port and lose none. Bursts of ready, low
                              for up to 300 cycles and high for up to 40, then drain
                              every track.
passthrough    none           random barrel traffic from power-on and through a core   R10
                              reset, checked at every edge
track_stalls   workload       ``track_ready`` held at 0 for 1,200 cycles, then open    S2
                              for exactly 1 to 7 tracks, in twelve rounds, then always
                              1. Every tile, the north row included, finds its result
                              queue full with either entry next while a track waits
                              for its last step. Every track and ``TRACKS``.
disk_stalls    workload       disk streams 1 to 4 stopped in turn for 800 cycles,      S1
                              three quarters into an event (disk d in events d and
                              d + 4), the other streams and ``track_ready`` free.
                              Seeds of the next event arrive while that event's
                              seeds wait on the stopped disk, and they ask for stubs
                              on disks whose buffers still hold the older event.
                              Every track, ``ERRORS`` and ``STATUS.ALIGNED``.
reload         reload         every stream as fast as the block takes words and        S3
                              ``track_ready`` always 1, as in workload. Each disk
                              packet of the second event's first seed waits until
                              that disk's buffer has been released by the first
                              event and has taken all 128 stubs of the second.
                              Every track, the interval between tracks across that
                              boundary, which must not exceed 10 cycles, and
                              ``STATUS.ALIGNED``.
workload_worst workload_worst as workload. Every track, the interval from the first    R1, S3
                              track to the last, which must not exceed 10 cycles,
                              and ``STATUS.ALIGNED``.
============== ============== ======================================================== ==============

In core_reset and wrap the first whole event is found from the interface
document's rule in section 4.4. For each stream the bench takes its first word not
accepted by the sampling edge, finds the stream's next last-flagged word,
and takes the event after it. The latest of the six is the first event
whose tracks are required. Tracks of earlier events are accepted only up to
the third edge after the sampling edge, and ``DISCARDS`` must count every
word from each stream's first word after the reset up to that event.

In latency the first event's stubs can only be taken once every stream
shows its first word. If they are still waiting after 300 cycles, its seed
is sent and its latency is counted from the later of the seed transfer and
the last stub transfer.

6 Figures
=========

The bench prints the following figures. The sign-off configuration holds
the first two to the specification's goals, and the directed runs hold the
other two to the throughput goal of 10 cycles per track.

================================== ============== ======================================================
Figure                             Run            Definition
================================== ============== ======================================================
``track_interval_cycles``          workload       (cycle of the last track transfer minus that of the
                                                  first) / (tracks - 1), over the whole workload with
                                                  its event boundaries, two decimals
``fit_latency_cycles``             latency        the largest of the 16 latencies
``reload_interval_cycles``         reload         as ``track_interval_cycles``, over the two events of
                                                  the reload case
``workload_worst_interval_cycles`` workload_worst as ``track_interval_cycles``, over the six events of
                                                  the workload_worst case
================================== ============== ======================================================

The reload run also prints each event's first and last track cycle and the
widest gap between two consecutive tracks.

The reload figure is stated for a wider case, and the reload case of section
3 is the instance of it with the widest interval found. The wider case holds
two events of 24 seeds and 128 stubs on every disk. Every seed names one stub
on every disk, and no two seeds of an event name the same stub. The second
event's first seed names stub 127 on every disk, and the other addresses are
free. Streams and ``track_ready`` are as in the reload run.

Only the first event's addresses change the interval. A seed waits at the
port until its disk 0 stub is written, so a seed on a late disk 0 stub holds
back every seed behind it, while the seeds ahead of it start their tracks at
once. A disk packet waits for its stub in the same way, which can cost its
track a turn of its slot. The second event's seeds after the first are taken
only once disk 0 holds all its stubs, and their stubs on the other disks are
written before their packets are due. The second event's last seeds go to
north tiles, and each waits until both forward credits of its column are
free. The following table gives the instances that were run with Verilator
against the RTL of commit 00584c7.

======= ======= ==============================================================
Count   Largest Instances
======= ======= ==============================================================
2,000   13.17   every free address drawn at random
39,100  13.66   searches from the widest of these, by changes of single
                addresses, exchanges of one disk's addresses between instances
                and sweeps of each address of the first four seeds over 0 to 127
108     13.66   the reload case with other addresses in the second event or
                other stub contents
300     13.13   seeds with random valid bits, which lie outside the case
======= ======= ==============================================================

The reload case and 54 of the instances gave the same figures again against
the RTL of commit fc19c7b. The reload figure is therefore 13.66 cycles per
track, the largest of about 41,000 instances of the wider case. It is not a
proven bound. Separate searches ended at different largest values, from
13.17 to 13.66.

The workload's figure is stated for a wider case in the same way, and the
workload_worst case is the instance of it with the widest interval found.
The wider case holds six events of 24 seeds, sent back to back with event
numbers 0 to 5, and 24 to 48 stubs on each disk of each event. Every seed is
valid on every disk and names one stub there, and no two seeds of an event
name the same stub on a disk. Seeds are sent in tag order and each disk
sends its stubs in address order. Streams and ``track_ready`` are as in the
workload run. The stub counts and addresses are free. The stub contents,
seed states, geometry, field and initial covariance do not change the
interval, which 188 runs with other contents confirmed. The workload
vector of section 3 lies outside the case, since 24 of its 144 seeds skip
disk 3 or 4.

The cause is the one given above for the reload case. Inside each event a
seed waits at the port for its disk 0 stub, and a disk packet waits for its
stub, so a track can lose a turn of its slot. The widest instances all hold
the first event's second seed on disk 0 stub 47 behind an early first seed.
``model/throughput_search.py`` builds the bench once with Verilator, runs
instances four at a time and stops on any run that does not pass or does not
print its figure. The following table gives the instances that were run
against the RTL of commit 5f963a4.

======= ======= ==============================================================
Count   Largest Instances
======= ======= ==============================================================
3,000   10.89   48 stubs on every disk, every address drawn at random
3,000   10.52   24 to 48 stubs on each disk, drawn at random
32,849  10.93   eleven searches from the widest of these by single address
                changes, seed-order exchanges, count changes of up to 8,
                copies of one event onto another and up to three moves at
                once
32      10.93   the widest instance with the first seed on stub 0
1       10.19   seed n on stub 43n mod 48 on every disk, 48 stubs
======= ======= ==============================================================

The workload figure is therefore 10.93 cycles per track, the largest of
about 38,900 instances of the wider case, against the goal of 10. It is
not a proven bound. The eleven searches ended at largest values from
10.55 to 10.93, each after 2,000 to 4,000 instances without a gain. The
figure of 9.70 holds only for the workload vector of section 3.

7 Review cases
==============

The following table gives how each case of the design review is covered by
the bench, or why it is not.

===== =============================================================================
Case  Cover
===== =============================================================================
R1    latency and workload figures at the multiplier count in the RTL
R2    not a bench item, the product count is checked on the model
R3    workload figure
R4    latency, seed arrival swept over 16 phases
R5    not a bench item, flat timing at the fast corner
R6    workload figure, measured over the event boundaries
R7    edges
R8    core_reset, streams in mid-event at different positions and each stream
      in turn alone on the latest event, and wrap, streams on both sides of
      the event number wrap
R9    core_reset and axi_reset, transfers in the last cycle before each reset
      and in the first cycle after it
R10   passthrough and the four-state simulation
R11   workload, since every track must arrive
R12   axi_registers
S1    workload and traffic, whose next event's stubs wait at every buffer, so
      a buffer freed while an earlier seed still needs its stub gives that
      seed a wrong stub and a wrong track. edges adds a last seed that skips a
      disk. disk_stalls covers the reverse, a seed that must wait for its own
      event's stubs while the buffer still holds the older event.
S2    backpressure and track_stalls
S3    reload and workload_worst
S4    not a bench item. The top's IR-drop analysis must load each tile with its
      own current, which is a matter for the power analysis.
S5    every run, since the bench's AXI clock is its own master clock and the
      enable is driven in the phase that interface section 2.1 gives
S6    edges, where the seed naming a stub beyond the last must return its
      track
===== =============================================================================

8 Four-state simulation
=======================

``make fourstate`` simulates the RTL in Icarus Verilog with every input at a
known value and both resets low at seven rising edges of ``clk``, the
minimum power-on reset of the interface (section 2.2). Icarus cannot read the
tile's unpacked array parameters, so Yosys first elaborates the RTL and
writes it out as plain Verilog, adding no reset or initial value. From the eighth cycle of
the reset to 64 cycles after it, every control output must be 0 or 1: the
stub and seed readies, ``track_valid``, the AXI readies, valids and
responses, and ``barrel_out_valid``. The run passes only on a
``FOURSTATE PASS`` line, so a missing tool, a build error or a crash fails.
``make fourstate-selftest`` runs the same bench on a stand-in top under
``tests/cases/fourstate_unreset/`` whose ``seed_ready`` has no reset, and
passes only when that output is reported. ``make fourstate-short-reset``
runs the RTL with a power-on reset of six edges, one short of the minimum,
and passes only when the bench reports unknown outputs (six bits, the AXI
readies at cycles 14 and 15).

9 Building and running
======================

``tb/bench.mk`` is included by the Makefile. The following table gives its
targets.

============================== ==========================================================
Target                         Action
============================== ==========================================================
``make bench``                 build with Verilator as the sign-off does, run every run
                               of ``design.json`` and then the directed runs, and print
                               one line each with its time and figures
``make bench-one TEST=x``      build and run one run
``make fourstate``             four-state reset simulation of the RTL
``make fourstate-selftest``    the four-state bench on the unreset stand-in
``make fourstate-short-reset`` the four-state bench with a reset one edge short
============================== ==========================================================

The RTL files, the bench files and the runs are read from ``design.json``,
as the sign-off reads them. Its bench entry names ``tb/norris_ekf_tb.sv``
with the SRAM and clock gate models, the data folder ``tests/cases`` and the
runs ``+test=workload``, ``+test=traffic``, ``+test=latency``,
``+test=edges``, ``+test=core_reset``, ``+test=wrap``, ``+test=axi_reset``,
``+test=axi_registers``, ``+test=backpressure``, ``+test=passthrough``,
``+test=track_stalls`` and ``+test=disk_stalls``. All runs together take
about 8 s of simulation.

The sign-off accepts twelve runs at most, so the directed runs ``reload``
and ``workload_worst`` are not in ``design.json``. ``tb/bench.mk`` lists
them in ``BENCH_DIRECTED``, and ``make bench`` runs them after the others
and counts their verdicts with theirs.

10 Status
=========

The runs were last made against the RTL of the design files in
``design.json`` with ``make bench``, which ran all fourteen. The following
table gives the results.

============== ====== ==============================================================
Run            Result First failure
============== ====== ==============================================================
workload       pass
traffic        pass
latency        pass
edges          pass
core_reset     pass
wrap           pass
axi_reset      pass
axi_registers  pass
backpressure   pass
passthrough    pass
track_stalls   pass
disk_stalls    pass
reload         FAIL   track interval 13.66 cycles across the buffer reload, limit 10
workload_worst FAIL   track interval 10.93 cycles over the widest workload
                      arrangement, limit 10
============== ====== ==============================================================

Every track of every run matches the model, including the saturated
chi-squares of the wrap case.

The following table gives the figures of the same runs.

================================== ======== ==================
Figure                             Value    Goal
================================== ======== ==================
``track_interval_cycles``          9.70     10 at most
``fit_latency_cycles``             268      280 at most
``reload_interval_cycles``         13.66    10 at most
``workload_worst_interval_cycles`` 10.93    10 at most
================================== ======== ==================

The reload and workload_worst runs miss the throughput goal, and the
workload vector's 9.70 cycles holds for that one arrangement only. Every
track of both runs matches the model. In the reload run each event's 24
tracks leave within 297 and 230 cycles (cycles 2304 to 2601 and 2716 to
2946), and the widest gap, 115 cycles, lies between the two events. The
design review keeps the case open (S3).

The four-state simulation passes, and its self-test reports the unreset
``seed_ready`` of the stand-in. In the sign-off run of commit 4324730
(``--only lock,design,bench,coverage,mutants``) coverage passed its bars of
90% of lines and branches, and the mutant check passed at both levels with
all twelve runs. The gate-level runs have not been run, since they need the
final netlists.

11 Mutant survivors
===================

The sign-off of run 057 (commit c88f332) ran the mutant check with all
twelve runs of ``design.json``. It caught 26 of 30 mutants over all modules
and 15 of 20 in control logic, against bars of 26 and 14. The check did not
try its survivors for differences that no output uses, because the design
is too large. Each survivor over all modules was rebuilt as a copy of its
one RTL file with the change applied, and run in the engine unit benches
(``tb/unit/engine``). The control
survivors keep the analysis of the earlier run, and their descriptions
still match the check's list. Tiles are numbered 0 to 3 in the south row
and 4 to 7 in the north row, by column.

The following table gives the survivors and their outcome.

====== ============================================== ===========================
Mutant Change                                         Outcome
====== ============================================== ===========================
4      multiplier 0 of tile 7 issues the second of    not observable
       the three terms of S00 as its last, so it
       writes the partial sum one cycle before the
       final sum
7      the exponent unit of tile 4 inverts bit 2 of   caught by the engine unit
       the bit length of S00 found in bits 0 to 6     bench, not by the top-level
       when bit 7 is 0, so EA is wrong for every      runs
       S00 from 1 to 127
11     the adder of tile 6 ignores bit 2 of its code  not observable
       in the test for 18-bit saturation, so code 6
       would saturate to 18 bits
21     the sine and cosine unit of tile 4 drops bit   not observable
       2 of the first cosine sum's carry word from
       the carry out of its low 16 bits
93     multiplier 2 of tile 5 writes the partial sum  not observable
       of each two-term accumulation, one cycle
       before the final sum to the same register
100    the exponent unit of tile 6 writes EA and EB   not observable
       in every cycle instead of once a step
103    the engine of tile 4 keeps its result valid    not observable
       through a core reset
104,   the relay word of tiles 6 and 7 takes its      not observable
108    second half under a changed condition
====== ============================================== ===========================

The mutants judged not observable change nothing at the ports, for these
reasons.

- 4 and 93: the static schedule reads no register in the cycle between a
  partial sum and its final sum, and no input moves that schedule while a
  track is in flight. For 4 the partial S00 stands in step cycle 27 only.
  S00 is read from cycle 28, and as a shared register it is read by no other
  slot in a cycle 16 or 32 apart. Every partial-sum window of multipliers 0
  and 2 was checked against the reads of the issue table in the same way.
  The lone-seed restart is taken only with nothing in flight.
- 11: the issue table gives the adder codes 0 to 4 only, for the adder
  steps in section 6.5 of the specification. Code 6 has no defined
  operation, so no test gives it a result.
- 21: the low 16 bits of the first cosine sum equal 2^15 - 1 - S d, modulo
  2^16 (S the table sine, d the residual angle), and no angle brings them
  below 4. A lost carry bit of weight 4 never changes the carry out. The
  sine and cosine bench, which runs every angle, passes on the mutated copy.
- 100: the extra writes go to the slot whose exponent turn is current.
  Those made before that slot's step has written the shared S00 and S11 are
  overwritten by the scheduled write before EA and EB are read, and the
  others equal the scheduled write.
- 103: the result valid feeds only the tile's result queue, which the same
  reset stage clears, and no entry is reserved after a reset, so a held
  valid fills nothing.
- 104 and 108: the top ties ``trk_in_valid`` of every north tile to 0, so no
  relay word is ever written or sent.

Survivor 7 shows at the exponent unit's output for S00 from 1 to 127, and
at the engine's results. The engine bench's random seeds already reach
such values in a few steps, and 38 of its random results fail on the
mutated copy. The vector generator of the engine benches
(``tb/unit/engine/gen_vectors.py``) now also appends 27 tracks with a zero
seed covariance, in which S00 equals the phi variance ``v0`` and steps
through 1 to 127. The following table gives the unit bench runs on the
mutated copies and on the RTL.

====== ============ ================================ ====================
Mutant Make target  Mutated copy                     RTL
====== ============ ================================ ====================
4      ``engine6``  pass, 2278 results               pass, 2278 results
7      ``engine6``  FAIL, 45 errors, 7 of them in    pass, 2278 results
                    the directed tracks
11     ``engine6``  pass, 2278 results               pass, 2278 results
21     ``sincos``   pass, 65536 angles               pass, 65536 angles
====== ============ ================================ ====================

The directed tracks alone fail 7 of their 27 results on the mutated copy,
the first of them with a chi-square of 0x0020F0 against 0x0074F0. The
engine bench at 8 multipliers passes with the same vectors on the RTL.

The unit benches are not among the sign-off's runs, so the check will still
count 7 as a survivor. The check needs a top-level run that writes
``INIT_P00`` to ``INIT_P33`` as 0 and geometry entries with phi variances
below 128, so that S00 equals ``v0`` in every step of every tile, and
checks every track against the model. Because ``design.json``
already holds the twelve runs that the sign-off accepts, this must join the
case of an existing run. It has not been written or run.
