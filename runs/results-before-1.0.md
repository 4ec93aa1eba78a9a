# Results of runs 012 to 040

This table stood in the README until release 1.0. Each figure names the run and commit that made it; the records of the deciding runs are in this folder.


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
| Top port skew (port registers' clock from the mean over all registers) | at most 47 ps | 67 ps at SS (98 ps before the ECO) | same run |
| Top IR drop | at most 2% | 6.78% (VDD), at a stub buffer SRAM | same run |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 pass (DRC, LVS, gatesim among them); equiv, rtl, structure, ir, slack, clocks, electrical, levels fail | same run |
| Scan shift simulation | every chain shifts | 4 tile chains and 16 top chains pass on the final netlists | runs 039 and 040 |
| Flat timing, both levels | setup at SS and hold at FF at least 0 | setup -248.7 ps (shift paths in the func SDC), hold -14.1 ps (tile-to-tile relay), 90 endpoints | `make flat-timing`, runs 039 and 040 |
| Clock tree (own report) | tile insertion at most 200 ps, tile pins within 10 ps, skew at most 100 ps | 257 ps, 62 ps, 191.5 ps at slow | `make clock-report`, same sessions |
| SLVT share, routed | at most 28% per level | tile 2.64%, top 3.64% | `make slvt-share`, runs 039 and 040 |

The tile holds three times the plan's estimate of cells. Six multipliers is the smallest count with an issue table (the scheduler proves that four has none), and the tile's outline follows the measured size (run 012, run 013). The die grows with it from the plan's 388 x 193 um.

