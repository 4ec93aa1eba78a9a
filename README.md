# Norris-EKF

Norris-EKF is the extended-Kalman track fitter of an endcap track-trigger ASIC. It takes stubs for five disks and seeds from a track finder, fits each seed's helix through the five tilted disk planes with a fixed-point Kalman filter, and returns the fitted state, covariance diagonal and chi-square. The block `norris_ekf` holds eight hardened copies of the tile `ekf_tile` in two rows above a spine with seven SRAMs, built in ASAP7 with OpenROAD-flow-scripts for 1.06 GHz (943 ps).

![The top routed: eight tiles in two rows above the spine and its seven SRAMs (run 060, final database after its last ECO, 9e6b34e)](runs/norris_ekf_routed.png)

**Status: signed off at both levels.** The design as it stands, the frozen RTL with the three changes listed in specification section 13, has passed `signoff` at both levels. `ekf_tile` gives SIGNOFF PASS with 27 passed (run 059, 4a18068): setup +17.7 ps, hold +9.7 ps, 19.06 mW. `norris_ekf` gives SIGNOFF PASS with 29 passed (run 060, at 4dc6a0c, on the final database made with the flow scripts of 559f2ee): setup +8.7 ps at SS, hold +3.2 ps at FF, 219.5 mW, DRC and LVS clean. The first whole sign-off of the top's final database had missed setup by 2.0 ps at 2 endpoints; a second round of the last ECO mended them. Of the project's own checks on the final top, flat timing misses hold by 5.8 ps at one lockup latch and the clock report's skew bars are exceeded, both listed in `signoff/pending`; no release has been cut from it. Release 1.1 (commit 332d530) is the last release, and its RTL lacks those three changes.

The throughput goal of 10 cycles per track is missed. The widest arrangement found of the sustained workload gives 10.93 cycles per track, and a stub buffer reload at an event boundary gives 13.66. Both are listed in `signoff/pending`.

## Targets and measured results

The "Current design" column gives figures of the design as it stands. The "Release 1.1" column gives those of release 1.1, whose RTL lacks the three changes and whose channels were up to 10.098 um wide. Each figure names its run and commit. The run table is `runs/runs.csv`, with the records of the deciding runs beside it, and earlier figures are in `runs/results-before-1.0.md`.

| Target | Specification | Current design | Release 1.1 |
|---|---|---|---|
| Track interval, sustained workload | at most 10 cycles | **10.93 cycles**, the widest of about 38,900 arrangements of the workload (a listed miss); 9.70 for the bench's workload vector | 9.70 for the workload vector (run 046, 06dd06c); not searched |
| Track interval across a stub buffer reload | at most 10 cycles | **13.66 cycles**, the widest of about 41,000 instances (a listed miss) | 13.66 cycles: the search ran on its RTL (00584c7) |
| Fit latency, lone seed | at most 280 cycles | 268 cycles | 268 cycles |
| Tile whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 passed (run 059, 4a18068) | SIGNOFF PASS, 27 passed (run 053, 8e9e820; run 055, 677e9e8) |
| Tile clock, 943 ps | setup and hold met in every mode and corner | setup +17.7 ps at SS, hold +9.7 ps at FF (run 059, 4a18068) | setup +20.6 ps, hold +5.9 ps (run 053) |
| Tile power, workload | reported | 19.06 mW (run 059, 4a18068) | 19.1 mW |
| Tile electrical, DRC, LVS, IR drop, equivalence, mutants | pass | pass (run 059, 4a18068) | pass (run 053) |
| Tile clock insertion | at most 260 ps (split of 595 ps) | latest register 239.5 ps after the tile's clock pin, every tile (`make clock-report` on the final top, run 060, 5caccb2) | 214.2 ps mean at SS, skew 81.2 ps; latest register 262.3 ps after the pin (`make clock-report`, run 053) |
| Top detailed route | no violation | 0 violations after each ECO stage (run 060; fix stage 069a57c, last ECO 8bd4339 and its second round 559f2ee, whose route went 143, 9, 8, 0 violations) | 0 violations on 43,284 nets (run 057) |
| Top whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (run 060, at 4dc6a0c, final database after the last ECO's second round, flow scripts of 559f2ee); the first start on the database before that round missed setup by 2.0 ps (2 endpoints) and was killed out of memory | SIGNOFF PASS, 29 passed (run 057, 320c597); `--release` 30 passed (332d530) |
| Top clock, 943 ps | setup and hold met in every mode and corner | setup +8.7 ps at SS (func), hold +3.2 ps at FF (func and shift), in every mode and corner (run 060, 4dc6a0c) | setup +2.3 ps at SS, hold +5.5 ps at FF (run 057) |
| Top slew, port-register skew, clock slew, IR drop | 320 ps; 47 ps; 60 ps; 2% | none over; every port register within the bound (clocks 13 of 13); 53.9 ps; 1.91% (run 060, 4dc6a0c) | none over; 41.8 ps; 57.1 ps; 1.92% VDD, 1.85% VSS (run 057) |
| Top power, workload | reported | 219.5 mW (run 060, 4dc6a0c) | 220.8 mW (run 057) |
| Top mutants, coverage | 85% and 70% caught | 86.7% of mutants and 75.0% of control mutants caught; lines 99.2%, branches 99.0% (run 060, 4dc6a0c) | 26 of 30 and 15 of 20; lines 99.2%, branches 99.0% (run 057) |
| Channel widths | at most 10 um | 9.432 um between columns, 9.948 um between rows, 9.906 um above the spine (`make check-floorplan-top`, run 058, 2bcb65d) | 10.008, 9.948 and 10.098 um |
| Floorplan checks | all targets | tile 12 of 12 (run 058), top 16 of 16 on the placed top (run 058, 2bcb65d; run 060, 5365eb9) | pass (runs 055 and 057) |
| Four-state reset | no unknown control output after the minimum power-on reset | pass with seven edges (`make fourstate`, 05c359d) | pass with 16 edges (`make fourstate`, cf44ecd); its RTL has no stage that stretches the reset |
| Scan flush | every chain | tile: 4 chains of 9,978 flops pass (`make scan-flush-tile`, run 059, 4cc4d1b); top: 16 chains pass, with their lockup latches into the AXI domain (`make scan-flush-top` on the final netlist, run 060, 5caccb2) | pass at both levels (runs 055 and 057) |
| Flat timing, clock report, pin offset, SLVT share | see `signoff/pending` | flat setup met (+8.7 ps); flat hold -5.8 ps at 1 endpoint (a tile output into a lockup latch), listed; clock skew 166.7 ps, AXI skew 106.6 ps and tile pin spread 12.9 ps at fast against 100, 100 and 10, listed; insertion met (`make flat-timing`, `make clock-report`, run 060, 5caccb2); pin offset: every link at zero offset, 132 of 1562 jog (listed); SLVT 4.32% of the top's cells and 4.76% of the tile's, against 28% (`make slvt-share`, run 060, 9e6b34e, on the final database before the second round); pin offset run 060, 4dc6a0c | as listed in `signoff/pending` (run 057, 320c597) |

## Closed and open

Closed on the current design: the tile's whole sign-off (run 059); the four-state simulation at the documented power-on reset; the floorplan checks of the placed top; the top's scan flush, with the lockup latches into the AXI domain; the SLVT share at both levels. The top's whole sign-off (run 060).

Open, each in `signoff/pending` with its figure: the sustained workload's interval (10.93 cycles) and the reload interval (13.66 cycles), both throughput misses; the fit-quality item; the pin offset, where 132 of 1562 links jog in their channel (every one at zero offset); and flat timing with the clock report, where flat hold misses by 5.8 ps at one lockup latch fed by a tile and the clock skews exceed their bars (run 060).

Not done: the hand-off views of the current design, and one `make signoff` run end to end. The top's last ECO ran in two rounds in run 060: the second read the first sign-off's extraction of the final database (`ECO_FINAL_SPEF_DIR=build/signoff/norris_ekf/parasitics` and, since the drop map of that database had not been read, `ECO_FINAL_IR_DROP=100`, which leaves the clock buffers where the first round put them, on the command line). `make top-final` now runs that round as `top-eco-final-2`, on an extraction of its own of the same database; from a clean build that sequence has not been run. The hand-given inputs of release 1.1's last ECO rounds (sign-off's extraction from a snapshot, `ECO_FINAL_IR_DROP=2.0` on the command line) ran with the scripts of commit 00584c7.

