# Norris-EKF

Norris-EKF is the extended-Kalman track fitter of an endcap track-trigger ASIC. It takes stubs for five disks and seeds from a track finder, fits each seed's helix through the five tilted disk planes with a fixed-point Kalman filter, and returns the fitted state, covariance diagonal and chi-square. The block `norris_ekf` holds eight hardened copies of the tile `ekf_tile` in two rows above a spine with seven SRAMs, built in ASAP7 with OpenROAD-flow-scripts for 1.06 GHz (943 ps).

![The top routed after its fix stage and full route: eight tiles in two rows above the spine and its seven SRAMs (run 056, e6b2c81)](runs/norris_ekf_routed.png)

**Release 1.0 is commit 7964f1e, and it is not signed off.** `signoff run --release` at that commit gave SIGNOFF FAIL at both levels: `ekf_tile` 25 passed (rtl, clocks and electrical fail), `norris_ekf` 22 passed (equiv, rtl, routing, ir, slack, clocks, electrical and levels fail). The hand-off views of the release were made with `make handoff` from run 044's tile and run 046's top (`runs/handoff_manifest.txt`).

After release 1.0 both levels were built again from an empty `build/` (runs 050 and 051), with synthesis that keeps every RTL register. The tile signs off: **`ekf_tile` SIGNOFF PASS, 27 passed** (run 053, commit 8e9e820, and again from an empty `build/` in run 055, 677e9e8, with every recorded figure the same).

**The top is not signed off, and so the design is not.** Its last whole sign-off is run 056's (commit e6b2c81, `runs/056-top-last-eco.rst`): **`norris_ekf` SIGNOFF FAIL, 24 passed**. The fix stage's mends of runs 054 and 055, routed in full in run 056, closed the three items that run 053 left open: the port registers' skew (43.4 ps against 47.2), the slew limit (no pin over 320 ps) and the router's checker (no violation). DRC, LVS, levels, equiv, rtl, the gate-level bench and hold in both modes pass. The full route brought three new misses: setup -72.3 ps at SS (37 endpoints behind one hold buffer that also drove a register's functional loads, and one lockup latch's path), clock pin slew 64.5 ps at TT at two lockup latches (limit 60), and a static drop of 2.53% at one clock buffer (limit 2%). The routing and electrical checks fail only because their pending rows are now stale; the rows are removed. A last ECO stage (`flow/top/eco_final.tcl`, `make top-do-eco-final`) mends them on sign-off's extraction and routes only the changed nets. After it, a partial sign-off (every check but drc and mutants, commit 45fdc47) passes clocks, routing, electrical, LVS, equiv and VDD drop, and reads three small misses: setup -2.9 ps at one lockup latch's path, hold -2.2 ps at FF on one reset path into a scan input, and 2.01% on VSS at another clock buffer. A second round of the stage (commit ef1490f) then closed all three in a partial sign-off of 14 checks: **every check that was run passes** (setup +1.7 ps, hold +5.6 ps, clock pin slew 57.1 ps, drop 1.98% VDD and 1.85% VSS, no router violation). DRC, LVS, the benches, rtl and levels were not run on that database, and no whole sign-off was made of it, so the top is still not signed off. Every open item is in `signoff/pending` or in the table below.

## Targets and measured results

