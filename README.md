# Norris-EKF

Norris-EKF is the extended-Kalman track fitter of an endcap track-trigger ASIC. It takes stubs for five disks and seeds from a track finder, fits each seed's helix through the five tilted disk planes with a fixed-point Kalman filter, and returns the fitted state, covariance diagonal and chi-square. The block `norris_ekf` holds eight hardened copies of the tile `ekf_tile` in two rows above a spine with seven SRAMs, built in ASAP7 with OpenROAD-flow-scripts for 1.06 GHz (943 ps).

![The top routed after its ECO: eight tiles in two rows above the spine and its seven SRAMs (run 053)](runs/norris_ekf_routed.png)

**Release 1.0 is commit 7964f1e, and it is not signed off.** `signoff run --release` at that commit gave SIGNOFF FAIL at both levels: `ekf_tile` 25 passed (rtl, clocks and electrical fail), `norris_ekf` 22 passed (equiv, rtl, routing, ir, slack, clocks, electrical and levels fail). The hand-off views of the release were made with `make handoff` from run 044's tile and run 046's top (`runs/handoff_manifest.txt`).

After release 1.0 both levels were built again from an empty `build/` (runs 050 and 051), with synthesis that keeps every RTL register. In run 053 the tile, with its spread clock leaves cut in two, signs off: **`ekf_tile` SIGNOFF PASS, 27 passed** (commit 8e9e820). The top's ECO was run again with the causes of run 051's misses removed, followed by a last hold stage on sign-off's extraction. Its whole sign-off gives **`norris_ekf` SIGNOFF OPEN, 26 passed**. Setup, hold in both modes, IR drop, DRC, LVS, the gate-level bench, rtl, equiv and levels pass. Three items stay open: port-register skew (64.9 ps against 47.2), one slew pin (472.1 ps against 320) and one router violation beside an SRAM pin. **The design is not signed off.** Every open item is in `signoff/pending` with its figure and cause.

The top's last stage now mends those three items and the tile clock pins' spread on sign-off's extraction before its hold repair (`flow/top/eco_mend.tcl`). Run 054 ran the first mends on run 053's routed top and routed them to no violation, but the machine was replaced during its sign-off, which left no verdict (`runs/054-top-mend.rst`). Run 055 then built both levels again from an empty `build/` with the committed files (`runs/055-clean-rebuild.rst`). The tile gave **SIGNOFF PASS, 27 passed** again, with every recorded figure equal to run 053's. The top was routed and its ECO routed to no violation. Its fix stage put the port registers within 39.4 ps of their mean and the tile pins within 8.4 ps in the flow's own view, and then fell back to routing every net again, which was stopped unfinished when the session landed. So the top has no sign-off verdict from run 055, and the top's figures below are still run 053's. The two levels were run one stage at a time, overlapped by hand, and not as one `make signoff`, which takes about 9 h 30 min here.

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
| Top setup, SS | 943 ps | +0.6 ps (stub4_valid to a clock gate's enable) | run 053, whole sign-off, f7dc907 |
| Top hold | met in every mode and corner | func +10.3 ps at FF; shift +35.5 ps at SS, +10.3 ps at FF | same |
| Top slew | at most 320 ps | 1 pin over at SS, 472.1 ps (wire24723/A) | same |
| Top port-register skew, clock slew | 47 ps; 60 ps | 64.9 ps at SS (243 of 682); 54.8 ps at TT | same |
| Top IR drop | 2% of the 3% (split) | 1.99% | same |
| Top LVS, gate-level bench, rtl, equiv, levels | pass | pass | same |
| Top DRC | clean | pass | same |
| Top routing | no violation | 1 (M4 end-of-line keep-out at stub buffer 3's read_data[62]) | same |
| Top power, workload | reported | 220.2 mW | same |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 pass; routing, clocks and electrical open | run 053, f7dc907 |
| Channels: pin offset | zero on every link, straight | 1562 of 1562 links at zero offset; 1 jogs | `make pin-offset` on run 053, f7dc907 |
| SLVT share | at most 28% per level | tile 4.81%, top 8.05% | `make slvt-share` on run 053, f7dc907 |
| Scan flush, four-state reset | every chain; pass | 4 tile and 16 top chains pass (run 053; the tile's 4 again in run 055); pass (RTL) | `make scan-flush-tile scan-flush-top` on run 053, f7dc907; `make scan-flush-tile` on run 055, 677e9e8; `make fourstate`, cf44ecd |
| Floorplan checks | all targets | pass at both levels (12 and 13 checks) | `make check-floorplan`, `check-floorplan-top`, run 053, f7dc907 |
| Flat timing, func SS | setup met across tile boundaries | met: all +11.9 ps, spine to tile +26.7 ps, tile to spine +146.8 ps, tile to tile +380.9 ps | `make flat-timing` on run 053, f7dc907 |
| Flat timing, func FF | hold met across tile boundaries | tile to spine -4.5 ps (23 endpoints, u_tile_r0_c1 to u_collector.entry[1]); tile to tile +2.2 ps, spine to tile +37.5 ps, within spine +10.3 ps, within tiles +9.6 ps | same |
| Flat timing, shift | setup at SS, hold at FF | setup met (+4592.3 ps at 10 ns); hold -4.5 ps at FF, the same 23 tile-to-spine endpoints as in func; within the spine +10.3 ps | same |
| Clock insertion and skew, slow | 595 ps (714 ps AXI), skew 100 ps, tile pins within 10 ps | top registers 585.5 ps, tiles 539.5 to 571.3 ps, SRAMs 552.5 ps, AXI 710.2 ps; skew 162.0 ps (AXI 100.5 ps); tile pins spread 30.6 ps; tiles' latest register 262.3 ps after the pin (260) | `make clock-report` on run 053, f7dc907 |

## Closed and open

Closed: the tile's whole sign-off (SIGNOFF PASS, run 053, and again in run 055 from an empty `build/`), with its clock pin slew; at the top, setup, hold in both modes, clock pin slew, IR drop, the scan_out buffers, DRC, LVS, the gate-level bench, rtl, equiv and levels (run 053); zero pin offset on every link, the scan flush of every chain at both levels, the SLVT share and the floorplan checks. Open, each in `signoff/pending` with its figure and cause: the top's port-register skew, one slew pin and one router violation (mended in the fix stage since run 054, not yet judged by sign-off); one jogging link; flat timing (run 053: hold -4.5 ps tile to spine, clock skew, tile pin spread, tile insertion and AXI skew); the reload interval and the fit-quality item.

Release 1.0 (commit 7964f1e) holds runs 044 and 046. Runs 050 to 055 came after it and are not part of the release. The tile's hand-off views were written again from run 055's final database into `build/handoff/` (its pin order table is unchanged); the top's were not written from run 053, and run 055's top has no final database yet. `make handoff` builds them from the final databases.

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
