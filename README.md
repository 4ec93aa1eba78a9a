# Norris-EKF

Norris-EKF is the extended-Kalman track fitter of an endcap track-trigger ASIC. It takes stubs for five disks and seeds from a track finder, fits each seed's helix through the five tilted disk planes with a fixed-point Kalman filter, and returns the fitted state, covariance diagonal and chi-square. The block `norris_ekf` holds eight hardened copies of the tile `ekf_tile` in two rows above a spine with seven SRAMs, built in ASAP7 with OpenROAD-flow-scripts for 1.06 GHz (943 ps).

![The top routed: eight tiles in two rows above the spine and its seven SRAMs (run 061, final database after the last ECO, 5221ce5)](runs/norris_ekf_routed.png)

**Status: not signed off.** The requirements define the design as signed off when one `make signoff` run from a clean checkout gives SIGNOFF PASS at every level and the project's own scripts pass. That run has not been made, and the clock report misses three of its bars, so the design is not signed off by that definition. What has been run, on the design as it stands (the frozen RTL with the three changes listed in specification section 13): `signoff` gives SIGNOFF PASS at both levels, `ekf_tile` with 27 passed (run 061, on the tile's database of run 059) and `norris_ekf` with 29 passed (run 061, on the final database after three more rounds of the last ECO, flow scripts of 5221ce5). Of the project's own checks on those databases, flat timing meets setup and hold across every boundary in both modes and every tile link crosses its channel straight; the clock report misses three bars, all listed in `signoff/pending`: the clock's skew at SS (131.0 ps; 90.6 ps at FF), the AXI clock's skew at SS (106.6 ps), both against 100 ps, and the tile clock pins' spread at FF (10.7 ps against 10). Each is under the figure listed for release 1.1 (146.4, 109.7 and 11.5 ps). No release has been cut from it. Release 1.1 (commit 332d530) is the last release, and its RTL lacks those three changes.

The throughput goal of 10 cycles per track is missed. The widest arrangement found of the sustained workload gives 10.93 cycles per track, and a stub buffer reload at an event boundary gives 13.66. Both are listed in `signoff/pending`.

## Targets and measured results

The "Current design" column gives figures of the design as it stands. The "Release 1.1" column gives those of release 1.1, whose RTL lacks the three changes and whose channels were up to 10.098 um wide. Each figure names its run and commit. The run table is `runs/runs.csv`, with the records of the deciding runs beside it, and earlier figures are in `runs/results-before-1.0.md`.

