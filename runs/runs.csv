run,date,level,commit_or_state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
part_place_q24,2026-12-20,l2pc_part,5dfd30b (WB_QUEUE_DEPTH 24),place,24.2,0.0,-40.6,,,27305,4115.1,"ideal clock; hold before repair; floorplan check met except supply_connected (placement buffers off the supplies, fixed by place_finish.tcl); 8m19s synth to place"
part_cts_margin20,2026-12-20,l2pc_part,5dfd30b,cts,-9.1,-42.0,-7.2,,,32264,4437.2,HOLD_SLACK_MARGIN 20; link inputs left in setup and hold; 3m25s
part_cts_margin5,2026-12-20,l2pc_part,5dfd30b,cts,-8.6,-20.7,-7.9,,,28826,4163.7,HOLD_SLACK_MARGIN 5 and clusters of 40 in 100 um; 2m25s
part_grt_margin5,2026-12-20,l2pc_part,5dfd30b,grt,-14.1,-24.3,-21.8,0,,29122,4186.5,global route parasitics; overflow 0 (usage 36.4%); 5m17s
top_place_first,2026-12-20,l2pc_top,8222641,place,-115.3,-30393.7,,,,25765,3388.0,ideal clocks; partition views without a core_clk_fwd arc (outer partitions untimed); strip fixed at 1120 um
top_place_pipelined,2026-12-20,l2pc_top,2850702,place,-0.93,-0.93,6.6,,,,3505.0,ideal clocks; same partition views; binding select one-hot and snoop stage on accept; strip 1041 um
top_place_placed_views,2026-12-20,l2pc_top,c7e36e0,place,-49.0,-143.1,,,,,,ideal clocks; placed partition views with the forwarded-clock arc; functional paths +75.4 ps; misses only scan_en into P0 to P2 and P5 and P7 (held at 0 in func by case analysis in sign-off)
part_route_margin5,2026-12-20,l2pc_part,5dfd30b,route (stopped),,,,0,220,,,detailed route stopped in iteration 5 after about 95 min; no routed database
part_cts_budget530,2026-12-20,l2pc_part,15a0d3f,cts,3.0,0.0,10.0,,,30239,4266.3,down-link inputs at 530 ps; HOLD_SLACK_MARGIN 10; frozen core width; record l2pc_part_down_budget
part_grt_budget530,2026-12-20,l2pc_part,15a0d3f,grt,1.8,0.0,10.0,0,,30570,4291.1,global route parasitics; usage 36.9%; 19 min from synthesis on 8 threads
top_cts_placed_views,2026-12-20,l2pc_top,working tree after 15a0d3f,cts (stopped),-3361.9,-2469645.8,-2381.0,,,28164,4005.5,placed partition views: core_clk pin carries 1401 fF of unbuffered clock load; views unusable with a built tree; stopped
top_cts_cts_views,2026-12-20,l2pc_top,working tree after 15a0d3f,grt,-313.9,-8512.7,-252.9,0,,29024,4075.4,views from the partition's clock tree database; misses: scan_out from outer partitions (-314) and slice inputs of P0 and P7 (-253 hold); top registers 245 ps slow; led to scan_out gating and the register tree delay
part_route_budget530,2026-12-21,l2pc_part,d856bb0,final,-39.3,-252.7,5.1,0,0,30570,4291.1,detailed route 3 h 14 min on 8 threads (12 iterations) to 0 violations; extracted timing; misses on u_lookup bypass_word_q (19 endpoints)
top_cts_tree_views,2026-12-21,l2pc_top,a364734,cts,-14.8,-123.7,-160.8,,,29202,4104.4,partition tree views; LVT and SLVT; seven delay stages (registers 402.3 ps slow); hold misses are slice inputs of the outer partitions
top_grt_tree_views,2026-12-21,l2pc_top,a364734,grt,-29.1,-205.3,-150.2,0,,29404,4126.9,global route; setup misses on request port address hash and slice inputs of P3 and P4; detailed route started from this database
top_final_tree_views,2026-12-21,l2pc_top,a364734 (delay-chain nets renamed as in 190c617),final,-32.8,-3559.6,-151.4,0,1,29404,4126.9,detailed route 1 h 28 min on 8 threads; one M6 short at P3's east edge; flow report on the partition's tree views
part_cts_gated,2026-12-21,l2pc_part,working tree after 2774505 (gates on the register tree; slice hold -180 ps fast),cts,-5.9,-18.2,-158.3,,,30264,4248.6,tree mean 234.8 ps slow (was 274.0) with spread 98.0 ps; resizer stopped on slice-input hold (RSZ-0064); record l2pc_part_slice_window
part_grt_gated,2026-12-21,l2pc_part,same,grt,-157.0,-7969.0,-13.9,0,,34346,4509.8,gated tree and slice hold branches; worst setup on a clock gate's enable fed one level early; tree dropped (record l2pc_part_clock_tree)
part_cts_branches150,2026-12-21,l2pc_part,working tree (branch pass for slice-input hold at -150 ps fast),cts,-154.2,-28046.6,-44.4,,,34074,4524.3,6858 delay cells and 197 inputs with no window; setup lost in legalization; led to the 0 ps slice hold budget
part_grt_s3,2026-12-21,l2pc_part,8e66a05,grt,-173.7,-6211.4,7.0,0,,30825,4333.0,lane 2 outputs (u_link.lane_up QN on a 43 fF wire) and a clock-gate enable; 26 min from synthesis on 8 threads; detailed route started from this database
top_cts_tree_views_s3,2026-12-21,l2pc_top,working tree after 8e66a05 (committed in 461d6d1),cts,-4.1,-16.3,-189.5,,,29089,4097.3,partition tree views (latency 242.0 ps); five delay stages; hold misses are slice inputs of the outer partitions
top_grt_tree_views_s3,2026-12-21,l2pc_top,same,grt,-2.3,-7.7,-182.6,0,,29184,4104.8,detailed route started from this database
part_route_s3,2026-12-21,l2pc_part,461d6d1,final,-130.8,-418.3,3.8,0,0,30825,4333.0,detailed route 1 h 48 min on 8 threads (9 iterations); 448 cells swapped to SLVT after extraction (-167.0 to -128.5 ps); misses on lane outputs whose register QN also drives a distant scan SI; record l2pc_part_route_s3
top_final_tree_views_s3,2026-12-21,l2pc_top,461d6d1 (scripts as 2da3967),final,-51.2,-3749.5,-188.3,0,0,29184,4104.8,detailed route 2 h 41 min on 6 threads beside the partition's route; partition tree views in the flow; record l2pc_top_route_s3
l2pc_clock_hops,2026-12-21,strip,layouts of 2da3967 (part_route_s3; top_final_tree_views_s3),flat sta,,,,,,,,one forward hop split at SS and FF: 135/110 ps clock pin to clock pin; 86/85 ps of it the wire across the partition (178 um; partly below M6); record l2pc_clock_hops
l2pc_clock_forward_route,2026-12-21,l2pc_part,cd5fb46 clock tree database (scratch variants),grt,,,,,,,,receiving BUFx12f and forward net rerouted alone on M5-M6 after global route: hop estimate 222/182 ps as built to 61/43 ps with both (estimated parasitics; not in the flow); record l2pc_clock_forward_route
part_cts_s5,2026-12-21,l2pc_part,cd5fb46,cts,-15.3,-59.5,9.7,,,,,scan_en tree 292 buffers; macro clocks on leaves of their own; record l2pc_route_s5
part_grt_s5,2026-12-21,l2pc_part,cd5fb46,grt,-240.3,-5229.0,-7.1,0,,31670,,43 min; stage repair then legalisation (cells moved up to 27.7 um) took -166 (unrepaired) to -240; congestion at x 50-80 um; record l2pc_route_s5
part_route_s5,2026-12-21,l2pc_part,cd5fb46,route (stopped),,,,,3230,,,violations 18067 3826 3230 in three iterations; machine shut down; record l2pc_route_s5
top_grt_s5,2026-12-21,l2pc_top,cd5fb46,grt,-0.0,,-180.5,0,,,,partition tree views; insertion 365.7 ps SS and 219.6 ps FF; record l2pc_route_s5
top_route_s5,2026-12-21,l2pc_top,cd5fb46,route (stopped),,,,,7982,,,violations 22291 7982; machine shut down; record l2pc_route_s5
part_grt_s6_half,2026-12-21,l2pc_part,cd5fb46 with the stage repair skipped,grt (stopped),,,,,,,,half-way feed buffers; overflow iterations still running after 20 min; stopped; record l2pc_route_s6
part_grt_s6_norepair,2026-12-21,l2pc_part,ed252d8 flow with the stage repair skipped,grt,-187.4,-5160.7,-44.6,0,,30574,4348.3,no half-way buffer and BUFx12f entry; 7 min 24 s; worst path a macro-side register whose QN also drives a far SI; record l2pc_route_s6
part_grt_s6_far_si,2026-12-21,l2pc_part,ed252d8 flow with far SI pins behind the drive buffers,grt (stopped),,,,,,30525,4345.1,global route did not converge (NDRs dropped; four rounds in 35 min); stopped; record l2pc_route_s6
part_cts_s6,2026-12-21,l2pc_part,ed252d8,cts,-26.3,-273.8,9.6,,,30574,4348.3,3 min 51 s; record l2pc_route_s6
part_grt_s6,2026-12-21,l2pc_part,ed252d8,grt,-140.5,-6418.8,0.6,0,,31406,4414.6,stage repair -187.4 to -14.2 before its legalisation (cells moved up to 43.4 um); 14 min; forward wire routed again on M5-M6; record l2pc_route_s6
part_route_s6,2026-12-21,l2pc_part,8df8eeb,final,-60.1,-564.0,5.0,0,0,31406,4414.6,detailed route 2 h 0 min on 7 threads (8 iterations); 505 cells to SLVT (-88.3 to -53.3 ps extracted); nets renamed apart from their buffers; record l2pc_route_s6
top_cts_s6,2026-12-21,l2pc_top,ed252d8 (partition tree views of the far-SI placement),cts,-5.4,-44.3,-185.0,,,29362,4125.4,partition latency 242.3 ps; hold misses are slice inputs of the outer partitions; record l2pc_route_s6
top_grt_s6,2026-12-21,l2pc_top,same,grt,-1.5,-6.7,-179.8,0,,29463,4133.1,6 min 44 s; record l2pc_route_s6
top_route_s6,2026-12-21,l2pc_top,8df8eeb (partition tree views of the far-SI placement),final,-30.0,-873.2,-182.5,0,0,29463,4133.1,detailed route 1 h 30 min on 7 threads (9 iterations) beside the partition's; flow report on the tree views; GDS with the partition of part_route_s6; record l2pc_route_s6
part_eco_s7,2026-12-22,l2pc_part,route_eco.tcl as of this run (wire-load estimates; committed in bd4e381 with later safeguards),final,-25.0,-154.9,-3.5,0,0,31549,4428.3,from the routed database of part_route_s6; 508 SLVT swaps then 143 new and 5 resized cells; incremental detailed route 29 min 43 s to 0 violations; sign-off setup -22.9 ps on 11 outputs and 18 slew pins at SS; kept; record l2pc_route_s7
part_eco_s7_place1,2026-12-22,l2pc_part,route_eco.tcl with placement estimates for changed nets,final,-97.8,-674.5,0.5,0,0,31553,4427.9,147 new cells; output inverters beside their port buffers; detailed route 33 min; not kept; record l2pc_route_s7
part_eco_s7_place2,2026-12-22,l2pc_part,as part_eco_s7_place1 with flavour-swapped cells locked,final,-100.4,-764.9,-0.1,0,0,31553,4427.9,inverters still moved; detailed route 48 min 42 s; not kept; record l2pc_route_s7
top_eco_s7_route1,2026-12-22,l2pc_top,route_eco.tcl on top_route_s6 (wire-load estimates),route (stopped),,,,,906,,,152 SLVT swaps and 15 buffers; DRT-1231 on two untouched scan-enable pins; with their nets routed again 906 violations from the 4th to the 17th iteration; stopped; record l2pc_route_s7
top_eco_s7_route2,2026-12-22,l2pc_top,route_eco.tcl with placement estimates and pin_access ahead of the incremental global route,route (stopped),,,,,,,,27 new cells; first iteration passed 10000 violations at 60% (a full route); stopped; record l2pc_route_s7
top_eco_s7,2026-12-22,l2pc_top,f3bc708 (top-eco: SLVT swaps only),final,0.5,0.0,-182.4,0,0,29463,4133.1,152 SLVT swaps against the final views of part_eco_s7; flow report on the tree views; GDS with the partition of part_eco_s7; record l2pc_route_s7
part_eco_s7_repro,2026-12-22,l2pc_part,65f1212 (make part-abstract from the routed database of part_route_s6),final,-25.0,-154.9,-3.5,0,0,31549,4428.3,same repair figures and router violations as part_eco_s7; final DEF netlist and SPEF equal to part_eco_s7's apart from their dates; record l2pc_route_s7
part_cts_lanes1,2026-12-22,l2pc_part,clock lanes with registered link inputs held for -40 ps,cts,-38.9,-909.3,-0.0,,,30019,4304.8,seven hold buffers on dn_req_line[1] (about 200 ps at SS) against its 238 ps; inputs then held for 0 ps; record l2pc_clock_lanes
part_cts_lanes2,2026-12-22,l2pc_part,clock lanes with registered link inputs held for 0 ps,cts,0.1,0.0,9.8,,,29389,4258.9,tree 261.9 ps mean at SS behind a BUFx4 driver; lanes 94 to 97 ps at SS; 3 min 50 s; record l2pc_clock_lanes
part_grt_lanes2,2026-12-22,l2pc_part,same,grt,-139.2,-2023.1,-26.1,0,,30059,4310.0,stage repair reached +0.1 before legalisation; the same database read again with its guides: +9.1 ps; 10 min global route; record l2pc_clock_lanes
part_route_lanes3,2026-12-22,l2pc_part,8e80718 (make part-route from a clean checkout),route,,,,0,0,,,global route -139.2 / -26.1 ps in the stage summary as part_grt_lanes2; detailed route 1 h 16 min 55 s on 7 threads to 0 violations; record l2pc_clock_lanes
top_route_lanes3,2026-12-22,l2pc_top,8e80718 (make top-route on the tree views of part_route_lanes3),route,,,,0,0,30211,4206.4,tree -27.4 / -10.0 ps; global route -19.8 / -4.4 ps; offsets -16.0 to -6.8 ps at SS and +7.4 to +43.1 ps at FF; detailed route 58 min on 7 threads to 0 violations; record l2pc_clock_lanes
part_route_lanes4,2026-12-22,l2pc_part,6436f8a (make signoff from a clean checkout),route,,,,0,0,,,"global route -139.2 / -26.1 ps, 30,059 cells, as part_route_lanes3; detailed route 4 h 15 min 16 s on 7 threads to 0 violations with the same counts by iteration (a machine 3.3 times slower); the stage failed after it on the job server of make -j2 (fixed in 383b5f4); record l2pc_clock_lanes"
top_route_lanes4,2026-12-22,l2pc_top,6436f8a (make signoff on the tree views of part_route_lanes4),route,,,,0,0,30211,4206.4,"tree, offsets and global route as top_route_lanes3 to the last digit; detailed route 2 h 52 min 49 s on 7 threads to 0 violations, same counts by iteration; record l2pc_clock_lanes"
top_cts_spine_trials,2026-12-23,l2pc_top,working tree after 381e7a5 (scratch session on the placement of top_route_lanes4),cts (trials),,,,,,,,"clock spines of BUFx12f hops with 0, 1 and 2 register hops, and a crossing variant; offsets SS/FF from -6.8..-16.0/+7.4..+43.1 (chains of BUFx10) to -1.7..-7.5/-7.7..+14.7 with two register hops; placement estimates; record l2pc_clock_spine"
top_cts_spine1,2026-12-23,l2pc_top,working tree after 381e7a5 (spines; scripts as the next commit),cts,-21.6,-1594.2,10.0,,,30154,4194.0,"44 min on 7 threads; pins 371.3 to 377.2 ps at SS (spread 5.8), 22.4 ps spread at FF; offsets as the trial with two register hops; record l2pc_clock_spine"
top_grt_spine1,2026-12-23,l2pc_top,same,grt,-17.8,-620.4,0.9,0,,30239,4205.8,"21 min; pins spread 29.4 ps at SS with the hops' long runs on M5 and M7 at will; spine wires then routed again on M6 and M7 (spine_route.tcl, run by hand on the stage's database, stamp written); record l2pc_clock_spine"
part_eco_lanes5,2026-12-23,l2pc_part,381e7a5 (make part-eco PART_CORES=14 on the routed database of part_route_lanes4),route (stopped),,,,,8,,,"same swaps and repair estimates as before (-47.0 / -17.7 extracted, +2.0 / +10.0 estimated, 93 new cells); detailed router 1931 446 382 32 14 8 8, the last three iterations 28 to 32 min each on about one thread; stopped at 04:42 for memory; record l2pc_clock_lanes"
top_route_spine1,2026-12-23,l2pc_top,ff311ca (top scripts as 8c66f71; make top-route on the spine global route),route,,,,0,0,,,detailed route 3 h 19 min on 7 threads to 0 violations: 24663 9358 8314 817 163 60 30 16 14 14 14 3 0 (first three iterations 46.6 51.3 33.2 min beside the partition ECO and CI); ECO and final stages not yet run; record l2pc_clock_spine
part_eco_lanes6,2026-12-23,l2pc_part,ff311ca (make part-eco on 7 threads on a copy of the routed database of part_route_lanes4),route (stopped),,,,,,,,"same repair estimates as part_eco_lanes5; pass 1 violations 1931 446 382 32 14 in 2 h 16 min beside the top's route, then 12 nets of the 14 violations (mostly gated clock nets of u_queue) lost their wires; pass 2 iteration 0 at 295; ended with the session in pass 2; record l2pc_clock_lanes"
part_eco_lanes7,2026-12-23,l2pc_part,"ff311ca (make part-eco PART_CORES=14 on the routed database of part_route_lanes4, alone on the machine)",route (stopped),,,,,15,,,same swaps and repair estimates as part_eco_lanes5; pass 1 1931 446 382 32 14 violations in 1 h 26 min; pass 2 (12 nets rerouted) 295 61 35 15 15 in 47 min on the same nets and spots (gated clock root nets of u_queue with the tree's double-spacing rule beside M2 rails); stopped at 10:33; record l2pc_clock_lanes
part_eco_lanes8,2026-12-23,l2pc_part,d16a8fe (make part-eco PART_CORES=14; passes after the first reroute nets within 0.5 um of each violation and drop the tree rule on the violations' nets),route (stopped),,,,,830,,,"pass 1 as part_eco_lanes7 (14 violations); pass 2 (184 nets rerouted, rule off 5 clock nets) 2688 550 387 112 63 in 1 h 23 min; pass 3 (400 nets) 5777 1212 830; stopped at 14:20 as not converging; change reverted; record l2pc_clock_lanes"
part_eco_fixed1,2026-12-23,l2pc_part,"b9cdeb0 with the kept wires written FIXED for the router (make part-eco PART_CORES=14, alone on the machine)",route (failed),,,,,6,,,"same swaps and repair estimates as part_eco_lanes7; 30,176 kept wires FIXED, 496 on changed cells ROUTED; pass 1 1585 149 90 13 4 violations (shorts between signal nets) in 1 h 13 min; pass 2 in the same session 196 32 11 6 6, then two nets without wire (kept nets whose FIXED wire it removed), stage stopped; record l2pc_clock_lanes"
part_eco_fixed2,2026-12-23,l2pc_part,"cc64d79 (make part-eco PART_CORES=14, alone on the machine beside CI)",route (lost),,,,,2,,,"pass 1 as part_eco_fixed1 (1585 149 90 13 4) in 1 h 35 min with the repairs; pass 2 in its own session 238 31 4 3 3 in 55 min, every net routed, the 3 left all M2 shorts of net7522 (slew buffer load_slew7688 driving 22 inputs); pass 3 220 40 18 4 2, two M5 shorts of net7522 against FIXED neighbours; pass 4 was running when the session ended and the machine was replaced, its outcome lost with the build; record l2pc_clock_lanes"
part_route_lanes5,2026-12-24,l2pc_part,"79f2739 (make part-tree-views PART_CORES=14, then make part-route PART_CORES=7, from an empty build folder on a new machine)",route,,,,0,0,30059,,"synthesis to tree views in 11 min; tree 0.1 / 9.8 ps; global route -139.2 / -26.1 ps as part_route_lanes4; detailed route 1 h 26 min on 7 threads beside the top's route, 16317 3863 2803 326 73 6 2 2 0 violations; record l2pc_clock_lanes"
top_route_spine2,2026-12-24,l2pc_top,"79f2739 (make top-route TOP_CORES=7 on the tree views of part_route_lanes5, beside it)",route,,,,0,0,,,"tree -21.6 / 10.0 ps and offsets -7.5 to -1.7 ps at SS, -7.7 to +14.7 ps at FF as top_cts_spine1; global route -17.8 / +0.9 ps; detailed route 1 h 10 min on 7 threads, violations by iteration as top_route_spine1 to the last digit (24663 ... 3 0); synthesis to routed top 1 h 49 min; record l2pc_clock_lanes"
part_eco_full1,2026-12-24,l2pc_part,"79f2739 (make part-abstract PART_CORES=8 on the routed database of part_route_lanes5)",final,-1.5,-2.8,7.2,0,0,30152,4318.2,"134 SLVT swaps (-109.9 to -47.0 ps extracted); repairs 93 new, 4 resized, 8 moved cells (estimate +2.0 / +10.0 ps, slew misses 100 to 13); every signal wire removed and the block routed again from its global routes (ECO_DRT_MODE=full) in 1 h 41 min on 8 threads, 16617 3938 2995 331 70 21 9 9 0 violations; final and views in 5 min; sign-off OPEN: setup -1.5 ps on 3 endpoints, port skew 56.8 ps, clock-pin slew 91.9 ps at TT, 13 slew pins; record l2pc_clock_lanes"
top_final_spine2,2026-12-24,l2pc_top,"79f2739 (make top-final TOP_CORES=7 on the views of part_eco_full1)",final (failed),,,,,,,,"ECO 1068 SLVT swaps (estimate -62.9 to -55.4 ps); the final report crashed with signal 11 in the GUI's clock tree viewer in the stock picture step, after every result had been written; record l2pc_clock_lanes"
top_final_spine3,2026-12-24,l2pc_top,"410c985 (make top-final TOP_CORES=7; final_finish.tcl ends the session after its reports)",final,-47.6,-309.0,5.0,0,0,30239,,"final and GDS in 6 min; stage summary -13.3 / +5.0 ps; partition clock pins 353.2 to 366.9 ps at SS, 219.4 to 247.8 ps at FF; sign-off: setup -13.2 ps on 30 inputs from req3_addr[32] and -47.6 ps on two scan_in paths through feed-throughs, hold met at every corner, 51 slew pins, DRC and LVS clean; record l2pc_clock_lanes"
top_eco_full_trial,2026-12-24,l2pc_top,"79f2739 scripts, scratch session on a copy of the routed top of top_route_spine2 with the partition's tree views",route (trial),,,,0,0,,,"eco.tcl swaps (982 cells, -51.8 to -21.0 ps), then route_eco.tcl with ECO_DRT_MODE=full: 62 new, 2 resized, 5 moved cells, slew misses 47 to 4 and setup -21.0 to -8.4 ps in the estimate; full route 1 h 22 min on 6 threads to 0 violations (24985 9360 8162 785 119 46 17 15 14 13 13 0); not a stage of the flow; record l2pc_clock_lanes"
top_final4,2026-12-24,l2pc_top,"8135ff5 (make top-final TOP_CORES=7 on the routed top of top_route_spine2 and the views of part_eco_full1)",route (stopped),,,,,,,,"the top's ECO stage with route_eco.tcl's repairs and full route (estimate setup -55.4 to -46.8 ps, slew misses 51 to 4); stopped by the end of the session in the second iteration of the detailed router (9259 violations at 30%); record l2pc_view_derate_eco"
part_eco_clone1,2026-12-24,l2pc_part,"bb0c232 plus the first clock-leaf and long-net steps (make part-abstract PART_CORES=7)",eco (stopped),,,,,,,,"ten clock nets cloned, six of them above the leaves (52 to 123 ps at SS); the repairs then timed those nets without wire and found 349 hold endpoints (458 hold buffers, against 76); three long-net buffers took a driver pin among their loads, which insert_buffer moved behind the buffer (two drivers on one net, seen in a scratch session); stopped in detailed routing; record l2pc_view_derate_eco"
part_eco_clone2,2026-12-24,l2pc_part,"as part_eco_clone1 with leaves of registers only and input pins only",eco (stopped),,,,,,,,"one leaf cloned: the tree builder's dummy load (clkload10, an INVx3) on the gated leaf of u_queue.g_store[8] kept it out; stopped in detailed routing; record l2pc_view_derate_eco"
part_eco_clone3,2026-12-24,l2pc_part,"31312e4 (make part-abstract PART_CORES=7)",eco (stopped),,,,,,,,"four leaves cloned (99.9, 76.6, 54.9 and 51.0 ps at SS), 23 long nets buffered, estimate +2.0 / +3.4 ps; stopped in detailed routing since eco.tcl, which the stage's key hashes, changed for the swaps after the full route; record l2pc_view_derate_eco"
part_eco_leaves1,2026-12-24,l2pc_part,"dbf63f9 (make part-abstract PART_CORES=7 on the routed database of part_route_lanes5)",final,-94.8,-520.1,-8.1,0,0,30188,4323.4,"four clock leaves cloned, 23 long nets buffered, estimate +2.0 / +3.4 ps; full route 1 h 52 min on 7 threads beside the top's route, 16712 3851 3123 ... 31 15 12 12 12 0 violations; three swaps after it (-101.5 to -90.2 ps); sign-off FAIL: clocks pass (register spread 45.6 ps at SS, from 76.0), 3 slew pins (from 13) on one long input net rerouted at 491 ps, setup -94.8 ps on its 13 endpoints, hold -8.1 ps from sibling leaves 52 ps apart; record l2pc_view_derate_eco"
top_eco_leaves1,2026-12-24,l2pc_top,"dbf63f9 (make top-final TOP_CORES=7 on the routed top of top_route6 and the views of part_eco_leaves1)",eco (failed),,,,,,,,"724 SLVT swaps; repairs to slew misses 1, hold +10.0 ps, setup stuck at -109.6 ps on the partition view's slc_upd_set path; stopped in the long-net step at findInst on a bracketed name (fixed in ae7ab71); record l2pc_view_derate_eco"
top_route6,2026-12-24,l2pc_top,"bb0c232 (make top-route TOP_CORES=7 on the tree views of part_route_lanes5)",route,,,,0,0,,,"new SDC derate on the partition copies and no func setup from scan_in; tree -21.6 / +10.0 ps; global route -11.3 / +5.2 ps (from -17.8 / +0.9); detailed route to 0 violations; synthesis to routed top 1 h 58 min beside the partition's ECO; record l2pc_view_derate_eco"
part_round2_trial,2026-12-24,l2pc_part,"dbf63f9 route_eco.tcl, scratch session on a copy of the final stage's swapped database of part_eco_leaves1",route (trial),,,,0,0,,,"second round of repairs on the routed wires (ECO_DRT_MODE=incremental): setup -90.2 to -13.6 ps and hold -8.1 to +6.6 ps in the estimate, 141 new cells, 4 long nets; 310 nets routed among the kept wires to 0 violations in 30 min (875 102 108 32 3 3 0); extracted -5.9 / +6.5 ps; record l2pc_view_derate_eco"
part_final7,2026-12-24,l2pc_part,"f7b3164 (make part-abstract PART_CORES=7; the final stage with its second round of repairs)",final,-94.8,-520.1,-8.1,0,0,30188,4323.4,"swaps on the ECO result as in part_eco_leaves1; the second round's repairs and router as in part_round2_trial to the last digit (0 violations), then the session ended after the routing report with status 0 and wrote no database; the final report, GDS and views are those of part_eco_leaves1; sign-off OPEN with the rows of signoff/pending; record l2pc_view_derate_eco"
part_defects1,2026-12-25,l2pc_part,"5457059 (make part-tree-views, then make part-abstract, PART_CORES=7)",final (stopped),-41.3,,,0,0,,,"mended port RTL; tree views in 11 min (cts -14.6 / +9.7 ps); grt -46.9 / +9.0 ps; route to 0 violations in about 1 h 10; ECO 88 swaps, estimate +5.5 / +2.8 ps, full route to 0; final stage 42 swaps then -41.3 ps on the routed ECO wires, second round estimate -7.4 / +10.0 ps at thru_dn_out[211]; stopped with the machine in the second round's route, nothing kept; record l2pc_port_defects"
top_defects1,2026-12-25,l2pc_top,"5457059 (make top-route TOP_CORES=7 on the tree views of part_defects1)",route (stopped),-2.3,,-2.0,,92,,,"cts -3.7 / +9.9 ps; grt -2.3 / -2.0 ps; stopped with the machine at 92 violations in detailed route, nothing kept; record l2pc_port_defects"
part_defects2,2026-12-25,l2pc_part,"5457059 RTL, scripts of 8d9cc26 (make part-tree-views, then make part-abstract, PART_CORES=7)",final,-14.8,-42.0,8.7,0,0,30942,4424.7,"repeats part_defects1 through the second round's router; stopped on nine unguided hold-buffer nets of the lane inputs, mended in route_eco.tcl (whole-block global route when a net to route has no guide) and the final stage run again: 148 nets routed to 0, final report -13.6 ps; sign-off OPEN, 28 passed, one pending row: output setup -14.8 ps at SS on 5 of 624 thru_dn_out ports behind the down lane's hold buffers; clocks pass (mean arrival 255.8 ps, spread 41.3, port skew 23.3 ps); record l2pc_port_defects"
top_defects2,2026-12-25,l2pc_top,"5457059 (make top-route TOP_CORES=7 on the tree views of part_defects2, then make top-final on its final views)",route,-2.3,,-2.0,0,0,,,"cts -3.7 / +9.9 ps; grt -2.3 / -2.0 ps; detailed route to 0 violations in about 3 h beside the partition; ECO repairs estimate +10.1 / +10.0 ps with 11 slew misses, full route in progress when recorded; record l2pc_port_defects"
part_defects3,2026-12-25,l2pc_part,"8fd9a68 RTL; scripts of 8d9cc26 through the ECO stage, final stage with cae7864 to 15957f0 (make part-tree-views, then make part-abstract, PART_CORES=7)",final,-39.6,-171.0,-5.6,0,0,31840,4533.3,"six port repairs; tree views in 12 min (cts -5.7 / +10.0 ps); grt -9.3 / +8.1 ps; route to 0 violations in about 1 h 5; ECO 35 swaps, estimate +2.7 / +2.7 ps, full route to 0, extracted -52.7 ps, 51 swaps to -23.4 ps; final stage's second round stopped five times (RSZ-0074 twice, a crash in buffer removal, incremental routes stuck at 226 to 297 violations), then ran with a sizing-only setup repair and a full route: estimate +3.5 / +7.4 ps, extracted -63.9 ps, 74 swaps, final report -49.4 / -4.9 ps; sign-off FAIL on slack (setup -39.6 ps on 16 down-lane inputs, hold -5.6 ps at FF, outputs -12.0 ps on 6), electrical (23 slew pins, 462 ps) and record, 26 passed; open with the new pending rows; record l2pc_port_defects"
top_defects3,2026-12-25,l2pc_top,"8fd9a68 (make top-route TOP_CORES=7 on the tree views of part_defects3, then make -o part-abstract top-final on its final views)",final,-26.4,-66.5,-5.3,0,0,29890,4176.8,"cts -8.8 / +10.0 ps; grt -2.0 / -5.1 ps (29,741 cells); detailed route to 0 violations in 2 h 40 beside the partition; ECO 499 swaps, repairs to -33.1 / -1.4 ps, full route to 0 in 1 h 46, extracted -32.5 / -1.7 ps, 39 swaps; final report -11.8 / +7.6 ps; sign-off FAIL on crossings (mended in the configuration, then 9 of 9), slack (setup -26.4 ps on 4 slice inputs and one top path, hold -5.3 ps at FF on 5 slice inputs, from a 45.1 ps spread of the partition clock pins at SS on the final views) and record, 25 passed; electrical (19 slew pins, port buffers) and levels open; a whole run with the new entries and rows at 901f839: SIGNOFF OPEN, 27 passed; record l2pc_port_defects"
part_round3_try1,2026-12-25,l2pc_part,"8fd9a68 RTL; a scratch copy of part_defects3's final-stage database, route_eco.tcl of 15957f0 in incremental mode with ECO_SETUP_SIZING_ONLY=1, margins 10 ps, 7 threads",eco,4.8,0.0,-22.5,,,33378,,"a third round of repairs, stopped before its detailed route; estimates: before -42.5 / -5.6 ps with 23 slew misses; sizing-only setup repair +3.1 ps; 172 hold buffers left hold at -5.6 ps; halfway buffers on 14 long nets made hold -22.5 ps; 15 new nets without a guide; record l2pc_port_defects"
lane_mid1,2026-12-25,l2pc_part,"8fd9a68 RTL; floorplan of part_defects3; clock_keep.tcl and scan_stitch.tcl holding the 143 lane registers mid-way through global placement (not kept); make part-grt, 7 threads",grt,-31.5,-337.4,10.0,0,,31614,4522.2,"tree -19.0 / +9.6 ps; worst u_link.lane_dn[77] to thru_dn_out[198] through 66 um of wire; against part_defects3's -9.3 / +8.1 ps at global route; not kept; record l2pc_port_defects"
top_clock_trim_trial1,2026-12-25,l2pc_top,"9068247 scripts plus flow/l2pc_top/clock_trim_trial.tcl (make top-clock-trim-trial) on the final top of top_defects3 and the final views of part_defects3",final (trial),-1.4,,-4.5,,,,,"an estimate that writes nothing: 7 BUFx10 delay stages (P2, P3, P6 one each, P4 and P5 two each), trimmed; partition pins 393.8 to 403.9 ps at SS (from 355.6 to 400.7); slice-input setup +7.5 ps or more at every partition; hold -2.3 and -4.5 ps into P0 and P7 unchanged; worst setup -1.4 ps into u_snoop_port0.fifo[6]; record l2pc_port_defects"
