# Norris-EKF

Norris-EKF is the extended-Kalman track fitter of an endcap track-trigger ASIC. It takes stubs for five disks and seeds from a track finder, fits each seed's helix through the five tilted disk planes with a fixed-point Kalman filter, and returns the fitted state, covariance diagonal and chi-square. The block `norris_ekf` holds eight hardened copies of the tile `ekf_tile` in two rows above a spine with seven SRAMs, built in ASAP7 with OpenROAD-flow-scripts for 1.06 GHz (943 ps).

![The top routed after its ECO: eight tiles in two rows above the spine and its seven SRAMs (run 046)](runs/norris_ekf_routed.png)

**Release 1.0 is commit 7964f1e, and it is not signed off.** `signoff run --release` at that commit gave SIGNOFF FAIL at both levels: `ekf_tile` 25 passed (rtl, clocks and electrical fail), `norris_ekf` 22 passed (equiv, rtl, routing, ir, slack, clocks, electrical and levels fail). The hand-off views of the release were made with `make handoff` from run 044's tile and run 046's top (`runs/handoff_manifest.txt`).

Both levels are placed, clocked, routed and repaired at full size, with a GDS each. The tile (run 044) passes 24 of sign-off's checks, setup and hold in every mode and corner among them, and fails rtl, clocks and electrical. The top (run 046, its ECO on the routed tile's views) passes 21, LVS, DRC, the gate-level bench and power among them, and fails slack, electrical, clocks, IR drop, equiv, rtl, routing and levels. The stages were run one by one from the committed scripts, not as one `make signoff` from an empty `build/`. Every open item is listed in `signoff/pending` with its figure and cause.

## Targets and measured results

Each figure names the run and commit that made it. Earlier figures are in `runs/results-before-1.0.md`, the run table in `runs/runs.csv`, and the records of the deciding runs beside it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Track interval, sustained workload | at most 10 cycles | 9.70 cycles (11.06 across a stub buffer reload at an event boundary, a listed miss) | bench, sign-off of run 046, 06dd06c |
| Fit latency, lone seed | at most 280 cycles | 268 cycles | same |
| Tile clock, SS | 943 ps, setup and hold met in every mode and corner | setup +17.4 ps, hold +8.0 ps | run 044, whole sign-off, 9bbfa42 |
| Tile slew | at most 320 ps | 4 pins over at SS, worst 348 ps | same |
| Tile clock pin slew | at most 60 ps | 95.2 ps at TT at 1 pin | same |
| Tile DRC, LVS, IR drop | clean; 1% of the 3% | pass | same |
| Tile power, workload | reported | 19.3 mW | same |
| Tile clock insertion | at most 260 ps (split of 595 ps) | 158.8 to 235.1 ps at slow | run 044 slow view, 9bbfa42 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 pass; rtl, clocks, electrical fail | run 044, 9bbfa42 |
| Top setup, SS | 943 ps | -276.4 ps, 301 endpoints (collector track_data, behind hold delay cells) | run 046, whole sign-off, 06dd06c |
| Top hold | met in every mode and corner | func -2.7 ps at FF (1 endpoint); shift -203.8 ps at SS (AXI clock gates' enables) | same |
| Top slew | at most 320 ps | 45 pins over at SS, worst 670 ps (AXI clock gate's output wire) | same |
| Top port-register skew, clock slew | 47 ps; 60 ps | 133.6 ps at SS; 92.1 ps at TT at 2 pins | same |
| Top IR drop | 2% of the 3% (split) | 3.13% VDD, 2.49% VSS | same |
| Top DRC, LVS, gate-level bench | clean, pass | pass (DRC on 426 of 2130 windows) | same |
| Top routing | no violation | 1 (M4 end-of-line keep-out at stub buffer 2's read_data[60]) | same |
| Top power, workload | reported | 222.3 mW | same |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 pass; slack, electrical, clocks, ir, equiv, rtl, routing, levels fail | same |
| Channels: pin offset | zero on every link, straight | 1562 of 1562 links at zero offset; 213 jog | `make pin-offset` on run 046, 06dd06c |
| SLVT share | at most 28% per level | tile 3.61%, top 5.54% | `make slvt-share`, runs 044 and 046, 06dd06c |
| Scan flush, four-state reset | every chain; pass | 4 tile and 16 top chains pass; pass | `make scan-flush-tile scan-flush-top fourstate`, runs 044 and 046, 06dd06c |
| Floorplan checks | all targets | pass at both levels | `make check-floorplan`, `check-floorplan-top`, runs 044 and 045, 9bbfa42 |
| Flat timing, func SS | setup met across tile boundaries | tile to tile +395.3 ps, tile to spine +112.9 ps, spine to tile -49.4 ps (core reset to u_tile_r1_c2), within tiles +22.7 ps | `make flat-timing`, runs 044 and 046, b2dec11 (func) and 874f7af (shift) |
| Flat timing, func FF | hold met across tile boundaries | tile to tile +2.7 ps, tile to spine -0.4 ps (1 endpoint), spine to tile +25.6 ps, within spine -2.7 ps, within tiles +9.8 ps | same |
| Flat timing, shift | setup at SS, hold at FF | setup met (+4613.9 ps at 10 ns); hold -96.0 ps at FF on the AXI inputs (75 endpoints in the spine), tile to spine -0.4 ps | same |
| Clock insertion and skew, slow | 595 ps (714 ps AXI), skew 100 ps, tile pins within 10 ps | top registers 655.9 ps, tiles 503.3 to 542.4 ps, SRAMs 582.2 ps; AXI 874.4 ps; skew 231.3 ps; tile pins 259.8 to 298.2 ps (37.0 ps) | same |

## Closed and open

Closed: the tile's setup and hold, the top's pre-ECO extraction (hand-built clock nets renamed), LVS and DRC at both levels, pin offset on every link, the scan flush of every chain, the four-state run and the SLVT share. Open, each in `signoff/pending` with its figure and cause: the tile's rtl, clock slew and slew items; the top's setup and hold (delay cells from the fast-corner hold repair, the merged AXI clock gate), slew, port-register skew, IR drop, rtl and equiv (flop names lost in synthesis, the tiles' scan_in pins), one router violation and the levels check; straight crossing of 213 links; flat timing; hold buffers on scan hops; the reload interval and the fit-quality item.

The commits after release 1.0 prepare the next build and are not part of the release. The tile taken to global route with synthesis keeping the flops' names, scan chains ordered by clock gate and buffers beside remote clock sinks (run 047) has 2,847 hold buffers after its tree instead of 10,043, meets setup at global route (+23.9 ps), and its rtl check falls from 3,840 to 2,614 registers. The top's grid now keeps the tile links' tracks clear (run 048, to the floorplan only). The top's ECO with the port balance corrected (run 049) needs 15 port delay buffers instead of 175 and 14 hold buffers instead of 1,365, but its route was ended by the out-of-memory killer and has no sign-off.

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