| Target | Specification | Current design | Release 1.1 |
|---|---|---|---|
| Track interval, sustained workload | at most 10 cycles | **10.93 cycles**, the widest of about 38,900 arrangements of the workload (a listed miss); 9.70 for the bench's workload vector | 9.70 for the workload vector (run 046, 06dd06c); not searched |
| Track interval across a stub buffer reload | at most 10 cycles | **13.66 cycles**, the widest of about 41,000 instances (a listed miss) | 13.66 cycles: the search ran on its RTL (00584c7) |
| Fit latency, lone seed | at most 280 cycles | 268 cycles | 268 cycles |
| Tile whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 passed (run 061, at 9d1bcde, on run 059's database; run 059, 4a18068) | SIGNOFF PASS, 27 passed (run 053, 8e9e820; run 055, 677e9e8) |
| Tile clock, 943 ps | setup and hold met in every mode and corner | setup +17.7 ps at SS, hold +9.7 ps at FF (run 061, 9d1bcde) | setup +20.6 ps, hold +5.9 ps (run 053) |
| Tile power, workload | reported | 19.06 mW (run 061, 9d1bcde) | 19.1 mW |
| Tile electrical, DRC, LVS, IR drop, equivalence, mutants | pass | pass; IR drop 0.41% VDD, 0.34% VSS (run 061, 9d1bcde) | pass (run 053) |
| Tile clock insertion | at most 260 ps (split of 595 ps) | latest register 239.6 ps after the tile's clock pin, every tile (`make clock-report` on the final top, run 061, 5221ce5) | 214.2 ps mean at SS, skew 81.2 ps; latest register 262.3 ps after the pin (`make clock-report`, run 053) |
| Top detailed route | no violation | 0 violations after each round of the last ECO (run 061; routes of 529, 13, 6, 0 violations at ff3a2f6, then 136, 3, 1, 0 at 3b62102, then 6, 0 at 5221ce5) | 0 violations on 43,284 nets (run 057) |
| Top whole sign-off | SIGNOFF PASS | **SIGNOFF PASS, 29 passed** (run 061, at 5221ce5, final database after the last ECO's third round of run 061, flow scripts of 5221ce5); the first round's database failed the drop check (2.02%) and the second's hold (-38.0 ps at three scan inputs) | SIGNOFF PASS, 29 passed (run 057, 320c597); `--release` 30 passed (332d530) |
| Top clock, 943 ps | setup and hold met in every mode and corner | setup +8.5 ps at SS (func), hold +8.0 ps at FF (func and shift), in every mode and corner (run 061, 5221ce5) | setup +2.3 ps at SS, hold +5.5 ps at FF (run 057) |
| Top slew, port-register skew, clock slew, IR drop | 320 ps; 47 ps; 60 ps; 2% | none over; every port register within the bound (35.7 ps at SS; clocks 13 of 13); 53.9 ps; 1.91% VDD, 1.85% VSS (run 061, 5221ce5) | none over; 41.8 ps; 57.1 ps; 1.92% VDD, 1.85% VSS (run 057) |
| Top power, workload | reported | 220.1 mW (run 061, 5221ce5) | 220.8 mW (run 057) |
| Top mutants, coverage | 85% and 70% caught | 86.7% of mutants and 75.0% of control mutants caught; lines 99.2%, branches 99.0% (run 061, 5221ce5) | 26 of 30 and 15 of 20; lines 99.2%, branches 99.0% (run 057) |
| Channel widths | at most 10 um | 9.432 um between columns, 9.948 um between rows, 9.906 um above the spine (`make check-floorplan-top`, run 058, 2bcb65d) | 10.008, 9.948 and 10.098 um |
| Floorplan checks | all targets | tile 12 of 12 (run 058), top 16 of 16 on the placed top (run 058, 2bcb65d; run 060, 5365eb9) | pass (runs 055 and 057) |
| Four-state reset | no unknown control output after the minimum power-on reset | pass with seven edges (`make fourstate`, 05c359d) | pass with 16 edges (`make fourstate`, cf44ecd); its RTL has no stage that stretches the reset |
| Scan flush | every chain | tile: 4 chains of 9,978 flops pass (`make scan-flush-tile`, run 059, 4cc4d1b); top: 16 chains pass, with their lockup latches into the AXI domain (`make scan-flush-top` on the final netlist, run 061, 5221ce5) | pass at both levels (runs 055 and 057) |
| Flat timing | setup and hold met across every boundary, both modes | met in both modes: setup +7.4 ps at SS, hold +2.0 ps at FF (a tile output into the collector) (`make flat-timing`, run 061, 5221ce5) | met; tile to spine hold +4.3 ps at FF (run 057, 320c597) |
| Clock skew, tiles and top | at most 100 ps | **131.0 ps at SS** (a listed miss; 97.6 ps on the first round's database, run 061, ff3a2f6), 90.6 ps at FF; AXI skew **106.6 ps** at SS (listed); tile clock pins 7.8 ps at SS and **10.7 ps at FF** against 10 (listed); every insertion met (`make clock-report`, run 061, 5221ce5) | 146.4 ps at SS, 109.1 ps at FF; AXI 109.7 ps; tile pins 11.5 ps at FF (run 057) |
| Tile links straight, pins aligned | every link | 1,562 of 1,562 links straight, all at zero offset (`make pin-offset`, run 061, 5221ce5) | 1,561 of 1,562 straight (run 057, 320c597) |
| SLVT share | at most 28% | 4.45% of the top's cells and 4.76% of the tile's (`make slvt-share`, run 061, 5221ce5) | as listed in `signoff/pending` (run 057) |

## Closed and open

Closed on the current design: the tile's whole sign-off (runs 059 and 061); the four-state simulation at the documented power-on reset; the floorplan checks of the placed top; the top's whole sign-off (run 061); flat timing across every boundary in both modes, with the lockup latches and clock gates fed by a tile now repaired with the tiles' hold margin; the tile links, every one straight; the SLVT share at both levels.

Open, each in `signoff/pending` with its figure: the sustained workload's interval (10.93 cycles) and the reload interval (13.66 cycles), both throughput misses; the fit-quality item; and the clock report's three misses: the clock's skew at SS (131.0 ps, which the last ECO's first round had brought to 97.6 ps before its second round moved two clock buffers above the collector's registers out of a static drop), the AXI skew at SS (106.6 ps) and the tile clock pins' spread at FF (10.7 ps).

Not done: one `make signoff` run from a clean checkout, and `make top-final` from a clean build, whose last ECO now runs three rounds (`top-eco-final`, `top-eco-final-2` with its own drop map, `top-eco-final-3` with no clock buffer move and a hold repair margin of 8 ps); run 061 ran those three rounds by hand on run 060's final database, with sign-off's extraction and drop map on the command line as `runs/061-top-skew-links-eco.rst` gives them. `.ci/run` has not been run on the landing commit: its last run passed on a clone of 1997592, and the commits since change the last ECO's scripts and settings, flow targets after routing, documents and run records; of the top, `make ci` runs synthesis and the early checks only. The hand-given inputs of release 1.1's last ECO rounds (sign-off's extraction from a snapshot, `ECO_FINAL_IR_DROP=2.0` on the command line) ran with the scripts of commit 00584c7, and those of run 060's second round with the scripts of 559f2ee.

## Release

**Release 1.1 is commit 332d530, and it is signed off at both levels.** `signoff run --release` gave SIGNOFF PASS at `norris_ekf` with 30 passed (run 057, at 332d530, on the final database of commit 320c597) and at `ekf_tile` with 28 passed (run 057, at a60effa, whose tile inputs equal 332d530's: the two commits differ only in `runs/runs.csv` and one test input). Its hand-off views are those that `runs/handoff_manifest.txt` lists at that commit: the tile from run 055, the top from run 057; the manifest now lists the views of run 061. Its RTL is the frozen RTL, without the three changes of specification section 13, and its channels are up to 10.098 um wide. Release 1.0 (commit 7964f1e, runs 044 and 046) was not signed off.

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
