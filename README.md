# Norris-EKF

Norris-EKF is the extended-Kalman track fitter of an endcap track-trigger ASIC. It takes stubs for five disks and seeds from a track finder, fits each seed's helix through the five tilted disk planes with a fixed-point Kalman filter, and returns the fitted state, covariance diagonal and chi-square. The block `norris_ekf` holds eight hardened copies of the tile `ekf_tile` in two rows above a spine with seven SRAMs, built in ASAP7 with OpenROAD-flow-scripts for 1.06 GHz (943 ps).

![The top routed after its ECO: eight tiles in two rows above the spine and its seven SRAMs (run 051)](runs/norris_ekf_routed.png)

**Release 1.0 is commit 7964f1e, and it is not signed off.** `signoff run --release` at that commit gave SIGNOFF FAIL at both levels: `ekf_tile` 25 passed (rtl, clocks and electrical fail), `norris_ekf` 22 passed (equiv, rtl, routing, ir, slack, clocks, electrical and levels fail). The hand-off views of the release were made with `make handoff` from run 044's tile and run 046's top (`runs/handoff_manifest.txt`).

Both levels were built again from an empty `build/` after release 1.0 (runs 050 and 051), with synthesis that keeps every RTL register. The tile's whole sign-off (run 050) is SIGNOFF OPEN: 26 checks pass, rtl and slew among them, and clock pin slew at TT (84.9 ps at 16 pins against 60) is the one open item. Cutting spread clock leaves in two (run 052, committed) brings that pin to 38.7 ps at SS in the global-route estimate, but that tree has not been routed. The top (run 051) was checked with every layout check of sign-off, drc in a run of its own, which gives no verdict: DRC, LVS, the gate-level bench, rtl and equiv pass, and setup (-20.1 ps), shift-mode hold, port-register skew, IR drop on VSS, one router violation and one slew pin stay open. The stages were run one by one from the committed scripts, not as one `make signoff`. Every open item is in `signoff/pending` with its figure and cause.

## Targets and measured results

