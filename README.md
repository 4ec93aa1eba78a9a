# Norris-EKF

Norris-EKF is the extended-Kalman track fitter of an endcap track-trigger ASIC. It takes stubs for five disks and seeds from a track finder, fits each seed's helix through the five tilted disk planes with a fixed-point Kalman filter, and returns the fitted state, covariance diagonal and chi-square. The block `norris_ekf` holds eight hardened copies of the tile `ekf_tile` above a spine with seven SRAMs, built in ASAP7 with OpenROAD-flow-scripts for 1.06 GHz (943 ps).

![The top routed after its ECO: eight tile abstracts in two rows above the spine's wires and its seven SRAMs (run 040)](runs/norris_ekf_routed.png)

![The tile routed (run 039)](runs/ekf_tile_routed.png)

**Status: not signed off.** `make signoff` has not been run end to end from a clean checkout; its stages were run one by one this time. Both levels are routed with no router violation, have a GDS and have been through a whole `signoff run` (SIGNOFF FAIL at both). The tile routes clean in 1 h 33 min once a density screen spreads the engine's control at its centre during global placement and global route keeps 40% of M2 for pin access (run 039, commit 2ec4ec8, record `runs/039-tile-density-screen.rst`); its sign-off passes DRC, LVS (traced), IR drop, hold, power, the bench, coverage and mutants, and misses setup by 103 ps on the engine's operand selects, slew at 166 pins and clock slew at 2. The top went through its scripted ECO on the routed tile's views, with sign-off's own extraction (run 040, record `runs/040-top-eco.rst`): scan_in port buffers, port registers' clock balanced from their early side, 1098 hold buffers and a full reroute with no violation; its sign-off passes DRC, LVS, the gate-level bench, port buffers and functional hold at SS and TT, and misses setup (-136 ps on one reset path behind an ECO buffer), shift-mode hold on the AXI paths, slew, port skew and IR drop (6.8% at a stub buffer SRAM). The tile's own ECO stage stopped in its reroute (run 041). The gate-level runs found that the bench judged tracks during the first edges of power-on reset, which the interface leaves undefined; the bench now judges them from the fourth cycle (commit 4bf4eb8). The RTL is frozen at commit 51134a6 (specification, section 13), with the tile outline 167.4 x 111.78 um (run 018) and the die 708.426 x 299.97 um (run 024). Every open item is listed with its figure in `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Track interval, sustained workload | at most 10 cycles | 9.70 cycles | bench `+test=workload`, 4324730 |
| Fit latency, lone seed | at most 280 cycles | 268 cycles | bench `+test=latency`, 4324730 |
| Products per disk step | at most 96 | 94 | `model/ekf_step.py` |
| Tile setup slack at placement, SS | within 5% of 943 ps (-47 ps) | -3.0 ps, TNS -21 ps | run 018 |
| Top setup slack at placement, SS | within 5% of 943 ps (-47 ps) | -5.2 ps, TNS -5.2 ps | run 019 (tile views of run 018) |
| Tile outline | 3:2 at 58% of the placed tile | 167.4 x 111.78 um, 58.3%, all 12 floorplan targets met | run 018 |
| Top die | eight tiles, 10 um channels, spine on the south edge | 708.43 x 299.97 um, all 13 floorplan targets met | run 019 |
| Tile cells | plan 26,000 | 82,116 synthesised | run 018 |
| Top cells, own | plan 16,000 | 22,852 synthesised | run 019 |
| Testbench | every run passes | 15 of 15; the gate-level bench passes at both levels (24 of 24) | whole `signoff run` of runs 039 and 040 |
| CI | `make ci` passes from a clean clone | failed at a7a2d10 after 11 s (the levels script's `LEVELS` replaced the Makefile's list); fixed at f2ebdc8, where `make signoff-ci` passes at both levels; the whole `make ci` not rerun here | `.ci/run` |
| Coverage | 90% of lines and branches | passes | whole `signoff run` of runs 039 and 040 |
| Mutants | 26 of 30 and 14 of 20 | pass at both levels | whole `signoff run` of runs 039 and 040 |
| Tile setup slack at global route, SS | within 5% of 943 ps | -81.3 ps, TNS -1468 ps, no overflow (flow two-corner view) | run 039, 2ec4ec8 |
| Tile detailed route | no violation | 0 violations after 8 iterations, 1 h 33 min on 11 threads | run 039, 2ec4ec8 |
| Tile setup slack, routed, every mode and corner | at least 0 | -102.8 ps (func SS), 248 endpoints; output setup -10.3 ps | run 039, whole `signoff run`, a5a433f |
| Tile hold slack, routed | at least 0 | +6.8 ps (FF) | same run |
| Tile DRC, LVS, IR drop | clean; drop at most 1% | DRC pass (258 rules), LVS pass (traced; the kit has no deck), 0.33% | same run |
| Tile slew | at most 320 ps | 166 pins over at SS, worst 384 ps | same run |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 pass; rtl, slack, clocks, electrical fail | same run |
| Top setup slack at global route | within 5% of 943 ps | -105.4 ps, TNS -1901 ps (flow two-corner view, scan-shift paths at the core period), no overflow | run 036, f29abee |
| Top detailed route after the ECO | no violation | 0 violations after 5 iterations, 1 h 1 min on 6 threads | run 040, 7dd575b |
| Top setup slack, routed, every mode and corner | at least 0 | -135.6 ps (func SS, rst_n to core_open_axi), 56 endpoints | run 040, whole `signoff run`, 3c49de3 |
| Top hold slack, routed | at least 0 | func: SS and TT met, FF -4.0 ps (3 endpoints); shift: -227 ps (SS) on the AXI paths | same run |
| Top port skew (port registers' clock from their mean) | at most 47 ps | 67 ps at SS (98 ps before the ECO) | same run |
| Top IR drop | at most 2% | 6.78% (VDD), at a stub buffer SRAM | same run |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 pass (DRC, LVS, gatesim among them); equiv, rtl, structure, ir, slack, clocks, electrical, levels fail | same run |
| Scan shift simulation | every chain shifts | 4 tile chains and 16 top chains pass on the final netlists | runs 039 and 040 |
| Flat timing, both levels | setup at SS and hold at FF at least 0 | setup -248.7 ps (shift paths in the func SDC), hold -14.1 ps (tile-to-tile relay), 90 endpoints | `make flat-timing`, runs 039 and 040 |
| Clock tree (own report) | tile insertion at most 200 ps, tile pins within 10 ps, skew at most 100 ps | 257 ps, 62 ps, 191.5 ps at slow | `make clock-report`, same sessions |
| SLVT share, routed | at most 28% per level | tile 2.64%, top 3.64% | `make slvt-share`, runs 039 and 040 |

The tile holds three times the plan's estimate of cells. Six multipliers is the smallest count with an issue table (the scheduler proves that four has none), and the tile's outline follows the measured size (run 012, run 013). The die grows with it from the plan's 388 x 193 um.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the spine (`rtl/top`), shared wrappers (`rtl/lib`) and behavioural models of the SRAMs and the clock-gate cell (`rtl/models`, simulation only) |
| `model/` | bit-exact reference model, the vector generator, the program table and the fit-quality check |
| `tb/` | self-checking top-level testbench, four-state reset simulation, unit benches |
| `tests/cases/` | vectors and bad inputs written by the project |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level |
| `scripts/` | issue-table scheduler, floorplan check and layout picture |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | table of runs, the record of each deciding run and the layout pictures |

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS at both levels signs the design off. The issue-table generator and the fit-quality check also need OR-Tools and NumPy (`pip install -r requirements.txt`).

## Use

```
make ci                 # the test command: function checks, tile placement, floorplan and early checks
make bench              # all testbench runs
make fourstate          # four-state reset simulation
make tile-place         # tile through global and detailed placement
make top-place          # top through placement, on the tile's views
make top-eco            # the top's ECO on its routed database, after sign-off's extraction of it (top-eco-parasitics)
make tile-do-eco        # the tile's ECO stage (not yet in make tile-final: run 041)
make flat-timing        # flat timing of both final netlists with each copy's SPEF; clock-report, slvt-share
make pictures           # layout pictures of both routed levels into runs/ (pictures-placed: placed)
make signoff            # every level from a clean checkout to GDS, then the sign-off
```

`build/` holds every generated file. It may be a link to a folder elsewhere; the repository never commits it.