## Release

**Release 1.1 is commit 332d530, and it is signed off at both levels.** `signoff run --release` gave SIGNOFF PASS at `norris_ekf` with 30 passed (run 057, at 332d530, on the final database of commit 320c597) and at `ekf_tile` with 28 passed (run 057, at a60effa, whose tile inputs equal 332d530's: the two commits differ only in `runs/runs.csv` and one test input). Its hand-off views are those of `runs/handoff_manifest.txt`: the tile from run 055, the top from run 057. Its RTL is the frozen RTL, without the three changes of specification section 13, and its channels are up to 10.098 um wide. Release 1.0 (commit 7964f1e, runs 044 and 046) was not signed off.

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command. `signoff` is the project's sign-off: only a run that ends in SIGNOFF PASS at both levels signs the design off, and the project's own checks (`make signoff` runs them after it) stand beside it, never in its place. The issue-table generator and the fit-quality check also need OR-Tools and NumPy (`pip install -r requirements.txt`).

## Use

```
make ci                 # the test command: function checks, tile placement, floorplan and early checks
make bench              # all testbench runs, with the directed runs reload and workload_worst (make bench-one TEST=x for one)
make fourstate          # four-state reset simulation at the minimum power-on reset (fourstate-short-reset: one edge short, must fail)
make tile-final         # tile from synthesis to its final database, with its threshold-swap and scan_out port ECO stages
make tile-abstract      # the tile's LEF and Liberty (one corner a session) for the top
make top-final          # top from synthesis to its final database, with its ECO, fix and last ECO stages
make top-do-reroute     # the fix stage's full route alone, on its written database
make top-do-eco-final   # the last ECO alone, on sign-off's extraction and drop map (ECO_FINAL_SPEF_DIR, ECO_FINAL_IR_CSV)
make top-do-final       # the top's final stage alone (database and GDS), on the routed database after its last ECO
make signoff            # both levels from a clean build/, the whole signoff run of each, then the own checks
make handoff            # hand-off views into build/handoff/ from the final databases, with a manifest
make pin-order          # generated pin tables in doc/generated/
make pin-offset         # pin offset of every channel link (runs/pin_offset.txt)
make flat-timing        # flat timing of both levels by mode and class (runs/flat_timing.txt); clock-report
make hold-classes       # the tile's hold buffers by class
make pictures           # layout pictures of both routed levels into runs/
```

`build/` holds every generated file. It may be a link to a folder elsewhere; the repository never commits it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the spine (`rtl/top`), shared wrappers (`rtl/lib`) and behavioural models of the SRAMs and the clock-gate cell (`rtl/models`, simulation only) |
| `model/` | bit-exact reference model, the vector generator, the program table and the fit-quality check |
| `tb/` | self-checking top-level testbench, four-state reset simulation, unit benches |
| `tests/cases/` | vectors and bad inputs written by the project |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level, and the ECO stages |
| `scripts/` | issue-table scheduler, floorplan check, own checks, hand-off views and layout picture |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | table of runs, the record of each deciding run, report excerpts and the layout pictures |
