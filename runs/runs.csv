run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001,51687e9-dirty,tile,synth,,,,,,11335,90489,hierarchical with LVT and RVT
001,51687e9-dirty,tile,floorplan-stopped,,,,,,11272,89636,planned outline at 235%
002,c08bd46-dirty,top,place,-412.2,-286820,,,,4005,24733,placeholder tile view
003,c08bd46-dirty,top,place,-306.2,-280681,,,,4005,24733,chains reordered; placeholder tile view
004,c08bd46-dirty,tile,synth,,,,,,10500,85031,regenerated issue tables; 9887 flops
004,c08bd46-dirty,tile,floorplan,-160.9,-46420,,,,10260,85031,189.54 x 126.36 outline; 2207 Vt swaps
004,c08bd46-dirty,tile,global-place-failed,,,,,,,,GPL-0307 divergence with the multiplier fence at 65%
005,c08bd46-dirty,tile,global-place-stopped,,,,,,,,overflow held at 0.47 after 3620 iterations with max phi 1.02
006,c08bd46-dirty,tile,global-place-failed,,,,,,,,GPL-0307 in the pass-through fence; multiplier fence at 50%
007,c08bd46-dirty,tile,place,-282.1,-534570,,,,12122,94916,189.54 x 126.36 outline; no fences; 51.8% used; SLVT 2.0%
008,c08bd46-dirty,tile,place,-550.4,-1034318,,,,12203,95816,multiplier fence at 50%; 52.1% used; SLVT 2.0%
009,c08bd46-dirty,top,place,-321.9,-1155,,,,4301,25480,tile views of run 007; 796.99 x 329.13 die; worst on scan_in hops
010,c08bd46-dirty,tile,synth,,,,,,9970,78431,Booth multipliers; 9563 flops
011,c08bd46-dirty,tile,place,-202.3,-21023,,,,10475,76018,Booth multipliers; 189.54 x 126.36 outline; 44.7% used; SLVT 3.8%
013,5371b68,tile,place,-205.0,-35503,,,,10409,76164,167.4 x 111.78 outline; 57.1% used; SLVT 3.8%; worst in u_sincos; floorplan check 12 of 12
014,5371b68,top,place,-5.7,-11,,,,156385,25158,tile views of run 013; 708.43 x 299.97 die; floorplan check 13 of 13; worst into the field SRAM
015,4324730,tile,place,-126.4,-21852,,,,10599,82116,re-pipelined reciprocal and sine/cosine; 59% used; misses only in the multipliers' final add and accumulate
016,4324730,top,place,-5.2,-5,,,,156385,22852,"tile views of run 015; floorplan check 13 of 13; one miss, register block into the field SRAM's data pins"
017,4324730,tile,multiplier alone,,,,,,,,shift before the final add: no gain on the full shifter; not kept
018,c4fbb14,tile,place,-3.0,-21,,,,10612,82116,setup repair after global placement; 58.3% used; SLVT 0.3%; floorplan check 12 of 12
019,c7cf5a1,top,place,-5.2,-5,,,,156385,22852,"tile views of run 018; floorplan check 13 of 13; one miss, register block into the field SRAM's data pins"
020,baeabd9,tile,global-route,-2.7,,15.0,0,,11775,88074,SLVT BUFx12f tree with M5 clock wires; 9647 hold buffers after the tree; clock-tree paths 169 to 252 ps in the slow view
021,c7cf5a1-dirty,top,clock-tree-failed,-660.3,,,,,,,stock insertion-delay tree: clock gates padded up to 700 ps; AXI gate clone left unclocked
022,baeabd9,tile,detailed-route-killed,,,,,,,,killed by the kernel for memory at the 3rd iteration (6316 violations) after 1 h 56 min beside other jobs
023,baeabd9-dirty,top,global-route-failed,,,,,,,,tile branch built; DRT-0073 no access point for one pin of every tile off the track grid
024,baeabd9-dirty,top,global-route,,,,0,,,,tiles on the 0.576 x 0.192 um track grid; no overflow
026,baeabd9-dirty,top,clock-tree,0.25,,,,,,,free registers 85 ps ahead of gated ones; hold repair stopped (RSZ-0064)
028,0c76bf2,top,global-route,-143.0,,-7.5,0,,,,flow's two-corner view; one corner at SS reads -79.4 ps at the AXI clock gate clone's enable
030,0c76bf2,top,detailed-route-failed,,,,,,,,DRT-0255 no path into stub buffer 2's SRAM pins beside its packed read multiplexer
031,0c76bf2-dirty,top,global-route,-87.9,,-47.2,0,,,,soft blockage strip beside each SRAM's pin edge; flow's two-corner view
032,0466a05,tile,global-route,-21.9,-1561,,0,,,88037,rebuilt from a clean build folder; synthesis to placement 21 min and tree 14 min on 8 threads; placement WNS -4.7 ps
033,0466a05,top,global-route,-66.7,-1236,,0,,,,tile views of run 032's tree; flow's two-corner view; 9.04% of routing resources used
034,0466a05,top,detailed-route-failed,,,,,,,,DRT-0255 after 9 min: no path into stub buffer 2's SRAM data pins and clock net; the pin strip of run 031 was not enough
035,0466a05,tile,detailed-route-unfinished,,,,,,,,8 threads; 34470 violations at 10% of the 1st iteration after 1 h 15 min; 24.5 GB; not finished when this record was written
036,f29abee,top,global-route,-105.4,-1901,-48.7,0,,157694,54159,SRAM pin edges between M5 tracks and hard pin strips; tile views of run 037's tree; flow's two-corner view; worst setup is a scan lockup latch into the AXI domain (shift-only path timed at the core period); 8.97% of routing resources used; place 10 min; tree 3 min; global route 13 min on 4 threads
036,f29abee,top,final-before-eco,25.6,0,-57.8,0,0,157694,,detailed route 1 h 35 min on 4 threads with no violation and no antenna violation; figures from signoff --only layout checks (SIGNOFF FAIL) on the tile views of run 037's tree: setup func SS +25.6 ps; hold -42.9 ps (func SS) to -57.8 ps (shift FF); 133 slew violations at SS; 329 nets named as instances; no GDS (needs the tile's)
037,f2ebdc8,tile,global-route,-21.9,-1561,13.4,0,,11776,90073,same WNS and TNS as run 032 (the flow repeats on 8 threads); synthesis to placement 12 min; tree 7 min; global route 14 min; M2 58.8% used
037,f2ebdc8,tile,detailed-route-unfinished,,,,0,91,,,10 threads beside the top; 34470 / 7973 / 6345 / 992 / 649 / 483 / 377 / 327 / 297 / 276 / 137 / 118 / 91 violations after iterations 0 to 12; about 10 min an iteration from iteration 4; nearly all in one window at the tile centre; not finished when this record was written
038,e82469f,top,eco-route-unfinished,,,,,9419,,,ECO on run 036's routed top after six crashed or stopped attempts; flow two-corner view: setup -112 ps and hold -349 ps after repair; 2484 hold and 113 setup buffers; 5880 cells and 9225 nets changed; 9419 violations after iteration 0 of the reroute; stopped with the session
039,2ec4ec8,tile,placement,-4.3,-27,-2.5,,,10620,,70% density screen over the engine's control during global placement only; 10 min on 8 threads
039,2ec4ec8,tile,global-route,-81.3,-1468,2.8,0,,,,M2 reserve 0.4 (M2 65.6% of its reduced resource; demand 223918 against 257854); flow two-corner view; worst path through place9921 with 97.5 ps of wire
039,2ec4ec8,tile,detailed-route,,,,0,0,,,11 threads; 29849 / 5731 / 4716 / 232 / 13 / 1 / 1 / 0 violations after iterations 0 to 7; 1 h 33 min; peak 29.5 GB; 546318 um of wire
039,a5a433f,tile,signoff,-102.8,-6911,6.8,0,0,11739,,whole signoff run SIGNOFF FAIL: 22 passed; failed rtl (3838 registers' next states) slack (setup func SS; output setup -10.3 ps) clocks (clock slew 67 ps TT) electrical (166 slew pins SS); DRC LVS IR (0.33%) gatesim bench coverage mutants pass; an earlier whole run at 7dd575b also failed gatesim (bench judged tracks during power-on reset) and structure (unread pkt_out_credit[1])
041,a5a433f,tile,eco-route-stopped,,,,,30342,,,tile ECO: setup +10.1 ps and hold +13.5 ps in its own view (211 resized; 244 hold buffers; 427 cells; 999 nets); reroute stopped at DRT-1231 and then with every access point recomputed at 30342 violations after iteration 0; stopped for time
040,7dd575b,top,eco-route,,,,0,0,,,ECO on the routed tile's views with sign-off's parasitics: 12 scan_in buffers; 105 port-register delay buffers; 1098 hold buffers (AXI left out); 1413 cells; every signal net routed again: 11886 / 1469 / 983 / 24 / 0 violations; 1 h 1 min on 6 threads
040,3c49de3,top,signoff,-135.6,-2998,-227.0,0,0,5263,,whole signoff run SIGNOFF FAIL: 21 passed; failed equiv rtl structure ir (6.78%) slack (setup rst_n to core_open_axi; shift hold on AXI paths) clocks (port skew 67 ps) electrical (130 slew pins) levels; DRC on 426 of 2130 windows; gatesim 24 of 24
042,a8fb675,tile,eco-route-stopped,,,,,,,,tile ECO with sign-off's extraction under a placement estimate: 24 split buffers; repair_design 57 buffers in 72 nets; setup +20.05 ps in its view (166 resized; 3 inserted; 1 cloned); 247 hold buffers to +13.46 ps; 514 cells and 1223 nets changed; the changed nets and 24847 neighbours within 1 um rerouted; stopped at DRT-1231 at 90% of iteration 0 after 30 min (scan enable pin in slot 0's registers); 26.9 GB
042,1781322,tile,eco-route-stopped,,,,,,,,same repair to the cell; every signal net (87160) rerouted from its global route; stopped with the session in iteration 0
043,1781322,top,eco-route-stopped,-16.1,,15.0,,,,,ECO on run 040's routed top with run 040's extraction: tile clock pins 212.5-277.2 ps to 288.9-301.2 ps (24 buffers in 3 rounds); 228 driver slew violations (66 buffers; 138 resized); setup 149 endpoints to -16.1 ps in the flow's two-corner view (478 resized; 33 buffers); func hold 44 buffers; 758 cells and 1439 nets changed; shift hold -9.52 to +15.01 ps (36 endpoints); full reroute of 42905 nets stopped with the session in iteration 1 (3882 violations at 80%)
044,419077a,tile,placement,-7.4,,-1.9,,,10621,77673,new machine from a clean build/; synthesis to placement 12 min 46 s on 8 threads; slew margin 20% in placement's repair; 183 nets of more than 16 loads over more than 30 um
044,419077a,tile,clock-tree,25.0,,15.0,,,11004,79443,194 spread nets split by location after the tree (556 BUFx6f); setup repair with a 25 ps margin met it in the flow's placement view (715 resized; 179 buffers); 10104 hold buffers (6.6% area; 8730 of the 10043 in the database on scan hops); tile insertion 256.9 ps at slow in the tree-stage view; 9 min 57 s on 8 threads
044,419077a,tile,global-route,-4.2,,8.6,0,,11934,91525,no overflow (M2 65.0% of its reduced resource); repair with the 25 ps margin reached +19.4 ps (821 resized; 108 buffers) and -4.2 ps after the incremental route (run 039: -81.3 ps); 17 min 40 s on 10 threads
044,419077a,tile,detailed-route,,,,0,0,,,10 threads beside the top's global route; 29873 / 5654 / 4768 / 337 / 10 / 1 / 1 / 0 violations after iterations 0 to 7; 1 h 54 min; peak 28.6 GB
045,419077a,top,placement,,,,,,,,synthesis to placement on the tile's placement views 11 min 34 s on 4 threads; synthesised again on the tile's tree-stage views (the views are an input of synthesis) in 16 min to the tree
045,419077a,top,clock-tree,,,,,,,,tile views of run 044's tree (tile insertion 215.6 ps as the top reads it); 6 spread nets split (18 buffers); free registers delayed by 6 buffers on 50 of 85 leaves; tile pins at 299.0 ps (spread 2.1 ps) and top registers 518.5 ps; 619 hold buffers; 4 min 5 s on 4 threads
045,419077a,top,global-route,-158.0,,-27.5,0,,157905,56710,no overflow (9.09% of resources); flow's two-corner view; worst setup rst_n to core_open_axi (AXI clock) behind 8 hold buffers that repair put on the rst_n input; worst hold -27.5 ps; 24 min on 4 threads
045,419077a,top,detailed-route-stopped,,,,,,,,stopped at 10% of iteration 0 after 3 min on 4 threads: the tile's route and this one held 37 of 47 GB
044,0b370a9,tile,eco,20.1,0,8.0,,0,,,sign-off's extraction of the routed tile read -39.37 ps (145 endpoints; TNS -715 ps) in the flow's two-corner view with scan_en low; threshold swaps alone (57 cells) to +20.09 ps and hold +8.01 ps; no wire changed; the first try crashed in the global router's callback on the first swap (signal 11) until the router's routes were loaded
044,0b370a9,tile,signoff-stopped,,,-5.6,0,,,,"whole run stopped after 11 min: the ECO's global router had removed the wires of all 202 nets of the 57 swapped cells (lvs: 202 opens; parasitics: 202 nets without); setup met, hold -5.6 ps on one scan hop (SI); 13 slew pins; clock slew 95 ps at one pin (TT); equiv passed"
044,0b370a9,tile,signoff-stopped,0.0,0,0.0,0,,,,"ECO swaps made in a session without the timer (eco_vt_apply.tcl), every wire kept; whole run stopped after 9 min for the slew swaps below: slack passed in all 30 items (setup and hold, both modes, SS TT FF); lvs parasitics equiv bench crossings routing grid passed; 17 pins over the slew limit at SS (worst 356 ps at u_engine/place12510/A)"
044,0b370a9,tile,eco,20.1,0,8.0,,,,,second pass: the drivers of the 3 nets with a load pin over the slew limit also swapped to SLVT (60 swaps in all); 1 net over after in the ECO's view
044,9bbfa42,tile,signoff,17.4,0,8.0,0,0,11867,,whole signoff run SIGNOFF FAIL: 24 passed; failed rtl (3840 registers: synthesis renamed the packet pool's array) clocks (95.2 ps clock slew at 1 pin) electrical (4 slew pins at SS); slack lvs drc ir power gatesim bench coverage mutants pass; 14 min 38 s on 9 threads; recorded in runs/signoff.csv
044,9bbfa42,tile,signoff-release,17.4,0,8.0,0,0,11867,,"signoff run --release: SIGNOFF FAIL, 25 passed (record among them); rtl clocks electrical fail"
045,0b370a9,top,detailed-route,,,,0,1,,,"5 threads beside the tile's route; 12679 / 1613 / 1235 / 72 / 7 / 4 / 1 violations after iterations 0 to 6, then 1 left to iteration 64 (M4 end-of-line keep-out); 1 h 39 min; 14.8 GB"
045,0b370a9,top,final-before-eco,,,,0,1,,,"top finish and GDS with run 044's final tile; flow's IR estimate 3.39% on VDD; check-floorplan-top and slvt-share pass; pin-offset fails (12 scan_in port links, 225 jogs); flat-timing stopped on unread SPEF lines; the whole sign-off was started with --release and --record together, which signoff refuses, and not run again in this session"
045,3221581,top,signoff-stopped,,,,,,,,whole signoff run (without --release) started at the end of the session and stopped with it before any check finished
046,06dd06c,top,extraction-before-eco,,,,,,,,sign-off's parasitics of run 045's routed top: first attempt failed (323 hand-built clock nets named as their buffers had no parasitics); after make top-net-names (324 nets renamed) 3 of 3 passed
046,06dd06c,top,eco,-89.0,-2063,15.0,,1,,,"ECO on run 044's final tile views, 8 threads: clone merge, 12 scan_in port buffers, tile clock pins 288.1 to 293.3 ps (20 buffers), 175 port-register delay buffers, 117 repair buffers, 1342 + 23 + shift hold buffers, 4977 cells changed; full reroute 1 h 5 min, 18.3 GB peak, 1 violation left (M4 end-of-line keep-out at stub buffer 2's read_data[60]); slack in the ECO's own view"
046,06dd06c,top,signoff,-276.4,-16860,-203.8,0,1,5709,,"whole signoff run --record SIGNOFF FAIL: 21 passed; failed slack (setup -276.4 ps collector track_data; shift hold -203.8 ps AXI gate enables) electrical (45 pins, 670 ps) clocks (port skew 133.6 ps; clock slew 92.1 ps) ir (3.13% VDD) equiv rtl (scan_in pins; 602 registers) routing (1 EOL) levels; lvs drc gatesim bench coverage mutants power pass; 48 min on 10 threads"
046,06dd06c,both,own-checks,,,,,,,,"scan-flush-tile PASS (4 chains) and scan-flush-top PASS (16 chains) on the final netlists; fourstate PASS; slvt-share PASS (tile 3.61%, top 5.54%); pin-offset FAIL: 1562 of 1562 links at zero offset, 213 jog"
047,ea080a3,tile,global-route,23.9,0,15.0,0,,11274,82465,next build (synthesis keeps flop names by word; scan chains ordered by clock gate; buffers beside flops over 30 um from their clock driver) from RTL to global route on 4 threads: hold buffers after the tree 10043 -> 2847 (scan hops 8730 -> 1561); wire length 683.4 -> 574.5 mm; rtl check on the placed tile 3840 -> 2614 registers (merged registers left without partner); not routed
048,239c07e,top,floorplan,,,,,,,,"straight links: 196 of 213 jogs traced to the top's grid on the link's layer (M4 via pads, M5 straps, M6 strap pieces); keep-outs along the 1562 links during pdngen and band rows removed; on a copy of run 046's top all straight paths clear supply shapes by 72 nm; next build's top synthesis and floorplan pass with them (684 band rows removed); not placed or routed"
049,00de026,top,eco-stopped,-138.7,,15.0,,,,,"ECO again on run 045's route with the port balance against the all-register mean on sign-off's extraction and 4 AXI clock repeaters: 15 port delay buffers (175 in run 046), 153 port registers late by up to 73.3 ps, 5 + 9 hold buffers (1342 + 23), 515 cells changed (4977); detailed route killed by the out-of-memory killer in iteration 2 (17.1 GB beside the release sign-off); no final database"
046,7964f1e,top,signoff-release-stopped,,,,,,,,"first signoff run --release of the top killed by the out-of-memory killer after 15 min (python at 10.2 GB beside the tile's release run, the flat timing and the ECO rerun); run again from a worktree of 7964f1e"
046,7964f1e,tile,signoff-release,17.4,0,8.0,0,0,11867,,"signoff run --release at the release commit on run 044's databases: SIGNOFF FAIL, 25 passed; rtl clocks electrical fail"
046,7964f1e,top,signoff-release,-276.4,-16860,-203.8,0,1,5709,,"signoff run --release at the release commit (worktree of 7964f1e) on run 046's databases: SIGNOFF FAIL, 22 passed; equiv rtl routing ir slack clocks electrical levels fail; 79 min on 6 threads beside the flat timing"
046,b2dec11,both,flat-timing,-276.4,,-96.0,,,,,"make flat-timing on sign-off's extraction: func SS and FF sessions done (13.6 and 14.4 min, 9.6 and 9.9 GB); the first shift SS session was ended by the out-of-memory killer (sta exited with -9, reported as a failure) and both shift sessions were run again at 874f7af; FAIL, 9 of 40 figures miss (runs/flat_timing.txt)"
046,06dd06c,both,handoff,,,,,,,,make handoff from run 044's tile and run 046's top: 24 files and a manifest (runs/handoff_manifest.txt); pin order tables unchanged
046,00de026,top,diagnosis,,,,,,,,"port-register arrivals traced in read-only sessions: the tile balance's estimate_parasitics put placement estimates over sign-off's extraction (collector registers 66 ps, gated groups 120 to 127 ps too late in the ECO's view) and the balance used the port registers' own mean, not the all-register mean that sign-off uses (478.7 ps, equal to sign-off's 478.8)"
049,874f7af,both,early-checks,,,,,,,,"signoff --early on the next build's placed tile (run 047) and synthesised top (FLOW_VARIANT=next): SIGNOFF PARTIAL, 5 and 4 passed, the CI steps ci-tile-early and ci-top-early on the changed synthesis and scan order"
050,20d8c69-dirty,tile,synth-stopped,,,,,,,,first tile build of the session stopped in synthesis to turn off state machine recoding
050,20d8c69-dirty,tile,synth-check,,,,,,,,synthesis with -nofsm: signoff --only rtl on its netlist still FAIL (2614 of 9908 registers; 11 netlist and 33 RTL registers without a partner); its placement and tree were run and then discarded
050,20d8c69-dirty,tile,synth-check,,,,,,,,a scratch [[retimed]] entry naming only the merged registers: rtl still FAIL (2614); not kept
050,d94d648,tile,synth-check,,,,,,,,signoff --only rtl on the synthesised netlist: PASS 5 of 5 (2614 of 9908 registers unmatched with plain opt and with -nofsm); 10002 flops
050,d94d648,tile,place,-3.5,-8.6,-1.8,,,10761,78537,8 threads
050,d94d648,tile,cts,25.1,0,15.0,,,11147,80309,repair after the tree; 3061 hold buffers after the tree (make hold-classes: 1592 scan hops; 919 link inputs; 548 free registers)
050,d94d648,tile,grt,23.0,0,15.0,0,,11498,84457,global route 589 mm; 79 setup and 198 hold buffers
051,d146c0d,top,synth-check,,,,,,,,signoff --only rtl on the synthesised netlist with the tiles' scan_in pins held at 0: PASS 6 of 6
051,d146c0d,top,place,-91.8,-408.8,-58.0,,,4229,38252,on the tile's placed views
051,d146c0d,top,cts,-47.5,-6224.4,,,,4472,39365,on the tile's views after its tree (insertion 168.8 to 247.1 ps at SS); 622 buffers on 392 nets over 120 um; 2265 hold buffers; port registers 490.0 to 732.4 ps against an all-register mean of 580.5 (placement estimate)
051,d146c0d-dirty,top,cts-trial,,,,,,,,stopped (RSZ-0060): late port-register gates joined to the top's delay chain moved the all-register mean by 48 ps and hold repair reached its buffer limit (8071)
051,d146c0d-dirty,top,cts-trial,,,,,,,,stopped (RSZ-0060): late gates moved up their own tree through a buffer and free leaves to earlier chain stages brought the port registers to 274.2 to 404.0 ps against a mean of 350.6 (was up to +151.9 ps after it) but hold repair reached its buffer limit (8087)
051,d146c0d-dirty,top,cts-trial,,,,,,,,stopped (RSZ-0060): the same with the AXI paths out of the first hold repair: hold repair again reached its buffer limit (8086); neither change kept
051,d146c0d,top,grt,-141.4,-1920.3,-58.1,0,,5701,53575,worst paths end on axi_clk registers with both corners loaded (the capture clock's generated-clock latency at fast-corner delays)
050,d94d648,tile,route,,,,0,0,,,detailed route 1 h 52 min on 8 threads (27.6 GB peak); 456.6 mm
050,d94d648,tile,eco,,,,,,,,threshold-swap ECO on sign-off's extraction: 0 nets over the slew limit; 15 swaps; every wire kept
050,d94d648,tile,signoff,16.5,,8.3,,0,11431,82250,whole signoff run --record: SIGNOFF OPEN; 26 passed; clocks open (clock pin slew 84.9 ps at TT at 16 pins); the run before it (same database) failed rtl and electrical only on their stale pending rows and record on the old figures
050,d94d648,tile,own-checks,,,,,,,,make scan-flush-tile: 4 chains pass (185 s); make check-floorplan: 12 of 12
052,b17d9d7-dirty,tile,cts-trial,,,,,,,,run 050's placement through the tree with TILE_CLOCK_REACH = 15: 436 buffers beside 742 flops; not taken further
052,b17d9d7-dirty,tile,grt,20.7,0,15.0,0,,,,run 050's placement through the tree with 70 spread clock leaves cut in two and global route (scratch folder): worst clock pin slew at SS 38.7 ps (97.8 ps in run 050's global route); not routed
051,d146c0d,top,route,,,,0,1,,,detailed route 1 h 57 min on 4 threads beside the tile's (14.5 GB); 1 M4 end-of-line violation at g_disk[3].u_stub_buffer.read_data[60]; 438.1 mm
051,ae48efd,top,eco,,,,,1,,,ECO on sign-off's extraction and the tile's final views (1 h 10 min on 8 threads): tile pins 306.0 to 308.9 ps with 30 delay buffers; 28 port delay buffers; 341 port registers late by up to 97.9 ps; 612 cells new or changed; full reroute with 1 violation left
051,ecde78e,top,signoff-nodrc,-20.1,,-112.6,,,5382,41092,signoff --only every layout check but drc (14 min on 10 threads): no verdict; 13 passed; slack clocks ir routing electrical open; equiv and rtl pass but for their stale pending rows; structure fails on two stale [[allow]] entries (removed); power 219.5 mW
051,ecde78e,top,own-checks,,,,,,,,make pin-offset: 1562 links at zero offset; 1 jogs (213 in run 046); make check-floorplan-top: 13 of 13
051,82e3c31,both,early-checks,,,,,,,,signoff --early on run 050's placed tile and run 051's synthesised top (the CI steps ci-tile-early and ci-top-early): SIGNOFF PARTIAL; 5 and 4 passed
051,3c05556,top,signoff-drc,,,,,0,,,signoff --only drc (37 min on 12 threads): PASS on 426 of 2130 windows
050,d94d648,tile,signoff-first,16.5,,8.3,,0,11431,82250,whole signoff run on run 050 without --record: SIGNOFF FAIL; 24 passed; rtl and electrical failed only on their stale pending rows and record on run 044 figures; clocks open
051,d146c0d,top,eco-trial,,,,,,,,read-only test on the global-route database of removing hold buffers from paths that miss setup (138 removed): worst setup stayed -135.3 ps; those paths miss only with both corners loaded; not kept
051,4306ab7,top,structure,,,,,,,,signoff --only structure after the two stale [[allow]] entries were removed: PASS 7 of 7
053,779246d,tile,cts,,,,,,,,run 050's placement through the tree again with the committed leaf split: 70 leaves over 40 um cut in two; 3 remote sinks buffered; 574 buffers on 203 spread nets (8 threads)
053,779246d,tile,grt,20.7,0,15.0,0,,,,global route (8 threads)
053,779246d,tile,route,,,,0,0,,,detailed route 2 h 05 min on 8 threads beside the top's ECO route (26.7 GB peak); 462.5 mm
053,779246d,tile,eco,20.6,,9.6,,,,,threshold-swap ECO on sign-off's extraction: 0 nets over the slew limit; 5 swaps; every wire kept
053,779246d,tile,signoff-first,20.6,,5.9,,0,11457,82912,whole signoff run --record: SIGNOFF FAIL; 26 passed; clocks failed only on its stale pending row ekf_tile:clocks (clock pin slew 34.0 ps at TT); the row was removed
053,779246d-dirty,tile,signoff,20.6,,5.9,,0,11457,82912,whole signoff run --record after the stale row was removed: SIGNOFF PASS; 27 passed; clock slew 34.0 ps at TT; power 19.1 mW; IR 0.38%
053,779246d-dirty,tile,own-checks,,,,,,,,make scan-flush-tile: 4 chains pass (182 s); make check-floorplan: 12 of 12
053,779246d-dirty,top,eco-stopped,,,,,,,,"ECO on run 051's routed database with run 050's final tile views, stopped after its balances: the root-chain spread moved the tile branch's one-cell chain and re-estimated the tile trunk, which put the tile pins at 168.1 to 221.4 ps against 216.6 to 269.8 on sign-off's extraction"
053,779246d-dirty,top,analysis,,,,,,,,"read-only: the routed top's clock arrivals with every net estimated: registers' mean 583.0 ps at SS with the platform's clock wire, 510.2 on M5, 489.6 on M6, against 492.6 on sign-off's extraction (tile pins 381.7 to 385.6, 294.1 to 296.5, 266.4 to 268.4, against 216.6 to 269.8)"
053,779246d-dirty,top,eco-stopped,,,,,,,,second ECO start (inner chain cells only; slow leaves mended in place): stopped after its balances to take clock estimates on M6
053,779246d-dirty,top,eco-stopped,,,,,,,,third ECO start: stopped after 13 s to add the lift of repair buffers off clock nets
053,779246d-dirty,top,eco,,,,,2,,,"ECO (2 h 27 min on 6 threads beside the tile's route): 2 repair buffers lifted off clock nets; 10 root cells spread; 2 leaves mended; 4 scan_out ports buffered; tile pins 282.6 to 284.7 ps with 30 delay buffers; 27 port delay buffers, 1 port register late by 72.7 ps (flow's view); 241, 9 and 6 hold buffers; full reroute with 1 violation, then the 2 named nets routed again (50 min): 2 violations (M4 end-of-line at g_disk[3].u_stub_buffer.read_data[62] and net9550)"
053,779246d-dirty,top,signoff-stopped,,,,,2,,,"whole signoff run on the ECO's database, killed by the kernel for memory while the fix stage ran beside it (no verdict): gatesim, structure, equiv and rtl failed on a loop at scan_out[13] (a net named as the port fed the port's new buffer); electrical 1 pin (wire24723/A 472.1 ps at SS); hold func FF -1.2 ps, shift SS -60.0 ps; setup met"
053,5212612,top,net-names,,,,,,,,make top-net-names on the ECO's routed database: 1 net renamed apart from the port scan_out[13]
053,5212612-dirty,top,fix-stopped,,,,,,,,first eco_fix.tcl run: its func session put in 2 hold buffers and then stopped on a return outside a procedure
053,5212612-dirty,top,fix-stopped,,,,,,,,second eco_fix.tcl run: killed by the kernel for memory beside the whole sign-off run
053,f7dc907,top,fix,,,10.7,,1,,,"make top-do-fix on sign-off's extraction of the ECO's database (38 min on 12 threads): func -7.75 ps to +10.7 ps with 2 hold buffers; shift -69.42 ps to +10.7 ps with 97; 199 nets routed again in ten passes (34 min), 1 violation left (the same M4 end-of-line at read_data[62])"
053,f7dc907,top,own-checks,,,,,,,,make pin-offset: 1562 links at zero offset; 1 jogs (relay_data[363]); make check-floorplan-top: 13 of 13
053,f7dc907-dirty,top,signoff-stopped,,,,,,,,"whole signoff run --record on 14 threads, killed by the kernel for memory after its ir check with nothing else running: slack and ir failed only on their stale pending rows (removed, with the levels row)"
053,f7dc907-dirty,top,signoff,0.6,,10.3,,1,5401,23023,"whole signoff run --record on 8 threads (62 min): SIGNOFF OPEN; 26 passed; open routing (1 M4 end-of-line), clocks (port-register skew 64.9 ps), electrical (1 pin, 472.1 ps); shift hold +10.3 ps; IR 1.99%; levels pass; DRC pass; power 220.2 mW"
053,f7dc907-dirty,top,own-checks,,,,,,,,make scan-flush-top: 16 chains pass (857 s)
053,f1437a6,both,flat-timing,11.9,,-4.5,,,,,"make flat-timing on runs 053 (4 sessions, 10.9 to 13.6 min each on 2 threads): func setup +11.9 ps at SS; hold -4.5 ps at FF tile to spine (23 endpoints, u_tile_r0_c1 trk_out_data to u_collector.entry[1]) in func and shift; make clock-report: skew 162.0 ps, tile pins spread 30.6 ps, tiles' latest register 262.3 ps after the pin, AXI skew 100.5 ps fail; insertion met (top 585.5 ps, AXI 710.2 ps)"
053,f1437a6,both,slvt-share,,,,,,,,make slvt-share on run 053: tile 4.81%; top 8.05%
053,779246d,top,analysis,,,,,,,,"read-only timer sessions on run 051's final database with sign-off's parasitics: port registers grouped by clock gate (disks 0 to 3's word groups 78 to 97 ps late, under wire10783); the flow's shift view without and with the clock gates' SE held at 0 (AXI registers untimed; then -88.9 ps at FF and -125.9 ps at SS against sign-off's -84.0 and -112.6); stub2_valid's hold at the clock gate enable +94 ps at FF"
054,f7dc907,top,analysis,1.3,,,,,,,"read-only timer sessions on run 053's final database with sign-off's SS extraction: 258 port registers late, worst +68.3 ps; 6 late gates to ICGx2 in SLVT left 115 (+69.5 ps, behind three port delay buffers); wire24723 fed round tile u_tile_r0_c1; net9550's driver across disk 3's SRAM; tile pins row 0 292.0 to 304.4 ps, row 1 about 273 ps"
054,589457d-dirty,top,fix,,,10.1,,0,,,"make top-do-fix NUM_CORES=12 on run 053's routed top with its sign-off extraction and router report: 6 gates to ICGx2 in SLVT, 3 port delay buffers removed, 2 repeaters and 1 driver moved, 1577 tile-fed registers +15 ps hold margin; 19 hold buffers; port registers 483.2 to 556.5 ps against 509.9 ps (flow's estimate); 66 nets routed again in 31 min 38 s (19 GB), 0 violations; started two minutes before the commit, without its escaped-name change"
054,589457d,top,finish,,,,,,,,"finish and GDS on 12 threads; design area 157,929 um2; the flow's own IR report 3.67% (its own sources)"
054,589457d,top,own-checks,,,,,,,,make pin-offset: 1562 links at zero offset; 1 jogs (relay_data[363]); make check-floorplan-top: 13 of 13
054,589457d,top,signoff-stopped,,,,,,,,"whole signoff run --record on 8 threads: lock, corners, grid, bench, rtl, power, gatesim and coverage passed in the first ten minutes; the machine was then replaced, which ended the run with no verdict and lost build/"
055,589457d,tile,place,,,,,,10761,,"new machine, empty build/: synthesis to placement in 16 min on 8 threads; design area 10761 um2, as run 050"
055,589457d,tile,cts,,,,,,11147,,"8 threads, 7 min 23 s: 70 leaves over 40 um cut in two, 3 remote sinks buffered, 574 buffers on 203 spread nets, as run 053"
055,589457d,tile,grt,20.7,0,15.0,0,,,,"8 threads, 13 min 21 s; 596.5 mm; setup +20.7 ps and hold +15.0 ps after repair, as run 053"
055,589457d,tile,route,,,,0,0,,,detailed route 2 h 07 min on 8 threads beside the top's (26.3 GB peak)
055,589457d,tile,eco,,,,,,,,"make tile-final: threshold-swap ECO on sign-off's extraction (0 nets over the slew limit; 5 swaps; every wire kept), finish and GDS, 18 min in all; make tile-abstract on the final database"
055,677e9e8,tile,signoff,20.6,,5.9,,0,11457,82912,"whole signoff run --record on 4 threads (35 min): SIGNOFF PASS, 27 passed; every figure in runs/signoff.csv as run 053's (setup +20.591 ps, hold +5.892 ps, 19.1077 mW, 462.5 mm)"
055,677e9e8,tile,own-checks,,,,,,,,make check-floorplan: 12 of 12; make scan-flush-tile: 4 chains pass (209 s)
055,7ce771a,top,place,,,,,,,,"synthesis to placement in 10 min on 6 threads, on the placed tile's views"
055,677e9e8,top,cts,,,,,,,,"on the views after the tile's tree, 6 threads, 3 min 28 s: top registers 507.3 ps, tile pins 299.9 ps (spread 2.1 ps), tile insertion 211.7 ps in the view"
055,677e9e8,top,grt,-2.4,-2.4,,0,,,,"6 threads, 11 min 50 s; 491.0 mm; setup repair -183.6 to -2.4 ps at core_open_axi (both corners loaded, the AXI clock's generated-clock latency)"
055,677e9e8,top,route,,,,0,0,,,detailed route 1 h 56 min on 4 threads beside the tile's (14.3 GB peak); 0 violations
055,677e9e8,top,extraction-before-eco,,,,,,,,make top-eco-parasitics on 6 threads: finish and signoff --only parasitics PASS 3 of 3 (77 s)
055,cf44ecd,both,fourstate,,,,,,,,make fourstate on the RTL: FOURSTATE PASS
055,677e9e8,top,eco,,,,,0,,,"make top-do-eco on 10 threads with the tile's final views (1 h 03 min): 1 clock gate clone merged; 4 scan_out ports buffered; 8 root cells spread; 3 leaves mended; tile pins 292.5 to 296.0 ps with 36 delay buffers; 49 port delay buffers, 1 port register late by 66.5 ps (flow's view); fast-corner hold -7.6 ps after the AXI paths; 1264 cells new or changed; full reroute to 0 violations"
055,677e9e8,top,extraction-before-fix,,,,,,,,make top-fix-parasitics on 10 threads (9 min)
055,677e9e8,top,fix-stopped,,,,,,,,"make top-do-fix on 12 threads: the func session stopped at the tile pin mend (EST-0104, inconsistent parasitics state) on insert_buffer after the earlier mends had changed the database; 2 gates to ICGx2, 1 port delay buffer removed, 2 repeaters moved before it; nothing written"
055,541386f,top,fix-stopped,,,10.4,,,,,"make top-do-fix on 12 threads, started again with the tile pin mend first: tile pins levelled (3 delay buffers removed in row 0, 4 added in row 1; 287.1 to 295.5 ps in the stage's view); 2 gates to ICGx2; 1 port delay buffer removed; 2 repeaters moved; port registers 483.1 to 548.6 ps against 509.2 ps; hold +10.4 ps in both modes; 64 cells, 136 nets; the incremental route stopped on DRT-1231 at an untouched register and fell back to routing every signal net, stopped by hand at landing with 1311 violations after its second iteration"
055,cf44ecd,tile,handoff,,,,,,,,"the tile's twelve hand-off files built by make from run 055's final database and sign-off extraction into build/handoff/ekf_tile (sign-off gives one SPEF for the three corners); make pin-order left doc/generated/pin_order_ekf_tile.csv unchanged; no manifest (make handoff needs the top too)"
055,677e9e8,top,level-test,,,,,,,,"read-only sessions of eco_level_tile_clock_pins on run 055's top after its tree (placement estimates, slow corner), four starts: the first named a database path the session could not find; the next two stopped on the proc's returned names (insert_buffer adds a number to the name; it returns an sta instance); the fourth passed: a pin made 21 ps late lost one delay buffer (294.5 to 279.0 ps), and with a 1 ps step the early pins took six buffers"
055,cf44ecd,top,lock,,,,,,,,signoff run --only lock into a scratch folder after signoff/pending was edited: PASS 2 of 2
056,73ab5cc,top,fix-shift,,,10.4,,461,,,"the shift session of make top-do-fix alone on 12 threads (the func session's database from run 055), with the DRT-1231 restart: start 1 stopped on DRT-1231 at u_feeder.packet_data[349] D in its third iteration as in run 055, its cell's 4 nets were cleared, start 2 ran 64 iterations and ended with 461 violations (451 M1/M2 spacing between the spine's gated clock nets, which carry the tree's double-spacing rules, and the rails; stuck at 461 from iteration 4); the database was written with them; 1 h 18 min, 19.4 GB peak"
056,d269be2,top,reroute,,,,,0,,,"make top-do-reroute on 14 threads (eco_reroute.tcl, new): the fix stage's written database with its fill and the wires of 42024 nets removed, every signal net routed again on its global route: 10569, 1502, 850, 20, 0 violations in five iterations, 42 min 37 s, 17.2 GB peak"
056,e6b2c81,top,finish,,,,,,,,"make top-do-finish top-do-gds on 12 threads after the full route, about 20 min; the flow's final report (both corners in one session) read setup -134.0 ps on rst_n to core_open_axi (clk to axi_clk, the mixed latencies) and -72.3 ps on u_feeder.seed[123] to p0_onehot[13]; its own drop analysis 3.85%"
056,e6b2c81,top,checks,,,,,,,,"own checks on run 056's final top before the last ECO: make check-floorplan-top 13 of 13 pass; make slvt-share pass (tile 4.81%, top 5.23%); make scan-flush-top SCAN FLUSH PASS, 16 chains of 5337 flops, 909 s; make pin-offset: 1562 links at zero offset, 1 jogs (relay_data[363], as in run 053)"
056,8dd4421,top,eco-final-failed,,,,,,,,"make top-do-eco-final (eco_final.tcl, new) on 10 threads, first start: stopped on a missing command (sta::db_to_sta_pin) after the clock pin buffers and the buffer move; nothing written"
056,05bf913,top,eco-final-stopped,,,,,,,,"second start, stopped by hand before its route: with axi_clk paths timed in a session with both corners (-117.8 ps where sign-off read +30.9 ps) it handed rst_n's path back from its hold buffer, and a placement estimate of the moved clock buffer's trunk net read hold -17.0 ps below it"
056,6d68856,top,eco-final-stopped,,,,,,,,"third start, stopped by hand at its route's start for the same hold reading (-17.0 ps) once axi_clk's paths were left to sign-off; the stage then kept sign-off's extraction on the moved buffer's nets"
056,e6b2c81,top,signoff,-72.3,,4.8,,0,,,"signoff run signoff/norris_ekf.toml -j 10 --record on the full route's final database, 1 h 01 min: SIGNOFF FAIL, 24 passed; failed: slack (setup -72.3 ps at SS, 38 endpoints, 37 behind hold buffer hold23043 on u_feeder.seed[123]'s output and one lockup latch's half-cycle path at -10.7 ps), ir (2.53% VDD, 2.25% VSS at clkbuf_3_6_1_clk near an M1 rail's dead end), routing and electrical (each only its stale pending row: no router violation, no slew pin over); open: clocks (port registers' skew now passes; clock pin slew 64.5 ps at TT at scan_lockup_0 and 1); drc, lvs, levels, equiv, rtl, bench, gatesim pass; 220.75 mW"
056,6bacd32,top,eco-final-stopped,6.9,,4.8,,842,,,"fourth start of make top-do-eco-final on 10 threads, the first to reach its route: 1 lockup clock buffer, clkbuf_3_6_1_clk moved 18.3 um (2.53% to 0.47% on sign-off's map), hold23043 handed place9573/A back to seed[123]'s output, 3 cells sized; stage's view setup +6.9 ps, hold +4.8 ps; 3 cells and 8 nets changed; its route of 8 nets read 493 and 447 markers in its first two iterations and 842 at 60% of its third, and was stopped as not converging after 1 h"
056,45fdc47,top,eco-final,6.9,,4.8,,0,,,"fifth start of make top-do-eco-final on 12 threads, on the extraction and drop map of run 056's whole sign-off (ECO_FINAL_SPEF_DIR and ECO_FINAL_IR_CSV given on the command line), with the tree's spacing rules taken off all 238 nets that carried them before the route: the same mends as the fourth start (1 lockup clock buffer, clkbuf_3_6_1_clk moved 18.3 um, 1 load handed back from hold23043, 3 cells sized; setup +6.9 ps, hold +4.8 ps in the stage's view); 8 nets routed: 45, 0 violations in two iterations, 16 min 27 s; 21 min in all"
056,45fdc47,top,finish,,,,,,,,"make top-do-finish top-do-gds on 12 threads after the last ECO's fifth start, 7 min"
056,45fdc47,top,signoff-partial,-2.9,,-2.2,,0,,,"signoff run signoff/norris_ekf.toml -j 12 --only (every check but drc and mutants) into build/signoff/norris_ekf.final, 15 min: SIGNOFF FAIL, 23 passed; slack: setup -2.9 ps (scan_lockup_11 to u_registers.discards[30]/SI), hold -2.2 ps at FF in both modes (u_core_reset_logic.stage[1] to u_collector.stored[1][1]/SI); clocks pass but for the stale pending row; ir: VDD passes, VSS 2.01% at clkbuf_leaf_29_clk; routing, electrical, lvs, equiv, rtl, bench, gatesim, levels pass"
056,ef1490f,top,eco-final,7.0,,1.8,,0,,,"second round of make top-do-eco-final on 12 threads, on the first round's routed database and the extraction and both drop maps of its partial sign-off: clkbuf_leaf_29_clk and clkbuf_leaf_37_clk moved 19.6 and 19.8 um (VSS 2.01% and 1.92% to 0.73% and 0.71% on that map), sizing to setup +7.0 ps, hold repair of 9 endpoints to +1.8 ps in the stage's view; 12 cells and 23 nets changed; 32, 0 violations in two iterations; about 21 min"
056,ef1490f,top,finish,,,,,,,,"make top-do-finish top-do-gds on 12 threads after the second round, about 7 min"
056,ef1490f,top,signoff-partial,1.7,,5.6,,0,,,"signoff run signoff/norris_ekf.toml -j 12 --only lock,size,placement,structure,design,equiv,parasitics,electrical,slack,corners,grid,clocks,routing,ir into build/signoff/norris_ekf.final2, 9 min: SIGNOFF PARTIAL, 14 of 14 pass: setup +1.7 ps at SS, hold +5.6 ps at FF (both modes), clock pin slew 57.1 ps at TT, port skew 42.4 ps, drop 1.98% VDD and 1.85% VSS, 0 router violations; not run: drc, lvs, mutants, bench, gatesim, rtl, crossings, power, sdc, constrained, exceptions, macros, levels and the rest"
056,f091542,top,lock,,,,,,,,signoff run --only lock into a scratch folder after signoff/pending was edited: PASS 2 of 2
056,e6b2c81,top,flat-timing,-72.3,,0.1,,,,,"make flat-timing and make clock-report on a copy of run 056's final netlist and sign-off's SS and FF extraction before the last ECO (LEVELS_TOP, LEVELS_TOP_PARASITICS, LEVELS_OUT given on the command line), 2 threads, four sessions of 13 to 14 min under 10 GB: FAIL; hold met across every boundary in both modes (tile to spine +0.1 ps at FF), setup met across every boundary, -72.3 ps within the spine; clock skew 167.6 ps at slow and 120.2 ps at fast, AXI skew 109.7 ps, tile pins 7.2 ps at slow and 11.5 ps at fast, tile insertion 262.3 ps; runs/flat_timing.txt"
056,e6b2c81,top,pictures,,,,,,,,"make pictures on run 056's final databases before the last ECO: runs/norris_ekf_routed.png redrawn; the tile's picture unchanged"
056,e6b2c81,top,probes,,,,,,,,"read-only sessions: drt::check_drc in one 110 x 50 um box of the pre-ECO, ECO and fix databases (151, 159 and 163 markers, most of them of the kind that sign-off leaves out at its tiles' edges); the wires of the 284 nets in the fix stage's 461 markers compared between databases (the fix stage's route had rerouted 133 clock nets among them); an STA session on sign-off's SS extraction listing the 38 setup misses and the lockup latches' clock net"
057,0d42e3b,top,scan-flush,,,,,,,,"make scan-flush-top on run 056's final netlist after the last ECO's second round (ef1490f): SCAN FLUSH PASS, 16 chains of 5337 flops, 64 bits each, 909 s"
057,0d42e3b,top,own-checks,,,,,,,,"make check-floorplan-top, slvt-share and pin-offset on run 056's final database after the last ECO's second round: floorplan 13 of 13 pass; SLVT tile 4.81%, top 5.24%; pin offset FAIL, 1562 links at zero offset and 1 jogging (relay_data[363], unchanged)"
057,0d42e3b,top,probe,-90.2,,-35.3,,,,,"four read-only sessions on run 056's final database with placement estimates (1 thread each): the func constraint blocks of eco_final.tcl and eco_fix.tcl against the shared proc eco_func_constraints that replaces them; write_sdc equal apart from its date line, worst slacks equal (-90.2/-35.3 ps and -99.2/-35.3 ps, estimates without sign-off's extraction)"
057,0d42e3b,top,signoff,1.7,,5.6,0,0,5249.2,,"whole signoff run --record -j 10 on run 056's final database after the last ECO's second round (ef1490f), 51 min (drc 3046 s on 426 of 2130 windows, mutants 1557 s): SIGNOFF PASS, 29 passed; setup +1.7 ps at SS, hold +5.6 ps at FF, clock pin slew 57.1 ps at TT, port skew 42.4 ps, drop 1.98% VDD and 1.85% VSS, 0 router violations, mutants 26 of 30 and 15 of 20, 220.8 mW; runs/signoff.csv"
057,c88f332,top,handoff,,,,,,,,"make handoff HANDOFF_THREADS=2: the top's GDS, LEF, netlist, Liberty at slow, typical and fast (one corner a session) and SPEF from run 057's sign-off extraction; the tile's views from run 055 up to date; manifest of 24 files"
057,c88f332,top,flat-timing,17.9,,-12.2,,,,,"make flat-timing LEVELS_THREADS=2 and make clock-report on run 057's signed-off database (the last ECO's second round) with sign-off's SS and FF extraction, four sessions of 12 to 14 min under 10 GB: FAIL; setup met across every boundary (+17.9 ps); hold -12.2 ps at FF tile to spine, 183 endpoints (u_tile_r0_c1 trk_out_data to u_collector.entry[1], +0.9 ps before the last ECO), where the top with the tile's views reads +7.9 ps; clock: top insertion 614.6 ps at the lockup latches behind the last ECO's clock pin buffer (595), skew 193.0 ps, AXI skew 109.7 ps, tile pins 7.2/11.5 ps, tile insertion 262.3 ps; runs/flat_timing.txt"
057,ffb6011,top,eco-final,1.7,,5.6,,0,,,"make top-do-eco-final NUM_CORES=8 (third round) on the signed-off database with its sign-off's extraction (snapshot), ECO_FINAL_IR_DROP=2.0 on the command line: clock_pin_buffer_023144 fed from clk_free_delay_38_3_net instead of 38_5 (29.6 ps over at its fall edge, 38.3 ps earlier), no other change; 2 nets routed clean in 11 min; finish and GDS 8 min"
057,c88f332,top,probes,,,,,,,,"read-only sessions on run 057's databases: the lockup latches' clock path (614.6 ps at the falling edge behind the clock pin buffer, 156 ps of setup and 35 ps of hold at their D); hold at FF into u_collector.entry[1] with the tile's views (+7.9 ps, flat -12.2 ps); set_clock_uncertainty -hold on a pin replaces the SDC's 8 ps rather than adding to it (+7.9 to -14.1 ps with 30 ps)"
057,6366089,top,eco-final-stopped,1.7,,5.6,,,,,"make top-do-eco-final NUM_CORES=8 (fourth round, first start) with 30 ps of hold uncertainty on the tile-fed registers: the uncertainty reached none of them (STA-0363 on 1,578 bracketed names, worst hold unchanged at +5.6 ps), 0 cells changed; stopped by hand before its empty route"
057,1c509b3,top,eco-final,7.0,,-10.3,,0,,,"make top-do-eco-final NUM_CORES=8 (fourth round) on the third round's database, ECO_FINAL_IR_DROP=2.0: 1578 tile-fed registers at 30 ps of hold uncertainty, 1431 endpoints under the 3 ps margin, 1210 hold buffers (the repair's table ended at +3.1 ps; re-estimated, 8 endpoints behind three four-load trk_out_data outputs of u_tile_r0_c1 at -10.3 ps with the uncertainty); 2404 nets routed clean in 22 min (1662, 111, 76, 0 violations); finish and GDS 8 min"
057,14f3581,tile,signoff-release-trial,20.6,,5.9,,0,11457,82912,"signoff run signoff/ekf_tile.toml --release -j 3 into build/signoff/ekf_tile.release, 40 min: SIGNOFF PASS, 28 passed, record 16 of 16 figures as recorded"
057,320c597,top,scan-flush,,,,,,,,"make scan-flush-top on the fourth round's final netlist: SCAN FLUSH PASS, 16 chains of 5337 flops, 938 s"
057,320c597,top,flat-timing-killed,,,,,,,,"make flat-timing beside the whole sign-off and the scan flush: the func slow session killed by the out-of-memory killer at 9.2 GB after 513 s, during sign-off's mutant check; make clock-report's retry killed after 48 s; started again alone beside the sign-off at 07:27"
057,320c597,top,own-checks,,,,,,,,"make check-floorplan-top, slvt-share and pin-offset on the fourth round's final database: floorplan 13 of 13 pass; SLVT tile 4.81%, top 5.08% (40197 cells); pin offset FAIL, 1562 links at zero offset and 1 jogging (relay_data[363], unchanged)"
057,320c597,top,pictures,,,,,,,,"scripts/layout_picture.tcl on the fourth round's final database (the top only; the tile's picture unchanged): runs/norris_ekf_routed.png"
057,320c597,top,signoff,2.3,,5.5,0,0,5372.7,,"whole signoff run --record -j 10 on the final database after the fourth round, 49 min (drc 2927 s, mutants 1645 s): SIGNOFF PASS, 29 passed; setup +2.3 ps at SS, hold +5.5 ps at FF, clock pin slew 57.1 ps at TT, port skew 41.8 ps, drop 1.92% VDD and 1.85% VSS, 0 router violations on 43284 nets, mutants 26 of 30 and 15 of 20, 220.8 mW; runs/signoff.csv"
057,320c597,top,flat-timing,17.4,,4.3,,,,,"make flat-timing LEVELS_THREADS=2 and make clock-report on the final database after the fourth round with its sign-off's SS and FF extraction, four sessions of 10 to 13 min under 10 GB: flat timing PASS, all 40 figures (setup +17.4 ps at SS, hold +4.3 ps at FF tile to spine, was -12.2 ps); clock report FAIL: skew 146.4 ps at slow and 109.1 ps at fast, AXI skew 109.7 ps, tile pins 7.4 ps at slow and 11.5 ps at fast, tile insertion 262.3 ps; top insertion 564.8 ps (was 614.6), AXI 685.0 ps; runs/flat_timing.txt"
057,4596c9a,top,handoff,,,,,,,,"make handoff HANDOFF_THREADS=2 from the final database after the fourth round and its sign-off's extraction: the top's GDS, LEF, netlist, SPEF and Liberty at three corners written again, the tile's from run 055 up to date; manifest of 24 files (runs/handoff_manifest.txt)"
057,a60effa,top,probe,,,,,,,,"tests/cases/eco_final_tile_fed_guard.tcl in the top's flow session on the final database (1 thread): eco_final.tcl's tile-fed name guard stops with FLW-1053 (1 of 2 registers found) on a name that keeps the database's escapes; eco_fix.tcl's guard FLW-1054, the same test of counts, was not run on a bad name"
057,a60effa,tile,signoff-release,20.6,,5.9,,0,11457,82912,"signoff run signoff/ekf_tile.toml --release -j 4 into build/signoff/ekf_tile.release, 31 min: SIGNOFF PASS, 28 passed, record 16 of 16 figures as recorded"
057,a60effa,top,signoff-release-killed,,,,,,,,"signoff run signoff/norris_ekf.toml --release -j 10 beside the tile's release run and three 1-thread flow sessions: the command killed by the out-of-memory killer at 10.0 GB after 9 min, 22 checks passed by then; run again alone at 332d530"
057,332d530,top,signoff-release,2.3,,5.5,0,0,5372.7,,"signoff run signoff/norris_ekf.toml --release -j 14 alone on the final database (320c597), 41 min: SIGNOFF PASS, 30 passed, record 16 of 16 figures as recorded; release 1.1"
057,ada89c4,top,lock,,,,,,,,signoff run --only lock into a scratch folder after signoff/pending was rewritten: PASS 2 of 2
057,1874e74,top,probe,,,,,,,,"the shared guard eco_tile_fed_hold_uncertainty (eco_mend.tcl) in the top flow session on the final database, 2 threads each: FLW-1053 on tests/cases/eco_final_tile_fed_guard.tcl (1 of 2 names found), 1578 of 1578 registers found on the real names"
