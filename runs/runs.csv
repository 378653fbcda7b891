run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
tile_synth_1,router_tile,synth,uncommitted,,,,,,4183.5,30634,5501 flops and 89 ICGx1; sizes the core
tile_synth_4,router_tile,synth,uncommitted,,,,,,4220.7,30608,5522 flops and 94 ICGx1
tile_place_1,router_tile,detail_place,uncommitted,-224.3,-4238.6,,,,4688,31171,local input budget 700 ps; inject and eject_ready paths fail
tile_place_2,router_tile,detail_place,uncommitted,2.0,0,,,,4708,31205,local input budget 410 ps; RTL changed
tile_place_3,router_tile,detail_place,uncommitted,1.2,0,,,,4765,31529,local input budget 410 ps; RTL changed
tile_place_4,router_tile,detail_place,uncommitted,-1.7,-3.6,,,,4704,30946,hold not judged (ideal clocks); SLVT 10.8%
complex_standin_1,network_complex,global_place,uncommitted,-32410.0,,,,,,,stand-in tile views; chain 76 tail stitched onto the shared constant-0 net
complex_place_0,network_complex,repair,uncommitted,-300.3,-443132.1,,,,,,tile views from tile_place_1; scan_en timed at 1 ns; 3491 SE endpoints; run stopped
complex_place_1,network_complex,global_place,uncommitted,-1512.1,-3988.8,,,,,,flow SDC before repair; tile views from tile_place_1
complex_place_1,network_complex,detail_place,uncommitted,-64.4,-479.8,,577917,,4006.2,29746,functional SDC at SS; all misses are scan ports of tiles 3 and 4; top logic +1.1 ps; SLVT 1.4%
tile_route_1,router_tile,cts,uncommitted,-0.3,-0.3,-28.0,,,4965.9,34395,BUFx12 LVT tree; core_clk arrivals 238-263 ps at SS; SS hold -34.0; hold misses are the link inputs (input window closed)
tile_route_1,router_tile,global_route,uncommitted,-0.5,-1.6,-28.3,0,,4976.6,34526,adjustment 0.25 on M2-M6; M2 51% M3 41%; SS hold -34.2; spread 33.4 ps
tile_route_1,router_tile,detail_route,uncommitted,,,,0,13763,,34526,markers after the first router pass (36 min; two thirds on M2); route not finished when recorded
tile_place_5,router_tile,detail_place,2bf6611,0.2,0,,,,4636,31136,clean CI checkout; EJECT_DEPTH 4; SLVT 13.5%; same figures from a clean checkout of 5ad9e7c
complex_place_2,network_complex,detail_place,2bf6611,-159.4,-907.0,,,,4006.5,29731,clean CI checkout; flow SDC; misses are scan_en and scan ports of tiles 2 to 5; functional SDC -65.7 (tile 3 scan_in); top logic -3.0 (ni_3_inject_valid to queue level); SLVT 1.4%; same figures from a clean checkout of 5ad9e7c
tile_route_2,router_tile,detail_place,592076c,0.8,0,,,,4632,31138,40 ps hold floor on link inputs; z_near pins clear of the M7 pairs
tile_route_2,router_tile,cts,592076c,-4.8,-135.2,8.6,,,4970.6,34476,hold met at both corners (SS +13.6); 2361 hold buffers, mostly SI paths; arrival spread 39.1 ps at SS
tile_route_2,router_tile,global_route,592076c,-10.1,-61.6,9.3,0,,4992.0,34744,adjustment 0.50 M2 0.40 M3 0.30 M4 0.20 M5-M6; M2 58% M3 48%; SS hold +8.1
tile_route_2,router_tile,detail_route,592076c,-6.5,-13.6,3.4,0,0,4992.0,34744,extracted; 1 h 42 min on 8 threads; signoff r1 -15.2 ps at link inputs against 880 ps
tile_route_2,router_tile,eco,b76e564,9.1,0,3.4,0,0,4992.0,34744,7 cells one flavour faster; run by hand on the tile_route_2 route; flow SDC
complex_route_1,network_complex,detail_place,uncommitted,-171.1,-529.5,,,,4086.0,29800,views of the new placed tile (flow SDC); pins under their tile pins; channel soft blockages; misses are scan_en into tiles 2 to 6; SLVT 1.5%; 8 min
complex_route_1,network_complex,cts,uncommitted,-590.6,-48694.4,-235.6,,,4307.9,30942,views of the routed tile; core_clk spread 282.7 ps at SS (top registers 467 to 750 ps); SS hold -263.9; hold not repaired (RSZ-0060 at 7556 buffers); 12 min
complex_route_1,network_complex,global_route,uncommitted,,,,258708,,,,trial with 3 congestion rounds on the tree database (39 min); M6 97.6% and 223938; stage run stopped after 22 min; pin_access stops on rdata_out[0] of tile 0 queue macros (DRT-0073)
complex_place_5,network_complex,global_route,uncommitted,,,,172777,,,,trial on the placement; upright queue macros in pairs under the inject pins; channels without rows; spine 11.88 um
complex_place_6,network_complex,global_route,uncommitted,,,,74819,,,,trial; queue pairs outside the columns' pin spans; north margin open for the z links' jogs
complex_place_7,network_complex,detail_place,af2d056,-83.5,,,,,4111.3,30377,pairs back to back; worst at ni_3_inject_valid into tile 3's queue control
complex_place_7,network_complex,global_route,af2d056,,,,66834,,,,trial; overflow over the queue pairs on M6
complex_place_8,network_complex,global_route,af2d056,,,,63894,,,,trial; macro grid M6 straps 8.64 um apart; M4 and M6 region reserves over the macros (M4 capacity underflowed)
complex_cts_8,network_complex,cts,c17102b,-181.6,-6059,4.9,,,5110,38352,core_clk spread 61.8 ps SS and 79.8 ps FF; 6060 hold buffers; 3 gate copies; build/complex-ctsdev2/cts_run1.log
complex_grt_8,network_complex,global_route,94ae0f5,,,,47321,,,,stage route after 15 rounds on the clock-tree database; M6 47301; M6 reserve 5%
tile_clean_1,router_tile,final,3743ff2,,,2.3,0,0,5007.9,34862,make tile-final in a fresh build folder; detailed route 1 h 23 min on 8 threads; signoff router_tile.clean -3.5 ps setup at 68 link inputs before the ECO fix
complex_strip_trial,network_complex,global_route,uncommitted,,,,50627,,,,trial; strip 4.05 um above the macros (641.358 x 184.200); report lists 136 overflow cells none in the strip; M6 50593 in layer totals
tile_pins_1,router_tile,final,e296bb4,2.1,0,0.96,0,0,5013.1,34950,make tile-final in a fresh build folder with the z_near pins interleaved; signoff router_tile.pins PASS; the run before the hold ECO failed hold at SS by 14 fs at one link input
complex_congestion_pins,network_complex,placement,f32a50e,,,,20175,,,,make complex-congestion (10 rounds) on the placed complex with the new tile; M6 20054; north margin clear
complex_cts_pins,network_complex,cts,e296bb4,-159.0,-5317.7,5.6,,,5094.6,38092,make complex-grt; clock tree stage; spread 77.9 ps SS and 86.0 ps FF on placement parasitics; 5741 hold buffers
complex_grt_pins,network_complex,global_route,e296bb4,-713.4,-101086.4,-170.5,22209,,5094.6,38092,make complex-grt; route after 15 rounds; M6 22157; timing on global-route parasitics before routed repair; clock spread 251.8 ps at SS
complex_congestion_margin,network_complex,placement,721ebcf,,,,9309,,,,diagnostic: make complex-congestion with the north row's long y link in the 8.91 um north margin and the south row's in the strip; M6 9291; 2D overflow in 298 routing cells over the queue pairs
complex_congestion_split,network_complex,placement,721ebcf,,,,10610,,,,diagnostic: as above with the south row's link split by bit between strip and spine; 2D overflow in 12 routing cells; M6 overflow in the rows next to the tiles' pin edges
complex_place_v3,network_complex,placement,721ebcf,15.5,0,,,,,,make complex-place from synthesis with the reset chains kept and the scan ports moved; placement parasitics; floorplan check all passed
complex_cts_v3,network_complex,cts,721ebcf,-59.7,-5050.0,-3.5,,,5173.5,39609,clock tree stage; spread 105.2 ps SS and 114.4 ps FF on placement parasitics (top sinks 488.6 to 562.4 ps at SS)
complex_grt_v3,network_complex,global_route,31df1d1,-76.9,-691.2,-42.1,10852,,5220.0,39634,10 rounds then routed repair with three rounds per incremental route; M6 10819; before repair -138.7 ps and spread 131.7 ps on global-route parasitics; after repair spread 113.5 ps
complex_cts_rounds8,network_complex,cts,31df1d1,-60.5,-5012.5,-2.9,,,5111.6,39093,diagnostic: clock tree stage on the placed database of 721ebcf with eight branch-rerouting rounds in clock_balance.tcl (settled in round 7); spread 109.2 ps SS and 116.7 ps FF; not committed
complex_route_v3,network_complex,detailed_route,86800d7,,,,,2731,,,make complex-route at 12 threads on the global route stage of 31df1d1 with the M8 guides removed and the corner pin moved; 33358 markers after round 0, 3678 after round 1 and 2731 after round 2; later rounds not finished when recorded
complex_tree_obstruction,network_complex,cts,969cdec,-86.5,-1623.8,-112.3,,,4466.2,32681,diagnostic: tree and balance of flow/complex/cts.tcl on the placed database of 721ebcf at 3 threads before timing repair; obstruction-aware H-tree with every buffer in the middle channel; spread 105.3 ps SS and 114.8 ps FF; not committed
complex_tree_open,network_complex,cts,c5aa857,-74.8,-906.6,-74.9,,,4508.9,32738,diagnostic: the same tree and balance with -no_obstruction_aware; spread 77.5 ps SS and 72.7 ps FF; top sinks 486.0 to 512.0 ps at SS before timing repair
complex_cts_v4,network_complex,cts,c5aa857,-45.5,-290.0,-2.2,,,5092.3,38454,make complex-grt COMPLEX_THREADS=3 on the placed database of 721ebcf in a second build folder; clock tree stage without the obstruction-aware mode; spread 78.0 ps SS and 72.8 ps FF on placement parasitics (top sinks 483.8 to 510.5 ps at SS)
complex_grt_v4,network_complex,global_route,c5aa857,-34.2,-75.9,3.6,9672,,5234.3,39367,make complex-grt COMPLEX_THREADS=12 in the second build folder with hold repair and a last repair_design on global-route parasitics (global_route.tcl of this commit's successor); M6 9666; before repair -99.9 ps and spread 123.1 ps; after repair spread 106.0 ps on global-route parasitics and 9 slew misses; the first try without the last repair_design left 42 slew misses up to 197 ps
complex_final_v3,network_complex,final,969cdec,-87.4,-3929.7,-59.4,,97,5220.0,39634,make complex-final on the detailed route of 86800d7 (16 rounds; 97 markers left; 2 h 33 min at 12 threads; peak 25.6 GB) with finish.tcl and the GDS rule of the next commit; the make run held the clock tree and global route stages old (-o) since their scripts had changed; extracted; spread 149.3 ps SS and 140.5 ps FF; VDD of the strip's top row unconnected (PSM-0069)
complex_eco_v3,network_complex,eco,uncommitted,-70.9,,-51.8,,,,,diagnostic: flow/complex/eco.tcl of the next commit run by hand on the same route; 739 cells swapped (682 faster for setup in the first round); hold at FF unchanged at the ports
complex_signoff_v3,network_complex,signoff,3ca5b15,-87.4,,-50.4,,97,5220.1,,signoff --only timing and --only placement,macros,grid,routing,antenna,structure,crossings on the final database of complex_final_v3; open: slack electrical clocks grid routing; pass: the rest run
complex_route_v4,network_complex,detailed_route,e92a99e,,,,,61,,,make complex-route COMPLEX_THREADS=12 in the second build on its global route stage; 29443 markers after round 0 and 3226 after round 1; 61 after 16 rounds (39 shorts 17 spacing 5 end-of-line; 60 touch a tile); 2 h 8 min; peak 24.2 GB
complex_final_v4,network_complex,final,f4bcd34,-80.9,-258.1,-19.7,,61,5234.3,39367,make complex-final in the second build (power stage held old with -o since power.tcl changed after it was built); ECO stage from -92.0 ps setup and -19.7 ps hold at FF with 899 swaps; extracted spread 131.5 ps SS and 93.7 ps FF; same VDD rail unconnected (PSM-0069)
complex_signoff_v4,network_complex,signoff,f4bcd34,-80.9,,-19.7,,61,5234.3,,signoff --only timing and --only placement,grid,routing,structure,crossings on the final database of complex_final_v4; open: slack electrical clocks grid routing; pass: the rest run
complex_flat_v4,network_complex,flat_timing,f4bcd34,-266.0,,-21.1,,,,,make check-flat-timing on the sign-off views of complex_signoff_v4 and router_tile; long y links tile 0 to tile 3 -266.0 ps at SS; check-skew core_clk 114.0 ps SS and 87.0 ps FF; ring_clk 127.4 and 164.2 ps
complex_place_v5,network_complex,detail_place,6b2c2fc,0.21,0,,,,5198.2,38898,make complex-final COMPLEX_THREADS=12 from the repair stage on a global placement of e92a99e's scripts (new grid halo); wires split at 70 um; driver-to-load spans over 100 um 15 (second build 4342)
complex_cts_v5,network_complex,cts,6b2c2fc,4.8,0,8.4,,,6195.1,46728,clock tree stage; spread 77.6 ps SS and 72.8 ps FF on placement parasitics; 3261 hold buffers
complex_grt_v5,network_complex,global_route,6b2c2fc,-144.8,-3675.0,-43.0,206,,6200.4,46751,make complex-grt COMPLEX_THREADS=12; figures of the route before repair (M6 145; second build 9672); clock leaves 8 nets 23 buffers; setup repair on global-route parasitics to -22.2 ps; hold repair at a 20 ps margin (4654 endpoints) stopped after 65 minutes; no database written
complex_drc_v4,network_complex,signoff,f4bcd34,,,,,26,,,signoff --only drc on the second build's final GDS; 247 of 1235 windows; 9973 s at 3 cores; M9.W.5 on the 20 um M9 straps only
complex_subsets_v4,network_complex,signoff,f4bcd34,,,,,,,,signoff --only equiv (73 s) rtl (70 s) gatesim (312 s) power (343 s; 386.1 mW virus at TT) on the second build's final database: all pass
complex_ir_grid_m9,network_complex,ir_diagnostic,d1d33bb,,,,,,,,diagnostic ir.tcl by hand on placed databases with an older power table (30245 instances; 0.354 W at 1.25 x virus): old grid VDD 1.92% VSS 1.66%; new M9 straps VDD 2.19% VSS 2.21%
complex_cts_v6,network_complex,cts,f45473c,-2.8,-6.8,3.0,,,6164.1,46545,make complex-final COMPLEX_THREADS=12 from the grid stage (M9 straps of d1d33bb); placement setup -27.16 ps and 38911 cells; hold -12.4 ps at SS on placement parasitics; spread 78.2 ps; later stages running when recorded
tile_rebuild_v8,router_tile,final,f8907a1,2.1,0,0.96,,0,5013.1,34950,make tile-place and tile-final at 8 threads on an empty build folder on a new machine (5 + 63 min); signoff router_tile full run -j 3 SIGNOFF PASS in 38 min; setup hold area and power as e296bb4
complex_place_v8,network_complex,detail_place,da8e656,-27.16,-130.69,,,,5200.7,38911,make complex-place COMPLEX_THREADS=6 on an empty build folder (7 min from synthesis); same figures as the fourth build at 12 threads
complex_cts_v8,network_complex,cts,f8907a1,-2.8,-6.8,3.0,,,6164.1,46545,make complex-cts COMPLEX_THREADS=12 (12 min); hold -12.4 ps at SS; spread 78.2 ps SS 80.1 ps FF on placement parasitics; hold repair table reports 33 buffers while cells rose 40869 to 46545
complex_grt_v8,network_complex,global_route,f8907a1,-30.5,-105.7,-20.3,223,,6268.7,47483,global route stage (37 min); clock leaves 22 nets 33 buffers; M6 169 M4 48 M2 6; before repair wns -102.3 hold -84.8 FF spread 145.3 SS; hold -42.7 ps at SS left on one scan input
complex_route_v8,network_complex,detailed_route,f8907a1,,,,,111,,,16 rounds in 1 h 25 min at 12 threads (peak 26.0 GB); 42800 markers after round 0 and 7870 after round 1; 75 shorts 23 spacing
complex_eco_v8,network_complex,eco,f8907a1,-19.8,,-14.6,,,,,swap stage: from -94.5 ps setup and -17.0 ps hold at FF; 1245 cells swapped; hold -30.9 ps at SS; hold stage (261 delay cells) stopped twice with DRT-1231 on tile[5].queue.held_flit[53] SE
complex_final_v8,network_complex,final,f8907a1,-34.8,-150.9,-20.4,,111,6268.7,47483,final stage on the swap stage's database (hold stage held with make -o); grid connected on both nets; spread 157.6 ps SS 118.8 ps FF; 53 slew and 1 capacitance misses
complex_signoff_v8,network_complex,signoff,f8907a1,-17.0,,-14.6,,111,6268.8,,signoff --only timing (24 min at -j 8) and --only placement grid routing structure crossings (-j 4) on complex_final_v8; pass: parasitics corners exceptions constrained sdc structure placement crossings grid; open: slack (hold -30.9 ps at SS on one scan input) clocks (slew 152.9 ps at TT on 45 pins; port skew 57.3 ps) electrical (53 slew) routing (16 rule groups 21 shorts)
complex_clock_gr_v8,network_complex,diagnostic,f8907a1,,,,,,,,by hand on 4_cts.odb: clock net wire capacitance 4463 fF on placement estimates and 5830 fF on global route (1.31 times); strip trunk and register-file gated nets 2.0 to 3.4 times; arrivals along one branch gain 84 ps
complex_signoff_v9,network_complex,signoff,f8907a1,-17.0,,-30.9,,0,6268.8,,whole signoff run on complex_final_v8 (5908 s at -j 4) then again with --record (8644 s at -j 3): SIGNOFF OPEN; 23 checks pass incl. drc (247 of 1235 windows) and levels; open slack clocks electrical routing lvs (7 shorts; wells a tool row) ir (VDD 4.38% VSS 4.14%)
complex_ir_v9,network_complex,check-ir,f8907a1,,,,,,,,make check-ir on complex_final_v8: IR PASS at 1.25 times own virus power; complex 2.214% VDD 2.243% VSS; with the tile 2.779% and 2.841%
complex_grt_v9,network_complex,global_route,50070fc,-27.9,-96.6,-6.0,,,6269.7,47864,fifth build in build/complex5 (8 threads; synthesis to clock tree equal to v8); clock nets routed first; clock leaves 35 nets 71 buffers; hold cells 1174 for 797 endpoints; spread 83.6 ps SS (v8 145.3); hold +7.1 ps at SS; overflow of the incremental route not printed
complex_route_v9,network_complex,detailed_route,50070fc,,,,,81,,,16 rounds in 1 h 59 min at 8 threads beside the signoff run (peak 23.9 GB); 44611 markers after round 0 and 7009 after round 1
complex_eco_v9,network_complex,eco,50070fc,-20.8,,-15.1,,,,,swap stage from -106.5 ps setup and -18.5 ps hold at FF; 1327 cells swapped; hold +10.7 ps at SS; spread 121.1 ps SS on the extracted route
complex_final_v9,network_complex,final,50070fc,-19.7,-68.2,-11.3,,102,6282.1,48075,hold stage 211 delay cells (41 pins short) routed to 102 markers; final stage hold +10.7 ps at SS; spread 120.6 ps SS 105.6 ps FF; ring_clk 72.2 ps SS; sign-off not run
complex_signoff_t5_v9,network_complex,signoff,50070fc,-21.1,,-10.7,,102,,,signoff --only timing -j 10 on complex_final_v9 (1243 s): pass parasitics corners exceptions constrained sdc clocks; open slack (6 setup endpoints; 24 hold at FF) electrical (86 slew at SS 4 at TT 1 at FF; no capacitance miss)
complex_close_v10,network_complex,close,e01389f,2.4,,1.8,,89,6287.0,48141,closing ECO third run on the fifth build (fast session by hand; 8 threads): 63 delay cells 39 resized cells 3 clock buffers; 219 nets routed again with new guides; 89 markers (78 shorts against tile obstructions at link pins); one-corner final reports: setup SS +2.4 ps hold FF +1.8 ps; 32 slew misses at SS
complex_signoff_v10,network_complex,signoff,e01389f,2.4,,1.8,,89,6287.1,,whole signoff run --record -j 8 on complex_close_v10 (2749 s): 24 pass incl. slack items drc clocks parasitics; open electrical (32 slew SS) routing (8 rule groups 3 shorts) lvs (3 shorts; wells tool row) ir (VDD 4.39% VSS 4.15%)
complex_close_v11,network_complex,close,e1994ef,2.3,,1.9,,82,6307.9,48496,closing ECO round 2 on the fifth build (8 threads) and Vt swaps: ring_clk and core_clk trim (4 leaves retapped; 10 ring and 3 core pads); 4 slew buffers; 322 delay cells with 12 ps margin at tile edges and 48.7 ps at ring_clk ports; 2066 nets routed again; 82 markers; 2 Vt swaps; one-corner final: setup SS +2.3 ps hold SS +11.1 ps hold FF +1.9 ps; no slew miss
complex_signoff_v11,network_complex,signoff,e1994ef,2.3,,1.9,,82,6308,,whole signoff run --record -j 8 on complex_close_v11 (3347 s): 25 pass incl. electrical slack drc clocks parasitics; open routing (9 rule groups 89 markers 3 shorts) lvs (3 shorts; wells tool row) ir (VDD 4.39% VSS 4.15%); check-skew passes (core_clk 95.9 ps SS ring_clk 82.7 ps FF); flat timing fails (setup -26.4 ps SS; hold -4.2 ps FF -4.6 ps SS)
tile_rebuild_v12,router_tile,final,e947466,5.4,0,4.1,,0,4933.1,34199,make tile-place and tile-final at 8 threads on an empty build folder with the link code of 088fb09 (about 8 + 54 min); detailed route 39 min to 0 markers; ECO one corner a session: 3 cells swapped; setup +5.4 ps SS hold +17.2 ps SS +4.1 ps FF (margins 5 and 3 ps met)
tile_signoff_v12,router_tile,signoff,e947466,5.4,,4.1,,0,4933.1,,signoff run --record -j 3 (about 36 min): SIGNOFF PASS; power 23.03 mW; IR 0.487% VDD 0.482% VSS; mutants 28 of 30 and 14 of 20; coverage 100% lines 100% branches
complex_place_v12a,network_complex,detail_place,088fb09,-130.4,-194.2,,,,5161.0,38412,make complex-place COMPLEX_THREADS=12 on the views of the placed tile_rebuild_v12; ni_3_inject_valid to tile[3].queue.in_ready; queue level registers drawn 350 um west by the top registers; clock tree stage -179.5 ps; stopped at global route
complex_place_v12,network_complex,detail_place,b7350e2,0.7,0,,,,5253.5,39113,as complex_place_v12a with a level counter of its own for the top; worst ni_5_inject_valid to tile[5].queue.level[4]
complex_cts_v12,network_complex,cts,b7350e2,-11.7,-29.3,-5.0,,,6176.1,46860,clock tree stage on complex_place_v12; hold repair stopped at -5.2 ps at FF (RSZ-0064); spread 88.1 ps SS on placement parasitics
complex_grt_v12,network_complex,global_route,b7350e2,-54.5,-484.5,-10.7,,,6342.4,49189,global route stage; repair stopped at -58.1 ps on ni_3_inject_valid to tile[3].queue.level[7] (the top's counter 350 um west of the port); run stopped in detailed route
complex_place_v13,network_complex,detail_place,be75859,-24.6,-111.7,,,,5259.2,39406,make complex-place COMPLEX_THREADS=12 with the top's level brought up to date from flit_taken and flit_sent; worst ni_4_inject_valid to tile[4].queue.level[6]; the queues' level registers 200 to 300 um west of their queues
complex_cts_v13,network_complex,cts,be75859,-39.5,-112.3,5.1,,,6198.3,46912,clock tree stage; setup repair stopped at -43.1 ps on tile[4].queue.in_ready; 1132 hold buffers; spread 71.6 ps SS on placement parasitics
complex_grt_v13,network_complex,global_route,be75859,-41.6,-187.8,-9.9,,,6315.4,48476,global route stage; 1422 delay cells with 77 pins short; spread 97.7 ps SS; run stopped in detailed route for 648c36d
complex_place_t14,network_complex,detail_place,648c36d,61.4,0,,,,,,scratch build at 3 threads: the top counts each queue's level from flit_taken and flit_sent; worst ni_2_inject_valid to tile[2].queue.level[4]
complex_cts_v14,network_complex,cts,648c36d,9.2,0,6.7,,,6190.0,46824,make complex-final COMPLEX_THREADS=12 on an empty complex folder; placement +61.4 ps; clock tree stage hold +7.7 ps FF +6.7 ps SS; spread 59.3 ps SS on placement parasitics
complex_grt_v14,network_complex,global_route,648c36d,0.3,0,3.2,,,6261.3,47533,global route stage; hold +3.2 ps FF +15.7 ps SS; spread 69.8 ps SS on global-route parasitics
complex_route_v14,network_complex,detailed_route,648c36d,,,,,83,,,detailed route at 12 threads in 1 h 28 min (peak 25.0 GB); 44845 markers after round 0 and 6665 after round 1; 66 shorts (64 against tile obstructions at link pins) 14 spacing 3 end-of-line
complex_eco_v14,network_complex,eco,648c36d,11.2,,-24.0,,83,,,swap stage on the extracted route: 922 cells swapped for setup (from -91.6 ps) and 298 hold buffers slowed; hold -24.0 ps FF -1.9 ps SS
complex_hold_v14,network_complex,eco_hold,92ee5c5,,,,,,,,hold stage on 5_3 of the sixth build: 751 delay cells (613 within 3 um of a tile); route try 2 in the same session after DRT-1231 stood at 11667 markers in round 11 and was stopped
complex_hold_v14b,network_complex,eco_hold,55af375,,,,,204,,,hold stage again with each route try in its own session; 204 markers (179 against tile obstructions)
complex_close1_v14,network_complex,eco_close,55af375,-364.7,,-14.1,,,,,closing round 1 slow session on the hold stage's extraction: setup -439.5 ps at start; 550 um guide detours into tile[4]; stopped in its route
complex_grt_v15,network_complex,global_route,36e8fb0,0.3,0,3.2,,,6262.7,47557,hold cells in front of the single-load buffer chain: 575 delay cells (269 within 3 um of a tile; 358 before)
complex_route_v15,network_complex,detailed_route,36e8fb0,,,,,73,,,detailed route at 12 threads in 1 h 21 min (peak 25.1 GB); 71 of 73 markers against tile obstructions at link pins
complex_eco_v15,network_complex,eco,36e8fb0,10.4,,-25.1,,73,,,swap stage: setup from -91.9 ps; hold -25.1 ps FF -3.3 ps SS; hold stage then placed 894 delay cells (254 within 3 um of a tile) with 0 pins short
complex_hold_v15,network_complex,eco_hold,36e8fb0,10.4,,3.0,,172,,,hold stage: 894 delay cells; the three nets of earlier DRT-1231 stops cleared first; route try 1 in its own session with 172 markers; hold 13.0 ps at SS
complex_close1_v15,network_complex,eco_close,36e8fb0,5.0,,9.4,,200,,,closing round 1: slew 54 drivers sized; setup from -1.8 ps; route try 1 stopped DRT-1231 at a level_held D pin (net _00027_), try 2 left 200 markers (185 shorts; 111 at tile[0] and tile[7], 16 between nets)
complex_close2_v15,network_complex,eco_close,36e8fb0,4.3,,9.4,,400,,,closing round 2: 351 new and 48 resized cells; 3543 nets routed again; 400 markers (360 shorts: tile[3] 180; 65 between signal nets)
complex_final_v15,network_complex,final,36e8fb0,2.3,0,2.1,,400,6340.3,48861,Vt stage 1 driver swapped; final stage report: hold 2.1 ps FF and 20.1 ps SS; 12 threads
complex_grt_v16,network_complex,global_route,81e9337,-17.8,-27.5,-8.2,,,6149.7,46791,denser queue grid and low first bump row; scratch build at 3 threads from the sixth build's synthesis and floorplan; spread 107.9 ps; not routed
complex_grt_v17,network_complex,global_route,11976e2,-19.6,-19.7,-8.5,,,6190.9,47717,tile abstract with a 2 um free band on M4 to M6 and the tile's own metal there; views' setup at an 80 ps input edge; 3 clock gates moved to their registers; spread 88.9 ps; 12 threads
complex_route_v17,network_complex,detail_route,11976e2,,,,,95,,,16 rounds in 1 h 17 min; 89 of 95 markers at the band's inner edge on the die-facing sides of tiles 0 and 7 (west) and 3 and 4 (east); sign-off ir on this database: VDD 1.70% and VSS 1.95% against 1.8%
complex_cts_v18,network_complex,cts,5c2b797,3.1,0.0,6.5,,,6172.4,46668,4 um abstract band; clock buffers padded 12 sites; 3 gates moved; spread 59.0 ps; 12 threads
complex_grt_v18,network_complex,global_route,5c2b797,-3.3,-6.7,-1.1,,,6225.8,47311,spread 75.7 ps
complex_route_v18,network_complex,detail_route,5c2b797,,,,,39,,,16 rounds in 1 h 46 min; 38 of 39 markers in tile[4]'s east band, 34 at its north-east corner (26 shorts between top nets, 15 on M5 and 9 on M7); outer tiles' other sides clean
complex_hold_v18,network_complex,eco_hold,5c2b797,10.1,,3.0,,32,,,hold stage: 997 delay cells for 509 endpoints; 2519 more nets routed again; route 1 h 15 min; 27 of 32 markers at tile[4]'s north-east corner; hold 18.8 ps at SS
complex_close1_v18,network_complex,eco_close,5c2b797,8.8,,,,9,,,closing round 1: 25 drivers sized for slew; 33 delay cells; 157 nets routed again with the hold stage's marker nets; route 1 h 4 min
complex_close2_v18,network_complex,eco_close,5c2b797,9.3,,,,4,,,closing round 2: 405 delay cells for 312 endpoints (plan read -24.2 ps at FF); 7 buffers stepped 3 um from tile[4]'s edge; 2209 nets routed again; route 47 min; 4 markers on M6 at tile[4]'s east band
complex_final_v18,network_complex,final,5c2b797,9.3,0,2.3,,4,6311.5,48771,one-corner reports (hold 5.0 ps at SS; no slew or capacitance miss); whole sign-off: SIGNOFF FAIL with 24 passed; slack and ir pass (VDD 1.66% VSS 1.79%); routing drc lvs open
complex_grt_v19,network_complex,global_route,d26c3fa,0.3,0,-0.7,,,6228.4,47337,scratch global route at 3 threads on the seventh build's clock tree database with M5 obstructed over the tiles' east and west bands; M5 guides there 4485 um against 14147 um; not routed
complex_power_v19,network_complex,power,5eed58d,,,,,,,,power stage on the seventh build's floorplan database with M4 to M6 obstructed over every whole tile while pdngen runs: no M5 or M6 strap box over a tile (the seventh build's grid had 280 VDD and 272 VSS M5 boxes over tiles); check_power_grid passes for VDD and VSS; not placed
complex_grt_v20,network_complex,global_route,5eed58d,0.3,0,-0.6,,,6226.4,47307,eighth build from the power stage (tiles obstructed on M4 to M6 for pdngen; M5 obstructed over the east and west bands); clock tree +3.1 ps +6.5 ps spread 59.0 ps as the seventh; spread 76.6 ps; 12 threads; detailed route not finished