Each figure names the run and commit that made it. Earlier figures are in `runs/results-before-1.0.md`, the run table in `runs/runs.csv`, and the records of the deciding runs beside it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Track interval, sustained workload | at most 10 cycles | 9.70 cycles (11.06 across a stub buffer reload at an event boundary, a listed miss) | bench, sign-off of run 046, 06dd06c |
| Fit latency, lone seed | at most 280 cycles | 268 cycles | same |
| Tile clock, SS | 943 ps, setup and hold met in every mode and corner | setup +20.6 ps at SS, hold +5.9 ps at FF | run 053, whole sign-off, 8e9e820 |
| Tile slew | at most 320 ps | none over | same |
| Tile clock pin slew | at most 60 ps | 34.0 ps at TT | same |
| Tile DRC, LVS, IR drop | clean; 1% of the 3% | pass; 0.38% | same |
| Tile rtl and equiv checks | pass | pass (every RTL register kept by synthesis) | same |
| Tile power, workload | reported | 19.1 mW | same |
| Tile clock insertion | at most 260 ps (split of 595 ps) | 214.2 ps mean at SS, skew 81.2 ps (flat: latest register 262.3 ps after the pin, a miss of 2.3 ps) | same; `make clock-report` on run 053, f7dc907 |
| Tile whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 pass | run 053, 8e9e820; again from an empty `build/` in run 055, 677e9e8, with every recorded figure the same |
| Top setup, SS | 943 ps | **-72.3 ps**, 38 endpoints: 37 from u_feeder.seed[123] behind hold buffer hold23043, 1 lockup latch half-cycle path at -10.7 ps (run 053: +0.6 ps) | run 056, whole sign-off, e6b2c81 |
| Top hold | met in every mode and corner | met: worst +4.8 ps (shift FF), func +15.4 ps at FF | same |
| Top slew | at most 320 ps | none over; worst 277.6 ps at SS | same |
| Top port-register skew, clock slew | 47 ps; 60 ps | 43.4 ps at SS (0 of 679 over; AXI 64.2 ps against 94.3); **64.5 ps at TT** at scan_lockup_0 and 1 | same |
| Top IR drop | 2% of the 3% (split) | **2.53%** VDD, 2.25% VSS, at clkbuf_3_6_1_clk near an M1 rail's dead end (run 053: 1.99%) | same |
| Top LVS, gate-level bench, rtl, equiv, levels | pass | pass | same |
| Top DRC | clean | pass | same |
| Top routing | no violation | 0 violations, no open or short | same |
| Top power, workload | reported | 220.75 mW | same |
| Top whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 24 pass; failed: slack, ir, and routing and electrical on stale pending rows only; open: clocks | run 056, e6b2c81 |
| Top after the last ECO | SIGNOFF PASS | partial sign-off (all but drc and mutants): FAIL, 23 pass; setup -2.9 ps, hold -2.2 ps at FF, VSS drop 2.01%; clocks, routing, electrical, VDD drop, LVS, equiv, levels pass | run 056, 45fdc47 |
| Top after the last ECO, second round | SIGNOFF PASS | partial sign-off (14 checks): PARTIAL, 14 of 14 pass: setup +1.7 ps, hold +5.6 ps, clock pin slew 57.1 ps, drop 1.98% / 1.85%, 0 router violations; DRC, LVS, benches, rtl, levels not run | run 056, ef1490f |
| Channels: pin offset | zero on every link, straight | 1562 of 1562 links at zero offset; 1 jogs (relay_data[363]) | `make pin-offset` on run 056, e6b2c81 |
| SLVT share | at most 28% per level | tile 4.81%, top 5.23% | `make slvt-share` on run 056, e6b2c81 |
| Scan flush, four-state reset | every chain; pass | 16 top chains of 5,337 flops pass (run 056); 4 tile chains pass (run 055); pass (RTL) | `make scan-flush-top` on run 056, e6b2c81; `make scan-flush-tile` on run 055, 677e9e8; `make fourstate`, cf44ecd |
| Floorplan checks | all targets | pass at both levels (12 and 13 checks) | `make check-floorplan` on run 055, 677e9e8; `make check-floorplan-top` on run 056, e6b2c81 |
| Flat timing, func SS | setup met across tile boundaries | met across every boundary: spine to tile +14.1 ps, tile to spine +107.6 ps, tile to tile +380.9 ps; within the spine -72.3 ps (the top's own setup miss) | `make flat-timing`, `make clock-report` on run 056 before its last ECO, e6b2c81 |
| Flat timing, func FF | hold met across tile boundaries | met: tile to spine +0.1 ps (run 053: -4.5 ps), tile to tile +22.2 ps, spine to tile +36.3 ps, within spine +4.8 ps, within tiles +9.6 ps | same |
| Flat timing, shift | setup at SS, hold at FF | setup met (+4517.8 ps at 10 ns); hold met, +0.1 ps tile to spine | same |
| Clock insertion and skew | 595 ps (714 ps AXI), skew 100 ps, tile pins within 10 ps | at slow: top registers 587.3 ps, tiles 554.8 to 563.5 ps, SRAMs 537.7 ps, AXI 684.9 ps; skew **167.6 ps** (120.2 ps at fast; latest at scan_lockup_0), AXI skew **109.7 ps**; tile pins spread 7.2 ps at slow, **11.5 ps at fast** (run 053: 30.6); tiles' latest register **262.3 ps** after the pin (260) | same |

## Closed and open

Closed: the tile's whole sign-off (SIGNOFF PASS, runs 053 and 055); at the top, hold in both modes, the slew and capacitance limits, the port registers' skew, the router's checker, DRC, LVS, the gate-level bench, rtl, equiv and levels (run 056); the scan flush of every chain at both levels, the SLVT share, the floorplan checks, the tile clock pins' spread (7.2 ps in flat timing) and flat hold across the tile boundaries (run 056).

Open at the top: a whole sign-off of run 056's last database, on which the 14 checks that were run pass (setup, hold, clocks, drop, routing, electrical) and DRC, LVS, the benches, rtl and levels were not run; one jogging link; in flat timing the clock skew across tiles and top, the AXI clock's skew and the tiles' latest register 2.3 ps over its 260 ps share; the reload interval and the fit-quality item. Each pending item is in `signoff/pending` with its figure and cause.

Release 1.0 (commit 7964f1e) holds runs 044 and 046. Runs 050 to 056 came after it and are not part of any release. The tile's hand-off views were written again from run 055's final database into `build/handoff/` (its pin order table is unchanged); the top's were not written from runs 053 to 056. `make handoff` builds them from the final databases.

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command. `signoff` is the project's sign-off: only a run that ends in SIGNOFF PASS at both levels signs the design off, and the project's own checks (`make signoff` runs them after it) stand beside it, never in its place. The issue-table generator and the fit-quality check also need OR-Tools and NumPy (`pip install -r requirements.txt`).

## Use

```
make ci                 # the test command: function checks, tile placement, floorplan and early checks
make bench              # all testbench runs (make bench-one TEST=reload for one)
make fourstate          # four-state reset simulation
make tile-final         # tile from synthesis to its final database, with its threshold-swap ECO
make tile-abstract      # the tile's LEF and Liberty (one corner a session) for the top
make top-final          # top from synthesis to its final database, with its ECO, fix and last ECO stages
make top-do-reroute     # the fix stage's full route alone, on its written database
make top-do-eco-final   # the last ECO alone, on sign-off's extraction and drop map (ECO_FINAL_SPEF_DIR, ECO_FINAL_IR_CSV)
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
