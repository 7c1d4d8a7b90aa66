run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
run1,2026-12-21,none (RTL 534109bb),3_5 detailed placement,-583.6,-787577,-12.0,0.098,not routed,16313,70867
run2,2026-12-21,none (RTL 534109bb),3_5 detailed placement (3_6 repair stopped),-474.0,-596665,-12.3,0.099,not routed,16144,69508
run3,2026-12-21,none (RTL 534109bb),3_5 detailed placement with placed repair,-333.5,-419596,-11.9,0.099,not routed,16183,69485
run4,2026-12-21,none (RTL fbfc7051),3_3 global placement (flow-ci),-322.3,-281087,-11.0,0.098,not routed,15772,63504
int5,2026-12-21,3955494,3_3 global placement,-112.6,-16074,0.2,not read,not routed,not read,56889
rtl2_1,2026-12-21,none,3_3 global placement,-199.7,-73352,not read,not read,not routed,not read,56451
rtl2_2,2026-12-21,3b4b5bb,3_3 global placement,-86.3,-370,not read,not read,not routed,not read,56138
rtl2_3,2026-12-21,77851f7,3_3 global placement,-97.4,-137,not read,not read,not routed,not read,56392
run5,2026-12-21,none (RTL fbfc7051),4 clock tree (5_1 global route did not converge),-95.6,-54532,-21.3,30425 (GRT iteration 10),not routed,(not read),(not read)
rtl2_3_dp,2026-12-21,77851f7,3_5 detailed placement with placed repair,21.0,0,-0.1,not read,not routed,not read,60090
run6,2026-12-21,77851f7,5_1 global route (routability-driven placement; stopped),not read,not read,-35.8,70643 (GRT iteration 10),not routed,not read,not read
run7,2026-12-21,77851f7,5_1 global route (utilization 38 %; study),not read,not read,-46.4,5436 (GRT iteration 10),not routed,not read,not read
run8,2026-12-21,77851f7,5_1 global route (flow as committed; stopped),not read,not read,-15.9,42176 (GRT iteration 10),not routed,not read,not read
run9,2026-12-21,77851f7,5_1 global route (index RAMs south; study),not read,not read,10.0,17780 (GRT iteration 10),not routed,not read,not read
run10,2026-12-21,77851f7,5_1 global route (index RAMs south and utilization 45 %; study),not read,not read,10.0,5058 (GRT iteration 10),not routed,not read,not read
run11,2026-12-21,77851f7,5_1 global route (index RAMs south; utilization 35 %; no clock NDR; study),not read,not read,10.0,2 (GRT iteration 30),not routed,not read,not read
route1,2026-12-21,fa1158e (RTL 77851f7),5_2 detailed route stopped (62625 violations after iteration 0),-110.5 (global route),-110.5,5.1,0 (GRT iteration 30),not routed,not read,not read
fence1,2026-12-21,a3746cd (RTL 3d704f6),3_5 detailed placement with bank regions,20.2,0,not read,not routed,not routed,not read,not read
route2,2026-12-22,1032044 (RTL 3d704f6),5_1 global route stopped (GRT-0116; make signoff from a clean checkout),22.3 (after the tree),0,2.3 (after the tree),11 (three rounds of 30 iterations),not routed,not read,54695
route3,2026-12-22,uncommitted (fastroute.tcl of ec1dc64; 50 iterations; RTL 3d704f6),5_1 global route at 15 % adjustment (study; stopped),not read,not read,not read,5 (GRT iteration 45),not routed,not read,not read
route4,2026-12-22,uncommitted (ec1dc64 without bank regions; study),5_1 global route (stopped),not read,not read,not read,605 (GRT iteration 15),not routed,not read,not read
route2 rerun,2026-12-22,ec1dc64 (RTL 3d704f6),5_1 global route (fourth round of 30 iterations; stopped),not read,not read,not read,not read,not routed,not read,not read
route5,2026-12-22,d7c5b4f (RTL 3d704f6),5_1 global route (repair's incremental route stopped with GRT-0116),not read,not read,not read,0 (GRT iteration 30; before the repair),not routed,not read,not read
dens1,2026-12-22,817f06b (RTL 3d704f6; PLACE_DENSITY 0.55 on the command line; study),5_1 global route stopped (GRT-0116),not read,not read,not read,29 (GRT iteration 30),not routed,not read,not read
full1,2026-12-22,ad5bc16 (RTL 3d704f6),5_2 detailed route (make signoff from a clean checkout; 1383 violations in iteration 11; stopped with the session),not read,not read,not read,0 (GRT iteration 30),1383 (DRT iteration 11),not read,not read
full2,2026-12-22,2bf6cc1 to 861d5fd (RTL 3d704f6; DETAILED_ROUTE_END_ITERATION=1 on the command line; study),6_final routed database and GDS; signoff run: SIGNOFF FAIL (21 passed; routing ir drc lvs slack clocks electrical failed),-491.8 (SS func; signoff),-171700 (SS func; signoff),-81.6 (FF; signoff),0 (GRT iteration 30),32684 (DRT iteration 1); 1826 deck markers,8801,62351
dens2,2026-12-23,f8cc877 (RTL 3d704f6; PLACE_DENSITY=0.50 on the command line; study),5_1 global route,+1.1 (after placed repair),0 (after placed repair),not read,0 (GRT iteration 30; 43 min),not routed,not read,not read
pad1,2026-12-23,f8cc877 with the padding on the command line (committed in cc5f54e; RTL 3d704f6),6_final routed database and GDS (17 DRT iterations); signoff run before the ECO: SIGNOFF FAIL (20 passed; rtl drc lvs record failed; routing ir slack clocks electrical open),-311.7 (SS func; signoff),-192500 (SS func; signoff),-72.7 (FF; signoff),0 (GRT iteration 30; 23 min),1 (DRT iteration 16); 0 deck markers,9026,48717 logic cells
grt1,2026-12-23,9f7568e (RTL 3d704f6; from pad1's tree),5_1 global route and repair on global routes; incremental route after the hold repair stopped after 94 min,-31.8 (global routes; after setup repair),-1581.6 (global routes; after setup repair),-23.7 (global routes; after hold repair; 20 ps margin),0 (GRT iteration 30; before the repair),not routed,not read,not read
reo1,2026-12-23,bb8b104 with scan_reorder.tcl (committed in b45dcba; RTL 3d704f6; from pad1's placement),4 clock tree stage; study,not read,not read,+10.0 against the 10 ps margin (placed wires; 3455 hold buffers),not routed,not routed,not read,not read
grid3,2026-12-23,b611c7a (RTL 3d704f6; from grid2's tree),5_1 global route and the flow's repair on global routes; incremental route after the hold repair stopped after more than an hour,-41.7 (global routes; after setup repair),not read,-5.3 (global routes; after hold repair; 20 ps margin),0 (GRT iteration 30; 23 min),not routed,not read,not read
split1,2026-12-23,9dbff43 with the clock split in the tree stage (study; RTL 3d704f6; from grid2's placement),4 clock tree stage and 5_1 global route without repair; study,-272.0 (global routes; before repair),not read,-91.9 (global routes; before repair),0 (GRT iteration 30; 37 min),not routed,not read,not read
grid4,2026-12-23,7ebd523 and aae5c8e (RTL 3d704f6; from grid3's tree),5_1 global route; own repair hook; new route after the repair stopped with GRT-0116,-39.7 (global routes; after setup repair),not read,-5.3 (global routes; after hold repair; 20 ps margin),51 (new route after the repair; GRT iteration 30; 56 min),not routed,not read,not read
grid4m,2026-12-23,aae5c8e with M4 and M6 adjusted to 0.10 for the new route (study; RTL 3d704f6; from grid4's repaired database),5_1 new global route after the repair; study,-160.4 (global routes; after the new route),-9044.0 (global routes; after the new route),-46.4 (global routes; after the new route),0 (GRT iteration 30; 13 min),not routed,not read,not read
grid5,2026-12-23,e09d2bb with SRL_GRT_HOLD_MARGIN=10 on the command line (RTL 3d704f6; from grid3's tree),5_1 global route and own repair hook; new route without the leaf rule stopped at iteration 15 when the session ended,-39.7 (global routes; after setup repair),-2657.1 (global routes; after setup repair),-5.3 (global routes; after hold repair; 10 ps margin),0 (first route; GRT iteration 30; 22 min),not routed,not read,not read
grid5k,2026-12-23,grid5's restart database with the leaf rule kept and M4 and M6 at 0.10 (the flow of the next commit in two sessions; RTL 3d704f6),5_1 new global route after the repair,-106.1 (global routes; after the new route),-4742.3 (global routes; after the new route),-30.6 (global routes; after the new route),0 (new route; 8 min),not routed (its detailed route was stopped for grid5r2's),not read,not read
grid5c,2026-12-23,grid5's restart database with the leaf rule off and M4 and M6 at 0.10 (study; RTL 3d704f6),5_1 new global route after the repair; study,-144.1 (global routes; after the new route),-6028.2 (global routes; after the new route),-30.5 (global routes; after the new route),0 (new route; 9 min),not routed,not read,not read
grid5r2,2026-12-23,grid5k's database repaired again and routed a third time (the flow of SRL_GRT_ROUNDS=2 in two sessions; RTL 3d704f6),5_1 third global route after the second repair,-27.3 (global routes; after the third route),-707.0 (global routes; after the third route),-19.5 (global routes; after the third route),0 (third route; 9 min),routing,not read,not read
grid5r2x,2026-12-23,284b05c (grid5r2's global routes; RTL 3d704f6; DETAILED_ROUTE_END_ITERATION=6 on the command line),6_final routed database and GDS (7 DRT iterations); signoff run before the ECO: SIGNOFF FAIL (20 passed; rtl ir drc lvs record failed; routing slack clocks electrical open),-168.5 (SS func; signoff),not read,-34.0 (FF; signoff),0 (third route; 9 min),354 (DRT iteration 6); 10 deck markers,not read,not read
clean1,2026-12-24,7f7ebf2 (make signoff THREADS=14 in a fresh clone; RTL 3d704f6),6_final routed database and GDS (17 DRT iterations); signoff run -D variant=base --record before the ECO: SIGNOFF FAIL (22 passed; routing drc lvs failed only on their pending rows; slack clocks electrical open),-178.7 (SS func; signoff),-24750 (SS func; signoff),-12.4 (FF; signoff),0 (each of the three global routes),0 (DRT iteration 16); deck markers none in 72 windows,9141.9 (signoff cell_area_um2),not read
clean1-eco,2026-12-24,8a2f566 and 82fd233 (clean1's routed layout),ECO: repair then detailed route; stopped with DRT-1231 (no access point) and then without converging (31006 violations after iteration 5); see runs/clean1.rst section 5,-33.6 (flow's estimate after the repair),-1150.3 (flow's estimate after the repair),10.0 (flow's estimate after the repair),not run,not routed,not read,not read
clean2,2026-12-24,a03f064 (make signoff THREADS=14 in clean1's checkout; flow stages stood; RTL 3d704f6),ECO with whole detailed route (17 iterations) and GDS; make signoff's signoff run of base_eco: SIGNOFF FAIL (23 passed; routing lvs record failed; slack clocks electrical open),-113.7 (SS func; signoff),-3249 (SS func; signoff),-10.0 (FF; signoff),0 (incremental global route),32 (DRT iteration 16); 21 sign-off markers and 4 LVS shorts,9197.6 (signoff cell_area_um2),65011 (placed)
clean2-fix,2026-12-24,539ad92's eco_route_fix.tcl by hand on clean2's ECO layout (variant base_eco_fix),route fix (19 nets rerouted; 9 iterations) and GDS; signoff run --record: SIGNOFF OPEN (25 passed; slack clocks electrical open),-113.7 (SS func; signoff),-3213 (SS func; signoff),-10.4 (FF; signoff),not run,0 (DRT iteration 8); 0 sign-off markers; LVS and DRC pass,9197.6 (signoff cell_area_um2),65011 (placed)
clean3,2026-12-24,43abfc4 (make signoff THREADS=14 in a fresh clone; RTL 3d704f6),flow to GDS then ECO (whole detailed route) and route fix (19 nets) as stages; make signoff's signoff run of base_eco: SIGNOFF OPEN (26 passed; none failed; slack clocks electrical open),-113.7 (SS func; signoff),-3213 (SS func; signoff),-10.4 (FF; signoff),0 (each of the flow's three global routes),0 (route fix iteration 8; flow 0 after iteration 16; ECO 32 after iteration 16); 0 sign-off markers; LVS and DRC pass,9197.6 (signoff cell_area_um2),65011 (placed)
u52,2026-12-24,9c15490 with SRL_CORE_UTILIZATION=52 on the command line (RTL 3d704f6),3_5 detailed placement with placed repair (crossing report runs/crossing_u52.rpt),-55.9,-10594.3,not read,not routed,not routed,not read,not read
u52w,2026-12-24,8141cc0 with SRL_CORE_UTILIZATION=52 SRL_WINDOW_REGIONS=1 CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 on the command line (RTL 3d704f6; study),3_5 detailed placement with placed repair (crossing report: spine edges 2995 and 3086 nets),-29.5,-3694.9,not read,not routed,not routed,not read,not read
u52p,2026-12-24,22f734f with SRL_CORE_UTILIZATION=52 CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 SRL_GRT_ROUNDS=1 on the command line (RTL 3d704f6; baseline),5_1 global route of the frozen RTL at 52 % (stopped in extra iteration 11),-23.1 (placed),-1577.2 (placed),not read,"24,760 (GRT extra iteration 5); 25,826 (iteration 10)",not routed,not read,not read
correlation,2026-12-24,3ab2469 (clean3 databases re-timed at SS; no flow stage ran),5_1 global routes of clean3 re-timed with SRL_GRT_RC_SCALE 1.3 against the routed extraction (runs/correlation.rst),-168.9 (SS func; estimate on the global routes; -38.2 with the platform values; -178.7 routed),-28327 (SS func; estimate on the global routes),14.9 (SS; estimate on the global routes),not run,not routed,not read,not read
eco-inc1,2026-12-24,8305f9f's eco.tcl (scratch copy that also wrote the repaired database) with THREADS=4 on clean3's base layout,ECO repair then incremental detailed route of 2275 nets (935 changed and 1340 over 493 moved cells); stopped by hand 30 % into iteration 0,-33.6 (ECO estimate after repair),-1150.3 (ECO estimate),+10.0 (ECO estimate),not read,16649 at 30 % of DRT iteration 0,not read,not read
eco-inc2,2026-12-24,eco-inc1's repaired database in a route session of its own (8305f9f's eco_nets.tcl; THREADS=4),incremental detailed route of the 935 changed nets; DRT-1231 on a kept net (register scan enable) after 30 % of iteration 0,-33.6 (ECO estimate; eco-inc1's repair),-1150.3 (ECO estimate),+10.0 (ECO estimate),not read,10239 at 30 % of DRT iteration 0,not read,not read
eco-inc3,2026-12-24,eco-inc1's repaired database in a route session of its own with eco-inc2's pin added (8305f9f's eco_nets.tcl; THREADS=4),incremental detailed route of 944 nets; iteration 0 ended; DRT-1231 on a kept net (RAM pin) after 60 % of iteration 1,-33.6 (ECO estimate; eco-inc1's repair),-1150.3 (ECO estimate),+10.0 (ECO estimate),not read,31676 (DRT iteration 0); 19069 at 60 % of iteration 1,not read,not read
a1,2026-12-24,8b91684 with RTL b761472 (window split) with SRL_CORE_UTILIZATION=52 SRL_WINDOW_REGIONS=1 CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 on the command line,3_5 detailed placement with placed repair (crossing: spine edges 3001 and 2979 nets; attempt 1),-23.5,-3790.1,not read,not routed,not routed,not read,not read
a2,2026-12-24,94cb8a6's flow on RTL b761472 with a1's settings,3_5 detailed placement with placed repair (each window side's logic in a strip over its banks; crossing: spine edges 3106 and 3069 nets; attempt 1),-41.2,-4977.0,not read,not routed,not routed,not read,not read
a3,2026-12-24,as a2 with GPL_TIMING_DRIVEN=0 (study),3_3 global placement (placed repair stopped at -1522.9 ps; crossing at global placement: spine edges 3115 and 3110 nets),not read,not read,not read,not routed,not routed,not read,not read
split35,2026-12-25,b08ea36 (window split RTL; SRL_GRT_RC_SCALE 1.3; THREADS=10),5_1 first global route (stopped in its third round of 30 iterations; no repair ran),-34.0 (placed; scan_en),-2314.0 (placed),not read,"9 (round 1, iteration 25); 4 (round 2, iteration 25); 139 (round 3, iteration 5)",not routed,not read,not read
att2,2026-12-25,190114e with RTL 5a9d009 with SRL_CORE_UTILIZATION=52 SRL_WINDOW_REGIONS=1 SRL_RETURN_REGIONS=1 CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 on the command line,3_5 detailed placement with placed repair (crossing: spine edges 3291 and 3140 nets; attempt 2),-53.7,-1212.0,not read,not routed,not routed,not read,not read
att3,2026-12-25,190114e with RTL 5a9d009 with att2's settings but SRL_WINDOW_REGIONS=0,5_1 global route stopped in round 2 (crossing: spine edges 1941 and 1821 nets; attempt 3),1.7 (placed),0 (placed),not read,"619 (GRT round 1 iteration 25); 1,103 (round 2 iteration 5)",not routed,not read,not read
split35b,2026-12-25,425866c (RTL 5a9d009; first route with M4 and M6 at 0.10; THREADS=8),5_1 global route stopped in the second new route (runs/split35b.rst),-202.4 (SS; estimate after repair 2 on the global routes),-2618.0 (estimate after repair 2),-30.8 (estimate after repair 2),"0 (first route, 5 min 49 s); 0 (new route 1); 2,886 (new route 2 iteration 25)",not routed,7002.1 (synthesized),not read
att4,2026-12-25,190114e with RTL 5a9d009 with att3's settings and SRL_BANK_CHANNEL=8,5_1 global route: first route without overflow; repair on it stopped after 35 minutes (crossing: spine edges 1746 and 1669 nets),-388.7 (SS; estimate on the first global route),-101967.1 (estimate on the first global route),-108.1 (estimate on the first global route),0 (first route after two rounds of 30 iterations),not routed,7210.4 (synthesized),not read
att4d,2026-12-25,190114e with att4's settings and SRL_GRT_ROUNDS=0 (att4's clock tree database; first route on 8 threads and detailed route on 14),5_2 detailed route without repair on the global routes; stopped in iteration 5 (runs/outline52.rst section 9),not read,not read,not read,0 (first route),"68,378 after iteration 0; 17,830 after iteration 4",7210.4 (synthesized),not read
att5,2026-12-25,efe8dbb with att4's settings and SRL_CLOCK_LEAF_RULE=0 SRL_GRT_M3_ADJUSTMENT=0.35 (att4's clock tree database),5_1 first global route stopped in round 2 (runs/outline52.rst section 10),not read,not read,not read,"1,080 (iteration 5); 237 (iteration 25)",not routed,7210.4 (synthesized),not read
att5b,2026-12-25,efe8dbb with att5's settings and SRL_GRT_M2_ADJUSTMENT=0.35,5_1 first global route stopped in round 1,not read,not read,not read,"1,783 (iteration 5); 1,149 (iteration 15)",not routed,7210.4 (synthesized),not read
att6,2026-12-25,e217516 with att4's settings and SRL_CLOCK_GATE_SPAN=60 (att4's placement),5_1 first global route ended with overflow (GRT-0116) after 30 and after 50 iterations,not read,not read,not read,2 (iteration 50),not routed,7210.4 (synthesized),not read
att7d,2026-12-25,a4f26b3 with att7's settings and SRL_GRT_ROUNDS=0 (att7's clock tree database; first route on 6 threads and detailed route on 14),5_2 detailed route without repair on the global routes; stopped in iteration 5 (runs/outline52.rst section 10),-541.0 (SS; estimate on the first global route),-87928.9 (estimate on the first global route),-142.6 (estimate on the first global route),0 (first route after 44 iterations),"73,338 after iteration 0; 18,051 after iteration 4",7210.4 (synthesized),not read
att7,2026-12-25,a4f26b3 with att4's settings and CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1 SRL_CLOCK_GATE_SPAN=60 on the command line (from att4's global placement),5_1 first new route after repair 1 stopped in iteration 16 (runs/outline52.rst section 10),-234.3 (SS; estimate after repair 1; -541.0 on the first route),-24647.8 (estimate after repair 1),-69.4 (estimate after repair 1; -142.6 on the first route),"0 (first route after 44 iterations); 9,488 (new route 1 iteration 15)",not routed,7210.4 (synthesized),not read
att7r,2026-12-25,flow/global_route_round.tcl of 9d773da with SRL_GRT_REPAIR_PADDING=1 SRL_GRT_HOLD_MARGIN=10 and the leaf rule kept (att7d's first route; one round in a process of its own on 3 threads),5_1 new route after repair 1 stopped in iteration 16 (runs/outline52.rst section 12),-235.5 (SS; estimate after repair 1; -541.0 on the first route),-22308.7 (estimate after repair 1),+10.0 (estimate after repair 1 with a 10 ps margin; -142.6 on the first route),"10,662 (new route iteration 5); 9,870 (iteration 15)",not routed,7210.4 (synthesized),not read
att7s,2026-12-25,att7r with SRL_GRT_REPAIR_PADDING=0,5_1 new route after repair 1 stopped after its first 50 iterations (GRT-0273),-235.5 (SS; estimate after repair 1),-22308.7 (estimate after repair 1),+10.0 (estimate after repair 1),"1,351 (new route iteration 5); 67 (iteration 45)",not routed,7210.4 (synthesized),not read
att7t,2026-12-25,att7s with SRL_GRT_HOLD_MARGIN=0,5_1 new route after repair 1 stopped after its first 50 iterations (GRT-0273),-235.5 (SS; estimate after repair 1),-22571.5 (estimate after repair 1),-2.5 (estimate after repair 1 with no margin),"1,240 (new route iteration 5); 57 (iteration 45)",not routed,7210.4 (synthesized),not read
att8,2026-12-25,8cc1d0c with the north pins ordered by interface (att7's global placement without pins; 7 threads),5_1 first global route ended with overflow (GRT-0116) after 50 iterations,not read,not read,not read,"1,351 (iteration 5); 66 (iteration 50)",not routed,7210.4 (synthesized),not read
att8b,2026-12-25,att8 with a drain region east of index RAM 3 (from att7's floorplan),5_1 first global route stopped in iteration 6,not read,not read,not read,"12,293 (iteration 5)",not routed,7210.4 (synthesized),not read
att10,2026-12-25,ddc63ff with SRL_INDEX_CHANNEL=18 and SRL_GRT_ROUNDS=0 (from att7's floorplan; 4 threads),5_1 first global route stopped after its first 50 iterations (GRT-0273),not read,not read,not read,370 (iteration 10); 11 (iteration 45),not routed,7210.4 (synthesized),not read
att9,2026-12-25,"ddc63ff's clock tree on att7's placement, then the global routes of 4858641 (14 threads; an earlier first route of 36322e3 ended with the same 14 overflows and stopped, GRT-0116)",5_2 detailed route running when recorded (runs/outline52.rst section 12),-827.3 (SS; estimate on the new route; -196.6 after repair 1; -973.1 on the first route),-70233.2 (estimate on the new route),-64.4 (estimate on the new route; 0.0 after repair 1 with no margin),14 (first route iteration 50); 26 (new route iteration 50),not routed,7210.4 (synthesized),not read
att11,2026-12-26,"f88a27a (RTL with the core reset fixes) with the flow's defaults at 52% (8 threads to global routing, 12 in detailed routing)",5_2 detailed route stopped in iteration 6 to free the memory for att12 (runs/outline52.rst section 13),-445.1 (SS; estimate on the new route; -69.0 after repair 1; -846.3 on the first route),-24107.7 (estimate on the new route),-153.5 (estimate on the new route; 0.0 after repair 1; -138.9 on the first route),69 (first route after 50 iterations); 63 (new route after 50),"82,833 (iteration 0); 25,195 (3); 14,810 (5)",13777.3 with the macros (synthesized),"53,736 (synthesized)"
u35,2026-12-26,f88a27a with SRL_CORE_UTILIZATION=35 (6 threads),5_2 detailed route stopped in iteration 3 to free the memory for att11 (runs/outline52.rst section 13),-64.6 (SS; estimate on the new route; -22.4 after repair 1; -305.5 on the first route),-1777.2 (estimate on the new route),-6.0 (estimate on the new route),not read,"38,664 (iteration 0); 13,342 (1); 12,797 (2)",13777.3 with the macros (synthesized),"53,736 (synthesized)"
att11c10,2026-12-26,probe on att11's repaired database: the new route with -critical_nets_percentage 10,5_1 new route after repair 1 (probe),-381.8 (SS; estimate on the new route),-52447.5,-129.2,69 (after 50 iterations),not routed,as att11,as att11
att11c30,2026-12-26,probe on att11's repaired database: the new route with -critical_nets_percentage 30,5_1 new route after repair 1 (probe),-424.5 (SS; estimate on the new route),-43986.1,-89.3,68 (after 50 iterations),not routed,as att11,as att11
att12,2026-12-26,"6bb2267 (the kit's hold cells for hold repair) from att11's placement (stages up to 3_place; 3 threads to global routing, 14 in detailed routing)","6 final layout and signoff run on it, no ECO (SIGNOFF FAIL; runs/outline52.rst section 13)",-202.1 (SS; signoff on the routed layout; -297.3 estimate on the new route; -36.2 after repair 1; -404.3 on the first route),-14090 (signoff; -19232.6 estimate on the new route),"-34.5 (FF; signoff; -77.3 estimate on the new route; 0.0 after repair 1; -108.5 on the first route; +1.4 after the tree with 1,290 hold cells)",0 (first route); 0 (new route),"59,021 (iteration 0); 12,725 (3); 2,767 (10, final)","8594 cells without fill (signoff); die 25,885",as att11
att12_eco1,2026-12-26,"2e491bd (ECO of att12: spread, hold cells; the ECO's old setup repair)",ECO repair on att12's final database with sign-off's parasitics; stopped at the start of detailed routing,-93.7 (SS; ECO estimate on sign-off's parasitics after the repair; -202.1 before),-421.7,"-6.9 (1,058 hold buffers)",not read (incremental route),not routed (stopped),as att12,as att12
att12_eco2,2026-12-26,"a1aec8a (ECO: length and slew buffers, whole setup repair)","ECO repair, incremental global route, whole detailed route; stopped after iteration 1",-0.5 (SS; ECO estimate after the repair),-0.5,+8.0 (565 hold cells),not read (incremental route),"128,197 (iteration 0); 97,871 (1); stopped","as att12 plus 1,434 length, 86 slew and 565 hold buffers",as att12
att12_eco3,2026-12-26,"28825a3 (ECO: whole global route, wires kept)",ECO repair and whole global route with the routed wires in place; stopped in detailed iteration 0,-0.5 (SS; ECO estimate after the repair),-0.5,+8.0,"6,545 (211,367 um: only the changed nets routed)",not counted (stopped),as att12_eco2,as att12
att12_eco,2026-12-26,"edf46f1 (ECO of att12: length and slew buffers, whole setup repair, spread, whole global route from a block without wires; 14 threads)",6 final layout of the ECO and signoff run on it (SIGNOFF FAIL; runs/outline52.rst section 15),-356.1 (SS; signoff; -0.5 ECO estimate after the repair on att12's routes),-46840 (signoff),-34.9 (FF; signoff; +8.0 ECO estimate with 565 hold cells),0 (whole global route after 50 extra iterations),"73,202 (iteration 0); 21,755 (3); 4,728 (10, final; route fix over its limit)","8888 cells without fill (signoff); die 25,885",as att12 plus the ECO's buffers
att14,2026-12-26,"d320815 with SRL_PLACE_SPOTS='{104 26 124 58 0.45} {124 38 133 58 0.45}' (keep-out cells at spot A; 6 threads)",5_1 first repair on the global routes; stopped in its hold repair to give the machine to att13 (runs/outline52.rst section 16),"-246.6 (SS; estimate after repair 1; -659.8 on the first route)","-30211.7 (after the setup repair; -123403.5 on the first route)",-122.3 (first route),"not read (first route after 24 extra iterations, 19.1 min)",not routed,as att13,as att13
att12_vt,2026-12-26,"d320815 (ECO of att12 with ECO_REPAIR=vt: threshold voltage swaps alone; 2 threads)","6 final layout of the ECO and signoff run on it (SIGNOFF FAIL; runs/outline52.rst section 16)","-168.8 (SS; signoff; -168.8 ECO estimate on sign-off's parasitics of att12; -202.1 before)","-1063 (signoff; -14090 before)","-34.5 (FF; signoff; unchanged)",as att12,"2,767 (att12's route; the route fix is limited to 500)","as att12 (613 cells swapped, SLVT 12.4%)",as att12
att13,2026-12-26,"d320815 from synthesis (RTL f88a27a; 8 threads to global routing, 10 in detailed routing)","6 final layout and signoff run on it, no ECO (SIGNOFF FAIL; runs/outline52.rst section 16)","-155.4 (SS; signoff; -182.9 estimate on the second new route; -57.5 after repair 2; -294.9 on the first new route; -352.0 on the first route)","-5671 (signoff; -9058.0 estimate on the second new route)","-37.5 (FF; signoff; -63.8 estimate on the second new route)",0 (first route); 0 (both new routes),"60,720 (iteration 0); 12,810 (3); 2,894 (10, final; 2,669 at spot A)","8773 cells without fill (signoff); die 25,885","58,292 placed before the tree; 59,394 routed"
att13_vt,2026-12-26,"d320815 ECO rule with its defaults on att13 (ECO_REPAIR=vt on the flow's extraction; 4 threads)","6 final layout of the ECO and signoff run on it (SIGNOFF FAIL; layout of record; runs/outline52.rst section 16)","-46.2 (SS; signoff; -46.2 ECO estimate; -155.4 before the swaps)","-78 (signoff)","-37.5 (FF; signoff; unchanged)",as att13,"2,885 (sign-off's count of att13's route; the route fix is limited to 500)","8773 cells without fill (signoff; 472 cells swapped, SLVT 13.0%)",as att13
att15,2026-12-26,"7bd9ac5's flow with GPL_ROUTABILITY_DRIVEN=1, from synthesis (RTL f88a27a; 2 threads)",5_1 first global route; stopped before its repair (runs/outline52.rst section 17),"-759.3 (SS; estimate on the first route)","-146627 (first route)","-79.0 (FF; first route)","669 after 50 extra iterations (62 min; 1,129,810 um of wire)",not routed,"as att13 (global placement inflated the congested tiles' cells, target density raised to 0.87)",as att13
att16,2026-12-26,"7bd9ac5's flow with SRL_PLACE_SPOTS='{104 26 124 58 0.25} {124 38 133 58 0.25}', from synthesis (keep-out cells at 25%; 2 threads)",5_1 new route after the first repair; stopped (runs/outline52.rst section 17),"-123.5 (SS; estimate after repair 1; -795.3 on the first route)","-9653 (after repair 1; -158437 on the first route)","-10.2 (FF; after repair 1; -112.7 on the first route)",not read,not routed,as att13,as att13
att17,2026-12-26,"e4f49db's flow with SRL_INDEX_WRITE_REGION='121 38 194 56' (2,255 cells of the index RAMs' write logic in four levels held over the RAMs), from synthesis (3 threads)",5_1 first global route; stopped in its repair (runs/outline52.rst section 17),"-622.4 (SS; estimate on the first route)","-124502 (first route)","-95.3 (FF; first route)","240 after 50 extra iterations (62 min; 1,107,588 um of wire), 187 of them in the index RAMs' pin channels",not routed,as att13,as att13
att18,2026-12-26,"e4f49db's flow with SRL_INDEX_PINS=west (every index RAM facing west, each with a channel of its own), from synthesis (2 threads)",5_1 second repair on the global routes; stopped (runs/outline52.rst section 17),"-376.2 (SS; estimate on the first new route; -64.8 after repair 1; -465.9 on the first route)","-26174 (first new route; -154314 on the first route)","-55.7 (FF; first new route; -86.0 on the first route)","35 after 50 extra iterations (first route, 49 min; 1,034,088 um of wire); 20 after 50 (first new route, 39 min)",not routed,as att13,as att13
att13_r,2026-12-26,"afe25db's route fix on att13's routed layout (ECO_VT_ROUNDS=0 ECO_ROUTE_FIX_LIMIT=5000 ECO_ROUTE_FIX_RIPUP=none ECO_ROUTE_FIX_PINS=SE ECO_ROUTE_END_ITERATION=16; 10 threads)",5_2 detailed route continued; stopped in iteration 14 to land (no database written; runs/outline52.rst section 17),as att13 (routes only changed),as att13,as att13,as att13,"10,826 (iteration 0, with the 287 scan enable nets routed again); 2,527 (3); 1,440 (10); 1,190 (13)",as att13,as att13
att13h30,2026-12-26,"flow/global_route_round.tcl of e4f49db for round 2 on att13's 5_1_grt_round1.odb with HOLD_SLACK_MARGIN=30 (4 threads; att13h60 with 60 stopped in its hold repair)",5_1 second repair and new route (probe; runs/outline52.rst section 17),"-238.3 (SS; estimate on the new route; -57.5 after the repair)","-21127 (new route)","-17.6 (FF; new route; +29.1 after the repair with 6,741 hold buffers)","0 after 26 extra iterations (20.6 min; 1,048,911 um of wire)",not routed,as att13 plus 6741 hold buffers,as att13 plus 6741 hold buffers
b0,2026-12-27,"ede64b9's flow from synthesis (RTL f88a27a; 5 threads)","3_5 detailed placement (probe: signal pins per um2, padding in legalization; runs/outline52.rst section 18)","+7.5 (SS; placement estimate after the placed repair)",0,not read,not routed,not routed,"13615 (synthesis)","52512 (synthesis)"
w0,2026-12-27,"ede64b9's flow with FLOW_DONT_USE adding AO222* AO322* AO33* OA222* OA322* OA33*, from synthesis (RTL f88a27a; 5 threads to placement, 7 to global routing)","5_2 detailed route; stopped in iteration 0 to free memory (runs/outline52.rst section 18)","-554.5 (SS; estimate on the second new route; -204.6 after repair 2; -649.9 on the first route)","-82305 (second new route)","-90.8 (FF; second new route)",0 (each of the three routes),not counted (stopped in iteration 0),"13681 (synthesis)","53270 (synthesis); 1,467 tree hold cells"
w1,2026-12-27,"as w0 with SRL_PLACE_SPOTS='{100 2 121 40 0.30}', on w0's synthesis and floorplan (7 threads to global routing, 14 in detailed routing)","5_2 detailed route; stopped in iteration 12, no database written (runs/outline52.rst section 18)","-341.6 (SS; estimate on the second new route; -105.1 after repair 2; -492.1 on the first route)","-21456 (second new route)","-42.7 (FF; second new route)",0 (each of the three routes),"54,508 (iteration 0); 10,859 (3); 1,949 (10; 1,695 of them over index RAM 0); 1,582 (11)",as w0,"as w0; 1,326 tree hold cells"
w2,2026-12-27,"as w0 with SRL_PLACE_SPOTS='{98 2 165 62 0.25}', on w0's synthesis and floorplan (14 threads)","5_2 detailed route; stopped in iteration 6, no database written (runs/outline52.rst section 18)","-260.8 (SS; estimate on the second new route; -77.6 after repair 2; -374.7 on the first route)","-7398 (second new route)","-19.8 (FF; second new route)",0 (each of the three routes),"57,037 (iteration 0); 10,002 (3); 4,954 (5; 3,234 of them at the spine's north-east corner)",as w0,"as w0; 1,290 tree hold cells"
clean4,2026-12-27,"feecfcb (make signoff THREADS=14 in a fresh clone; RTL f88a27a; pending list of 372fc18 at sign-off)","flow to GDS, ECO (threshold voltage swaps) and route fix (over its limit, nothing routed); make signoff's signoff run of base_eco: SIGNOFF OPEN (21 passed; routing drc lvs slack clocks electrical rebuilt record open; runs/clean4.rst)","-46.2 (SS func; signoff; -182.9 on the last global route)","-78 (signoff)","-37.5 (FF; signoff)",0 (each of the three routes),"2,894 (DRT iteration 10, as att13); 2,885 sign-off; 138 deck markers; 99 LVS shorts","8773.2 (signoff cell_area_um2)","59394 (ECO count, SLVT 13.0%)"
clean42,2026-12-28,"46ca05f (make signoff THREADS=14 in a fresh clone; RTL f88a27a; w2's settings as the flow's defaults)","5_2 detailed route, 11 iterations; stopped in the ECO's extraction, no sign-off (runs/clean42.rst)","-260.8 (SS; estimate on the second new route, as w2)","-7398 (second new route)","-19.8 (FF; second new route)",0 (each of the three routes),"1,817 (DRT iteration 10; 1,415 at the north-east corner, 119 at spot A)","13681 (synthesis)","53270 (synthesis)"
