# Norris-EKF

Norris-EKF is the extended-Kalman track fitter of an endcap track-trigger ASIC. It takes stubs for five disks and seeds from a track finder, fits each seed's helix through the five tilted disk planes with a fixed-point Kalman filter, and returns the fitted state, covariance diagonal and chi-square. The block `norris_ekf` holds eight hardened copies of the tile `ekf_tile` above a spine with seven SRAMs, built in ASAP7 with OpenROAD-flow-scripts for 1.06 GHz (943 ps).

Layout picture: not yet made (see the status below).

**Status: not signed off.** Both levels have been synthesised and placed on the planned floorplan. Clock trees, routing, GDS and the full sign-off run are the next work. Every open item is listed in `signoff/pending`.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps at SS, 0.63 V, 100 C | see runs/runs.csv | |
| Track interval, sustained workload | at most 10 cycles | 9.70 cycles | bench `+test=workload`, 1b6c5d4 |
| Fit latency, lone seed | at most 280 cycles | 268 cycles | bench `+test=latency`, 1b6c5d4 |
| Products per disk step | at most 96 | 94 | model/ekf_step.py |
| Tile cells | plan 26,000, bar 78,000 logic cells | 85,031 | run 004 |
| Top cells (own) | plan 16,000, bar 48,000 logic cells | 22,752 | run 002 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the spine (`rtl/top`), shared wrappers (`rtl/lib`) and behavioural models of the SRAMs and the clock-gate cell (`rtl/models`, simulation only) |
| `model/` | bit-exact reference model, the vector generator and the fit-quality check |
| `tb/` | self-checking top-level testbench, four-state reset simulation, unit benches |
| `tests/cases/` | vectors and bad inputs written by the project |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level |
| `scripts/` | issue-table scheduler and the floorplan check |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | table of runs and the record of each deciding run |

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS at both levels signs the design off. The issue-table generator also needs OR-Tools (`pip install -r requirements.txt`).

## Use

```
make ci                 # the test command: function checks, tile placement, floorplan and early checks
make bench              # all testbench runs
make fourstate          # four-state reset simulation
make tile-place         # tile through global and detailed placement
make top-place          # top through placement, on the tile's views
make signoff            # every level from a clean checkout to GDS, then the sign-off
```

`build/` holds every generated file. It may be a link to a folder elsewhere; the repository never commits it.