Each figure names the run and commit that made it. Earlier figures are in `runs/results-before-1.0.md`, the run table in `runs/runs.csv`, and the records of the deciding runs beside it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Track interval, sustained workload | at most 10 cycles | 9.70 cycles (11.06 across a stub buffer reload at an event boundary, a listed miss) | bench, sign-off of run 046, 06dd06c |
| Fit latency, lone seed | at most 280 cycles | 268 cycles | same |
| Tile clock, SS | 943 ps, setup and hold met in every mode and corner | setup +16.5 ps at SS, hold +8.3 ps at FF | run 050, whole sign-off, d94d648 |
| Tile slew | at most 320 ps | none over | same |
| Tile clock pin slew | at most 60 ps | 84.9 ps at TT at 16 pins (38.7 ps at SS in the global-route estimate of run 052's tree, not routed) | same; run 052, ecde78e |
| Tile DRC, LVS, IR drop | clean; 1% of the 3% | pass; 0.38% | run 050, d94d648 |
| Tile rtl and equiv checks | pass | pass (every RTL register kept by synthesis) | same |
| Tile power, workload | reported | 19.0 mW | same |
| Tile clock insertion | at most 260 ps (split of 595 ps) | 214.5 ps mean at SS, skew 76.9 ps | same |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 pass; clocks open | run 050, d94d648 |
| Top setup, SS | 943 ps | -20.1 ps, 3 endpoints (stub2_valid to a clock gate's enable) | run 051, sign-off without its drc check, ecde78e |
| Top hold | met in every mode and corner | func +10.8 ps at FF; shift -112.6 ps at SS, -84.0 ps at FF (AXI reset and inputs, about 50 endpoints) | same |
| Top slew | at most 320 ps | 1 pin over at SS, 468 ps (wire24726/A); 3 scan_out ports without a buffer | same |
| Top port-register skew, clock slew | 47 ps; 60 ps | 87.9 ps at SS (341 of 682); 73.3 ps at TT at 3 pins | same |
| Top IR drop | 2% of the 3% (split) | 2.38% VSS (VDD passes) | same |
| Top LVS, gate-level bench, rtl, equiv | pass | pass | same |
| Top DRC | clean | pass (the deck on 426 of 2130 windows) | run 051, `signoff run --only drc`, 3c05556 |
| Top routing | no violation | 1 (M4 end-of-line keep-out at stub buffer 3's read_data[60]) | run 051, ecde78e |
| Top power, workload | reported | 219.5 mW | same |
| Top whole sign-off | SIGNOFF PASS | not run on run 051; the run without drc gives no verdict: 13 pass, slack, clocks, ir, routing and electrical open | same |
| Channels: pin offset | zero on every link, straight | 1562 of 1562 links at zero offset; 1 jogs | `make pin-offset` on run 051, ecde78e |
| SLVT share | at most 28% per level | tile 3.61%, top 5.54% | `make slvt-share`, runs 044 and 046, 06dd06c |
| Scan flush, four-state reset | every chain; pass | 4 tile and 16 top chains pass; pass | `make scan-flush-tile scan-flush-top fourstate`, runs 044 and 046, 06dd06c |
| Floorplan checks | all targets | pass at both levels (12 and 13 checks) | `make check-floorplan`, `check-floorplan-top`, runs 050 and 051, ecde78e |
| Flat timing, func SS | setup met across tile boundaries | tile to tile +395.3 ps, tile to spine +112.9 ps, spine to tile -49.4 ps (core reset to u_tile_r1_c2), within tiles +22.7 ps | `make flat-timing`, runs 044 and 046, b2dec11 (func) and 874f7af (shift) |
| Flat timing, func FF | hold met across tile boundaries | tile to tile +2.7 ps, tile to spine -0.4 ps (1 endpoint), spine to tile +25.6 ps, within spine -2.7 ps, within tiles +9.8 ps | same |
| Flat timing, shift | setup at SS, hold at FF | setup met (+4613.9 ps at 10 ns); hold -96.0 ps at FF on the AXI inputs (75 endpoints in the spine), tile to spine -0.4 ps | same |
| Clock insertion and skew, slow | 595 ps (714 ps AXI), skew 100 ps, tile pins within 10 ps | top registers 655.9 ps, tiles 503.3 to 542.4 ps, SRAMs 582.2 ps; AXI 874.4 ps; skew 231.3 ps; tile pins 259.8 to 298.2 ps (37.0 ps) | same |

## Closed and open

Closed: the tile's setup, hold, slew, rtl and equiv checks and its hold buffers after the tree (3,061 against 10,043, run 050), the top's rtl and equiv checks and its func-mode hold (run 051), LVS at both levels, zero pin offset on every link, the scan flush of every tile chain, the SLVT share and the floorplan checks. Open, each in `signoff/pending` with its figure and cause: the tile's clock pin slew; the top's setup at three clock-gate enables, shift-mode hold on the AXI inputs, one slew pin and three unbuffered scan outputs, port-register skew and clock pin slew, IR drop on VSS, one router violation and the levels check; one jogging link; flat timing (last run on runs 044 and 046); the reload interval and the fit-quality item.

Release 1.0 (commit 7964f1e) holds runs 044 and 046. Runs 050 to 052 came after it and are not part of the release; the hand-off views, flat timing and the top's whole sign-off were not made again on them.

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command. `signoff` is the project's sign-off: only a run that ends in SIGNOFF PASS at both levels signs the design off, and the project's own checks (`make signoff` runs them after it) stand beside it, never in its place. The issue-table generator and the fit-quality check also need OR-Tools and NumPy (`pip install -r requirements.txt`).

## Use

```
make ci                 # the test command: function checks, tile placement, floorplan and early checks
make bench              # all testbench runs (make bench-one TEST=reload for one)
make fourstate          # four-state reset simulation
make tile-final         # tile from synthesis to its final database, with its threshold-swap ECO
make tile-abstract      # the tile's LEF and Liberty (one corner a session) for the top
make top-final          # top from synthesis to its final database, with its ECO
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
