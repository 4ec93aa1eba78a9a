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
016,4324730,top,place,-5.2,-5,,,,156385,22852,tile views of run 015; floorplan check 13 of 13; one miss, register block into the field SRAM's data pins
017,4324730,tile,multiplier alone,,,,,,,,shift before the final add: no gain on the full shifter; not kept
018,c4fbb14,tile,place,-3.0,-21,,,,10612,82116,setup repair after global placement; 58.3% used; SLVT 0.3%; floorplan check 12 of 12
019,c7cf5a1,top,place,-5.2,-5,,,,156385,22852,tile views of run 018; floorplan check 13 of 13; one miss, register block into the field SRAM's data pins
