run,date,commit,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells,note
lane_place_1,2026-12-23,96663f2,minv_lane,3_place (detailed placement),-1002.7,-6076.3,-11.8,GPL estimate 1579 (8.45% of tiles),not run,41238 (incl. SRAMs),286280 placed (229844 synthesized),first placement of the full lane; RTL stages far too deep
top_grt_1,2026-12-23,2aedb9f,minv_top,3_7 global route,-836,-24.7,not read,238647,not run,978 (top cells),5502 placed,spine overflow at the inner columns; ready gating and counters too slow
top_grt_2,2026-12-23,0bee203,minv_top,3_7 global route,-102.4,-1.27,not read,12126,not run,1530 (top cells),6085 synthesized,column OR chain; Gram link and request pins too far from their registers
top_grt_3,2026-12-23,9456ab4,minv_top,3_7 global route,-152.2,-2.19,not read,14752,not run,about 1530 (top cells),6085 synthesized,pins grouped at the centre channel; registers still 200 um west
top_grt_4,2026-12-23,86d30ba,minv_top,3_7 global route,-1912.0,-17.97,not read,4585,not run,about 1530 (top cells),6085 synthesized,fences ignored (no group); scan chain ends drifted east
top_place_5,2026-12-23,166c51a,minv_top,3_5 detailed placement failed,not reached,not reached,not read,not reached,not run,not reached,not reached,fenced pin registers; port and wire buffers left outside the groups failed legalization
top_grt_6,2026-12-23,5c9fc15,minv_top,3_7 global route,-60.7 (-44.5 functional),-0.16,not read,64198,not run,about 1600 (top cells),6085 synthesized,re-pipelined lane views; link paths 2.5 ps short; Gram nets cross lane 3
lane_place_2a,2026-12-23,eeacf5f,minv_lane,3_place (detailed placement),-195.1,-149.2,not read,not read,not run,39368 (incl. SRAMs),about 217000 synthesized,re-pipelined units; register-file write and pack paths closed
lane_place_2b,2026-12-23,a82fbc2,minv_lane,3_place (detailed placement),-203.0,-77.0,-10.5,GPL estimate 1329 (6.37% of tiles),not run,39130 (incl. SRAMs),217187 synthesized,load shifts registered; first multiply stage and reciprocal N remain
top_grt_7,2026-12-24,4b1ea87,minv_top,3_7 global route,-97.0 (functional),not read,not read,12426,not run,about 1600 (top cells),6085 synthesized,link pins grouped at the centre channel; overflow five times lower; link paths longer
top_grt_8,2026-12-24,e3f1ff5,minv_top,3_7 global route,-5.7 (functional),-0.01 (functional),not read,11278,not run,not read,6313 synthesized,Gram link buffer behind gram_ready; link ports met; port registers still placed on the spine
ci_trial_1,2026-12-23,0bee203,both,make test (lane through global placement),not timed,not timed,not timed,not read,not run,not read,not read,80 minutes in turn; floorplan script failed on cells of the global placement
ci_trial_2,2026-12-24,a91f75c,both,make test (lane through global placement),not timed,not timed,not timed,not read,not run,not read,not read,function group passed in 30 minutes; flow stages raced under make -j 2
ci_trial_3,2026-12-24,5fb253f,both,make test layout group (lane through global placement),not timed,not timed,not timed,not read,not run,not read,not read,layout group passed in 25 minutes after trial 2's synthesis and floorplan
lane_cts_1,2026-12-24,507e183,minv_lane,4_cts (tree and hold repair),-364.5,-709.3,-109.6,not run,not run,not read,about 257000 placed,stock tree with SRAMs and clock gates balanced by delay buffers; 15993 hold buffers; setup repair left out for its run time
lane_place_3a,2026-12-24,1268ebf,minv_lane,3_place (detailed placement),-25.9,-0.77,-11.5,not kept,not run,38445 (incl. SRAMs),222411 synthesized,operand and control registers copied; pivot products in carry-save form; first multiply and round stages remain
lane_place_3b,2026-12-24,895d53e,minv_lane,3_place (detailed placement),-78.2,-3.19,-10.8,GPL estimate 873 (5.66% of tiles),not run,38575 (incl. SRAMs),222923 synthesized,pivot unit closed; imaginary accumulator of unit 3 placed apart
top_route_1,2026-12-24,2f57bb2,minv_top,5_2 detailed route (stopped in round 3 of 12),-424.6 after the tree (-775.3 at global route),-7.05 after the tree,21.0 at SS and 0.7 at FF after the tree,18414,13833 after round 2 (41566 after round 1),1715 (top cells after the tree),12258 after the tree,clock trunk and spine subtrees; lane pins at 600 ps SS; overflow at the pin fields of columns 0 and 1
top_grt_9a,2026-12-24,203ffad,minv_top,3_7 global route,-12.9 (functional),-0.02 (functional),not read,13218,not run,not read,not read,baseline of the pin study: lane pins every fifth track; spine density 0.55
top_grt_9b,2026-12-24,203ffad,minv_top,3_7 global route,-21.0 (functional),-0.05 (functional),not read,5776,not run,not read,not read,lane pins every twelfth track
top_grt_9c,2026-12-24,203ffad,minv_top,3_7 global route,-2.7 (functional),-0.003 (functional),not read,1973,not run,not read,not read,lane pins every twelfth track and spine density 0.35; taken
lane_grt_1,2026-12-24,507e183,minv_lane,5_1 global route (not ended),not read,not read,not read,124 after 25 rounds (24328 after 5 in the first try),not run,not read,about 257000 placed,overflow at the middle SRAM pair; reserve lowered; router restarted its rounds after dropping a clock NDR
lane_place_4,2026-12-24,7cdb4d7,minv_lane,3_place (detailed placement),-88.5,-2.29,not read,GPL final overflow 0.192,not run,not read,222411 synthesized,pins on every twelfth track; accumulator sum of unit 4 spread by global placement
lane_place_5,2026-12-24,2923cba,minv_lane,3_place (detailed placement),-94.5,-11.9,not read,GPL final overflow 0.195,not run,not read,222411 synthesized,SRAM pairs in one row centred on the south edge; multiply-accumulate round stage of unit 0 and reciprocal quotients
lane_cts_2,2026-12-24,2923cba,minv_lane,4_cts (tree and hold repair),-271.5,-434.8,-38.2,not run,not run,not read,not read,15381 hold buffers; 15291 of 15642 failing endpoints start at scan_en; register paths alone -139.5 ps and -9.5 ns
lane_grt_2,2026-12-24,2923cba,minv_lane,5_1 global route (stopped by GRT-0116),not read,not read,not read,1449 after 5 rounds; 5 after 30,not run,not read,not read,SRAM row routes; 5 gcells left at the row's north edge stopped the flow
top_route_2,2026-12-24,d89e4f7,minv_top,5_route (detailed route ended),-856.3 at global route (-471.6 after the tree),-111.9 at global route,-817.7 at global route,7186,275 (266 shorts on M6),not read,not read,lane views from run lane_place_5; 3453 hold buffers; lane pins at 605-611 ps SS
lane_place_8,2026-12-24,not committed,minv_lane,3_place (detailed placement),-147.1,-23.1,not read,not read,not run,not read,not read,accumulator select copied per quarter word; placed worse in unit 1's accumulator loop; not taken
top_signoff_1,2026-12-24,6962fff,minv_top,sign-off of the top_route_2 database,-6965 (placed lane views),-1975,-7190,7186,275 (266 shorts on M6),1849.1 (top cells),6395 synthesized,final netlist unreadable (clock nets named as their buffers); placed lane views with a 9257 fF clock pin
lane_place_9,2026-12-24,6962fff,minv_lane,3_place (detailed placement),-109.9,-2.64,not read,not read,not run,not read,not read,implementation SDC of its own; round stage of unit 0 and reciprocal n_p; 8 threads
lane_place_10,2026-12-24,branch lane-rs,minv_lane,3_place (detailed placement),-375.8,-50.7,not read,not read,not run,36193 (synthesized),not read,round unit and c7 prefix adder; unit 1 pulled apart by placement; 4 threads
lane_place_11,2026-12-24,branch lane-rs,minv_lane,3_place (detailed placement),-268.5,-27.6,not read,not read,not run,36193 (synthesized),not read,Sklansky c7; round stage -2.6 and c7 +297; unit 2 pulled apart; 4 threads
lane_tree_3,2026-12-24,6962fff,minv_lane,tree alone on the lane_place_5 placement,not read,not read,not read,not run,not run,not read,not read,mean register arrival 473 ps (committed settings) and 387 ps (SLVT; clusters of 40; 120 um); 3 threads
lane_cts_3,2026-12-24,6962fff,minv_lane,4_cts (tree and hold repair),-154.9,-6.91,-17.8,not run,not run,not read,not read,15128 hold buffers; register paths only
lane_grt_3,2026-12-24,6962fff,minv_lane,5_1 global route,not read,not read,not read,0 after 30 rounds,not run,not read,not read,first lane global route without overflow; 8 threads; 80 minutes
top_route_3,2026-12-24,7d23e4d,minv_top,6_final,-475.8 (flow) / -570 (sign-off),-39.8,-533.7,7433,204 (182 shorts on M6),1871.2 (top cells),6395 synthesized,views from the lane after its tree; lane pins 749-885 ps routed; 3105 hold buffers; 4 threads
lane_drt_3,2026-12-24,6962fff,minv_lane,5_2 detailed route (stopped by memory),not read,not read,not read,0,not reached,not read,not read,memory 24 GB at 10% and 40 GB at 20% of the first round on 12 and on 6 threads; killed at 45.5 GB
lane_place_12,2026-12-24,branch cand3 (not committed),minv_lane,3_place (detailed placement),-148.0,-5.68,not read,not read,not run,not read,not read,round unit; c7 Sklansky adder; store gated per SRAM slice; unit 3's ir_m2 registers and operand copy 2 placed 100 um from the unit; 4 threads
top_route_4,2026-12-24,bbdffa1,minv_top,5_2 detailed route,not read,not read,not read,2079,69 after 8 of 12 rounds (not finished),not read,6395 synthesized,M4 and M6 a tenth held back; trunk rule in the global route (taken off 7 of 16 nets); first detailed round 13248 violations (was 18135); 4 threads
lane_place_13,2026-12-24,65e8020,minv_lane,3_place (detailed placement),-118.2,-19.8,not read,GPL final overflow 0.199,not run,36071 (synthesized),222541 synthesized,store gated per SRAM slice; units 1 and 3 pulled apart by placement (operand copies 2 and 3 drift to the read muxes); 6 threads
lane_cts_4,2026-12-24,65e8020,minv_lane,4_cts (tree and hold repair),-180.7,-42.6,-61.5,not run,not run,not read,not read,SLVT tree in clusters of 40; register arrival 176/359/413 ps min/mean/max; 15661 hold buffers ending at scan inputs
lane_grt_4,2026-12-24,65e8020,minv_lane,5_1 global route (stopped),not read,not read,not read,about 410 gcells after 45 rounds (stopped),not run,not read,not read,did not converge; stopped to give the lane route memory
lane_place_14a,2026-12-25,branch lane-operands (ca61997),minv_lane,3_3 global placement (stopped in detailed placement),not read,not read,not read,GPL diverged after the second timing-driven repair (HPWL 1.85e6 to 3.2e7 um),not run,35900 (synthesized),221976 synthesized,operand copies tied to their products; split gone at iteration 300; 322058 resizer buffers; 4 threads
lane_place_14b,2026-12-25,branch lane-operands (ca61997),minv_lane,3_place (global placement stopped at overflow 0.20),-582.9,-243.4,not read,not read,not run,35900 (synthesized),221976 synthesized,unit 0 accumulators 240 um from its sum and round stage; outside the flow; 4 threads
lane_drt_4,2026-12-24,6962fff,minv_lane,5_2 detailed route trials (stopped),not read,not read,not read,0,not reached,not read,not read,3-gcell tiles 32.7 GB before 10% of the first round; 21-gcell tiles 27 GB at 40% (schedule shortened); 8 threads
lane_route_4,2026-12-25,6962fff,minv_lane,6_final and GDS,not read (sign-off not finished),not read,not read,0,0 after 12 rounds (2 h 39 min; peak 39.9 GB),31317 (final cells),238899 final,project route script: 21-gcell first round and 14-gcell repair rounds; 2.37 m of wire; GDS 395 MB; 8 threads
lane_signoff_1,2026-12-25,aadc776 with the store of 6962fff,minv_lane,sign-off of lane_route_4 (stopped by memory),not read,not read,not read,not judged,not judged,not read,204370 (sign-off count),bench coverage equiv structure crossings pass; placement and DRC pass in a second run; others not reached
top_signoff_2,2026-12-25,aadc776 with the store of 6962fff,minv_top,sign-off of top_route_3 with the routed lane's views,-569.7,not read,-286.9,not judged,282 (260 M6 shorts),1871.2 (top cells),14788 final,gatesim and power now pass; macros fail (tree-stage LEF); IR VSS 100.8% at one cell; top hold buffers 14.07% of cell area
top_route_5,2026-12-25,b59b266,minv_top,6_final and GDS,-486.0 (flow),-25.3 (flow),-412.2 (flow),1370,0 after 9 rounds (78 min; peak 7.3 GB),1909 (final cells),15261 final,routed lane's views (lane_route_4); spine rows one row further from the lanes; GDS 449 MB with the lane merged; 3264 hold buffers; 4 threads
lane_signoff_2,2026-12-25,cecf2b9,minv_lane,sign-off of lane_route_4 in groups (two runs stopped by memory),-764.3,-733.3,-245.7,not judged,pass (lane_signoff_1),31317 (final cells),204370 (sign-off count),lvs grid equiv bench coverage crossings placement pass; rtl open (8473 registers); size open
top_signoff_3,2026-12-25,cecf2b9,minv_top,sign-off of top_route_5 in groups,-483.2,-20.0 (408 endpoints),-39.5 (SS); -186.7 (FF),not judged,drc stopped after 10 of 1303 windows,1909 (top cells),15261 final,macros routing grid ir power rtl pass; slew 145 pins; port skew 90.9 ps; top hold buffers 16.08%
flat_final_1,2026-12-25,cecf2b9,both,flat timing of lane_route_4 and top_route_5,-764.3 (func SS),-5888.1,-245.7 (func SS); -252.6 (func FF),not judged,not judged,not read,not read,lane pins 619 to 643 ps; lane registers 1011 to 1381 ps; top registers 875 to 1231 ps at SS; 17.7 GB a session
lane_signoff_3,2026-12-25,8925ce9,minv_lane,gate simulation of lane_route_4 alone,not judged,not judged,not judged,not judged,not judged,not read,not read,gatesim passes: every bench run on the synthesized and final netlists from four start states (33 min)
top_signoff_4,2026-12-25,8925ce9,minv_top,DRC of top_route_5 alone,not judged,not judged,not judged,not judged,6 (M6.W.3 on the clock trunk) in 1303 of 6512 windows,not read,not read,trunk rule 0.064 um is twice the M6 minimum width; 146 min on 10 cores
lane_eco_1,2026-12-25,63a83c7,minv_lane,repair on the routed lane; detailed route stopped after 5 rounds,-180.3 (global-route estimate),-62.2 (estimate),-5.3 (estimate),not read,2048 after 5 rounds (stopped),+0.7% (hold buffers),+5982 cells,58 clock leaves routed again on M2-M6; 1951 repair and 3756 hold buffers; router peak 46.2 GB on 14 threads
lane_signoff_4,2026-12-25,63a83c7,minv_lane,design bench and goals,not judged,not judged,not judged,not judged,not judged,not read,not read,goals pass: update 16144 cycles and tone 64 cycles with the bench in the same run
top_signoff_5,2026-12-25,63a83c7,minv_top,design bench and goals,not judged,not judged,not judged,not judged,not judged,not read,not read,goals pass: update 16144 cycles and tone 64 cycles with the bench in the same run
flat_final_2,2026-12-25,11baf82,both,flat timing of lane_route_4 and top_route_5 with the corrected script,-764.3 (func SS),-5888.1,-245.7 (func SS); -252.6 (func FF),not judged,not judged,not read,not read,parasitics item passes (0 loaded drivers unannotated; 9427 unloaded left out); slack and clock table as flat_final_1; 2 sessions at a time
lane_place_15,2026-12-25,a4094f9,minv_lane,3_6 setup repair on the lane_place_9 placement,-59.8,-0.74,-11.9 (ideal clocks),not read,not run,not read,about 221000 placed,repair_timing at the placement's estimate: 266 resized; 36 buffers; 6 clones; 19 endpoints left in unit 0's round stage; 8 threads
lane_place_16,2026-12-25,branch lane-round (not committed),minv_lane,3_6 setup repair,-113.0 (-214.6 before the repair),-0.44,-11.4 (ideal clocks),not read,not run,not read,not read,round stage's increment as a Kogge-Stone prefix: round stage -52.7 ps; unit 4's ir_m2 product -113.0 ps; 13 endpoints; 6 threads
lane_place_17,2026-12-25,c694618,minv_lane,3_6 setup repair,-26.7 (-91.3 before the repair),-0.11,-11.6 (ideal clocks),GPL reverted to overflow 0.138 after a divergence,not run,35692 (synthesized),219474 synthesized; 228847 placed,prefix increment in the round stage; only the second timing-driven step keeps its buffers; 11 endpoints; 6 threads
top_place_6,2026-12-25,branch top-enables (4cbc3c8 without its placement setting),minv_top,3_3 global placement (stopped by an assertion),not reached,not reached,not read,not reached,not run,not reached,not reached,first timing-driven step kept 29% more cell area at overflow 0.62; wirelength 6.4e5 to 1.09e7 um
top_route_6,2026-12-25,branch top-enables (4cbc3c8),minv_top,6_final (not taken),-304.8 (func at SS; STA session),-70.5,-443.6 (flow at SS),not read,2 (M6 shorts),not read,not read,dispatcher enables -414 to -193 ps; scan and tap registers placed away from their pins; lane views of lane_route_4; 4 threads
lane_grt_5,2026-12-25,a4094f9,minv_lane,5_1 global route (stopped in its hold repair),-236.1 before repair; -222.8 after setup repair (estimate),-75.1 (estimate),-419.9 (estimate),0 after 21 extra rounds,not run,not read,239004 after the tree,clocks allowed on M2 to M6 went almost all to M2 and M3; store scan paths miss hold; clocks held to M4 to M6 again; 8 threads
top_route_7,2026-12-25,4960f80,minv_top,6_final (no GDS),-546.3 (flow),-24.0 (flow),-421.5 (flow),1486 at the global route,6 (4 spacing and 2 shorts at the column 1 tap),not read,not read,trunk rule 0.096 um on the placement of top_route_5; detailed route 67 min; lane views of lane_route_4; 4 threads
lane_grt_6,2026-12-25,branch lane-round (lane sources of 2e67431),minv_lane,5_1 global route (stopped in its slew repair),-86.5 after the tree (placement parasitics),-13.6 after the tree,-32.7 after the tree,82 after two passes of 30 rounds (126 min),not run,not read,not read,placement of lane_place_17; clocks on M4 to M6; 14955 hold buffers; 8 threads
lane_signoff_5,2026-12-26,45d7b74,minv_lane,signoff --only ir on the routed lane of lane_route_4,not run,not run,not run,not run,not run,not read,not read,static drop 0.86% VDD and 0.83% VSS against the revised lane share of 1.2%; size 201602 of 440000 cells on the frozen synthesis passes
lane_tree_4,2026-12-26,45d7b74,minv_lane,4_cts probe (tree and placement of lane_place_17; no repair),not read,not read,-116.1 before and -107.6 after the scan reorder (placement parasitics),not run,not run,not read,not read,links between leaf nets 10960 to 1490; SI links below the 15 ps margin 7183 to 3404; 4 threads
lane_rtl_1,2026-12-26,45d7b74,minv_lane,signoff --only rtl;equiv on units synthesized alone,not run,not run,not run,not run,not run,not read,1002; 10649; 11655 registers,minv_cmac; minv_regfile and the register file with one unit pass with every register paired; co-simulation equal and fails on a changed gate; lane figure not reproduced
lane_place_18,2026-12-26,45d7b74,minv_lane,3_place (repaired),-24.5,-0.06,-11.4,GPL reverted to 0.195 after its second timing step,not run,33896 GPL area,not read,fixed outline; no band; 6 threads
lane_grt_7,2026-12-26,45d7b74,minv_lane,5_1 global route (stopped after 16 rounds),-81.2 after the tree (placement parasitics),-16.5 after the tree,+15.0 after the tree repair,3134 / 722 / 718 gcells after 5 / 10 / 15 rounds,not run,not read,not read,placement of lane_place_18; 10584 hold buffers after the scan reorder; 6 threads
lane_place_19,2026-12-26,45d7b74 with the density band,minv_lane,3_place (repaired),-50.4,-0.29,-11.3,GPL reverted to 0.165 after its second timing step,not run,34092 GPL area,not read,density band of 40% along the SRAM row's top edge; 6 threads
lane_grt_8,2026-12-26,45d7b74 with the density band,minv_lane,5_1 global route (stopped in its setup repair),-436.1 before and -198.2 after 1830 repair iterations (estimate),-125.5 before repair (estimate),+10.3 after the tree,0 after 27 extra rounds (42 min; 743 / 73 / 35 after 5 / 10 / 15),not run,not read,not read,placement of lane_place_19; stock tree; 9407 hold buffers; 2.71 m of wire; 6 threads
lane_place_20,2026-12-26,45d7b74 with the band and GPL_KEEP_OVERFLOW 0,minv_lane,3_3 global placement (stopped),not read,not read,not read,GPL reverted to 0.234 after its second timing step,not run,not read,not read,no kept timing buffers; divergence persists; 4 threads
lane_place_21,2026-12-26,45d7b74 with -disable_revert_if_diverge,minv_lane,3_3 global placement (failed),not read,not read,not read,GPL-0307 divergence error,not run,not read,not read,revert off; the placer stops on divergence; 4 threads
lane_place_22,2026-12-26,96d617e with MAX_PLACE_STEP_COEF 1.0,minv_lane,3_3 global placement (stopped),not read,not read,not read,GPL reverted to 0.180 after 6805 iterations,not run,33156 GPL area,not read,smaller step delays the divergence only; 3 threads
lane_grt_9,2026-12-26,96d617e,minv_lane,5_1 global route with repair,-347.8 before and -143.7 after setup repair (estimate),-67.4 after repair (estimate),+15.0 after its hold repair (1155 buffers),0 after 30 rounds (33 min; 475 / 70 after 5 / 10),not run,not read,not read,placement of lane_place_19 with the hub tree; 6645 hold buffers; lane tree 308-396 ps from the pin at SS; spread 87.3 ps SS and 64.7 ps FF; 2.68 m of wire; 4 threads
top_clock_1,2026-12-26,45d7b74 with the scripted trunk (landed as d1b3970),minv_top,6_final (no GDS),-493.9 (SS),not read,-12.5 (SS); -122.5 (FF),1199 at the global route,19 on net10135,not read,not read,trunk rule kept on all 11 trunk nets; lane clock pins 572-593 ps at SS; clear_q hold +159.3 ps at FF; hold buffers 14.09%; lane views of lane_route_4; 4 threads
views_1,2026-12-26,8cef8c0 with the views target,both,make views and views-check on lane_route_4 and top_route_5,not run,not run,not run,not run,not run,not read,not read,all views built in 8 min 17 s (4.3 GB); check 38 pass and 5 fail on the top's Liberty (no arcs on AXI ports and irq; clk tree arcs min above max at SS and TT); damaged LEF case fails as it must; 4 threads
lane_grt_10,2026-12-26,c446819 (probe on the tree of lane_grt_9),minv_lane,5_1 global route without repair (probe),-631.3 plain; -93.9 resistance-aware (estimate),-422.4 plain; -39.6 resistance-aware,not read,not printed,not run,not read,not read,repeater nets of about 300 um on M2 and M3 take about 400 ps each in the plain route; resistance-aware layer assignment adopted; 4 threads each
top_clock_2,2026-12-26,671d3d8 with trunk repeaters at 185 um,minv_top,6_final after route repair (no GDS),-394.9 (SS); -154.8 (FF),not read,-26.0 (SS); -25.7 (FF),1186 at the global route,17 after the detailed route; 0 after the route repair,not read,not read,trunk spacing from the extraction's single-width M6 RC; 0.40-0.41 ps/um; lane clock pins 554-573 ps at SS; hold buffers 14.58%; lane views of lane_route_4; 4 threads
lane_grt_11,2026-12-26,b2054e0,minv_lane,5_1 global route (stopped in its setup repair),-93.9 after slew repair; -54.4 after 3140 setup repair rounds (estimate),-31.3 (estimate),+9.7 after the tree,0 after 30 rounds (43 min),not run,not read,not read,tree of lane_grt_9 with resistance-aware layer assignment; 2.61 m of wire; no database written; 6 threads
budgets_1,2026-12-26,3ae548c,minv_top,lane port budgets (make budgets),-43.8,,-53.2,,,,,lane pins as the top of top_route_5 sees them over the lane views of lane_route_4; worst setup at SS wreq_valid -43.8 ps; worst hold at FF sts_sat_count -53.2 ps; 30 s; 0.9 GB
lane_grt_12,2026-12-26,5515309,minv_lane,5_1 global route with repair,-55.7 after hold repair; -54.3 after setup repair (estimate),-24.1 (estimate; 1126 endpoints),repaired to 15 ps margin (456 hold buffers),0 after 30 rounds (41 min),not run,not read,not read,tree of lane_grt_9; setup repair on the worst 5% of endpoints ended in 32 min; 4546 resized (4239 VT); 769 buffers; 1 h 30 min; 7.6 GB; 8 threads
top_clock_3,2026-12-26,9b49442 with both keep-outs at 0.288 um,minv_top,6_final on the detailed route with the 0.288 um keep-out (no route repair; no GDS),-348.5 (SS); -259.6 (FF),-19.2 (SS); -0.7 (FF),-52.0 (SS); -98.5 (FF),3363 at the global route (1421 with the 0.192/0.2 um keep-out),85 after the detailed route; route repair stopped (FLW-0055),not read,not read,M4 and M6 kept clear of the trunk; trunk 0.100-0.103 fF/um and 0.29 ps/um at SS; lane clock pins 405-410 ps at SS; the 0.192/0.2 um keep-out stopped in its detailed route at 96 markers after 4 rounds; lane views of lane_route_4; 4 threads
top_place_7,2026-12-26,031986d (branch top-enables2): 85d75ab with the dispatcher loads on the ungated clock,minv_top,3_6 placement with its repair,-140.6 (SS; ideal clocks; STA session),-0.14,+20.9 (SS; ideal clocks),GPL reverted at 0.182,not run,1635 (without fill and taps),11930 placed (7066 synthesized),head; skid and centre registers load through enable multiplexers; scan registers stay near their pins; dispatcher column 3 valid registers 570-600 um from their lanes; lane views of lane_route_4; 4 threads
top_grt_10,2026-12-26,031986d (branch top-enables2): 85d75ab with the dispatcher loads and the channel units of the tree,minv_top,5_1 global route after the tree; then the flow's 5_2 detailed route (4 rounds),-252.5 (SS); -133.2 (FF) (estimate),-17.72 (SS),-71.3 (SS); -104.7 (FF),442,"35 after 4 rounds (9466 / 550 / 229 / 35); 27 with VDD or VSS, all in the spine",1890 (without fill and taps),14692,"registers north and south of the spine get units with one level of leaf buffers; gates take the column of their registers; column 1 spread 130 ps after the tree (109 in top_clock_2; 271 with the old script); hold buffers 12.40%; 4 threads; detailed route 1 h 1 min, 5.6 GB; route repair not run"
top_route_8,2026-12-26,031986d (branch top-enables2): 85d75ab as top_grt_10,minv_top,6_final after route repair (no GDS),-156.2 (SS); +58.8 (FF),-26.27 (SS),-21.9 (SS); -94.6 (FF),442 at the global route,0 after 8 rounds; 0 after the route repair,1890 (without fill and taps),14692,worst at g_lane[6] gram_valid from the column 3 valid register 600 um away; head entry multiplexers -128.3 ps; TNS at SS doubled from -12.26 ns; FF hold misses at the skid data inputs; detailed route 51 min and 6.9 GB on 2 threads; hold buffers 12.40%
top_place_8,2026-12-26,031986d (branch top-enables2): 85d75ab with lane-facing registers held in global placement (not taken),minv_top,3_6 placement with its repair,-291.4 (SS; ideal clocks; STA session),-3.64,+19.1 (SS; ideal clocks),GPL reverted at 0.193 with GPL_KEEP_OVERFLOW 0.3,not run,1689 (without fill and taps),12151 placed,604 lane-facing registers held at their pins; column 3 valid registers beside their lanes; scan port registers drawn 540 um into the spine; with every step keeping buffers the placer stopped on an assertion; holding the scan port registers too diverged (113484 buffers at the resize); holding the 540 non-scan lane-facing registers diverged too; both stopped; 4 threads
lane_drt_5,2026-12-26,f548bb3,minv_lane,5_2 detailed route (stopped after round 5; no database),-55.7 at the global route (estimate),not read,not read,0 (global route of lane_grt_12),5084 after round 5,not read,not read,21-gcell first round then 14-gcell repair rounds; 72350 / 19810 / 6899 / 5084 after rounds 0 / 3 / 4 / 5; 82.6 / 48.1 / 24.4 / 19.1 min; peak 41.5 GB; 8 threads
lane_drt_6,2026-12-26,00bbb85,minv_lane,5_2 detailed route in two parts (first part kept; second part did nothing),-55.7 at the global route (estimate),not read,not read,0 (global route of lane_grt_12),19810 after round 3,not read,not read,first part repeats lane_drt_5 (72350 / 19810 after rounds 0 / 3; 2 h 33 min; peak 41.0 GB); 95% of markers over the register file; resumed part reported 0 (markers not kept in the database) and its database was deleted; incremental pass stopped at DRT-1231; split removed; 8 threads
top_route_9,2026-12-26,6d99e77 with 3 um round the clock pins and the route ended after four rounds,minv_top,5_2 detailed route and route repair (repair stopped),not read,not read,not read,1408 at the global route,104 after four rounds; repair stopped at FLW-0055,not read,not read,tree and placement of top_clock_3 (keep-out 0.192 um M6 and 0.2 um M4); fifth round of the stock schedule stalled in one guide worker for 30 min; trunk and tap markers 2 -> 0; repair stopped on net10013 (M2 guide up to 1.7 um inside lane 4's south edge to a port buffer in the south margin); 4 threads
lane_place_20,2026-12-26,45ce08b (branch lane-rfdensity): 051b275 with a 45% density blockage over the register file,minv_lane,3_place and 5_1 global route (route stopped),-46.9 (placed),-0.24 (placed),-11.1 (placed; ideal clocks),13117 overflowing gcells after 5 rounds (main line 475),not run,not read,not read,region x 50-290 um y 104.2-175 um held at 0.27 of its area; register file moved to the SRAM row's corners; route stopped after 9 rounds; 8 threads
lane_place_21,2026-12-26,68e45b5 (branch lane-rfdensity2): 051b275 with a 75% density blockage over the register file,minv_lane,3_place and 5_1 global route (route stopped),-34.6 (placed),-0.10 (placed),-11.6 (placed; ideal clocks),1251 / 584 / 563 / 480 overflowing gcells after 5 / 10 / 15 / 20 rounds (main line 475 / 70 / 60 / 33); route stopped after 21,not run,not read,not read,same region held at 0.45; overflow at the SRAM row's upper corners; not taken; 6 threads to the tree then 8
top_route_10,2026-12-26,13164b8 with guides moved off the lane edges in the route repair,minv_top,5_2 route repair on the detailed route of top_route_9 (repair failed),not read,not read,not read,1408 at the global route,94 after the repair (104 before),not read,not read,two margin nets' guides moved to the gcell row below lane 4 and their vertical guides cut back: 0 nets below M7 over a lane; repair rounds 788 / 105 / 94; fourth round (guide workers) stalled at 10% for 14 min and was stopped; second pass on the 71 marked nets 878 / 205 / 177; 62 of 94 markers in the spine at x 460-520 um; 4 threads
top_route_11,2026-12-26,13164b8 with the repair of top_route_10 and the M4 trunk keep-out at 0.1 um,minv_top,5_1 global route to 5_2 route repair (repair failed),not read,not read,not read,1620 at the global route,89 after four rounds; 72 after the repair,not read,not read,narrower M4 strips (0.248 um in place of 0.448 um) took the markers from 94 to 72 with 51 still at x 460-520 um (lanes 2 and 3 Gram and control pins and the column 1 taps); wgt_data[68] port on a VSS M5 strap (25 of 588 north and south pins on or beside a strap); keep-out left at 0.2 um; 4 threads
top_route_12,2026-12-26,3322982 with the north and south pins kept off the M5 straps,minv_top,3_place to 5_2 route repair (repair failed),not read,not read,not read,1740 at the global route,189 after four rounds; repair stopped at FLW-0055,not read,not read,1096 strap spans excluded from the north and south edges; global route sent spine net net11233 down the column 0/1 channel and across lane 2 on M4 (84 markers over lane 2 at y 160-180 um); pins kept off the straps; 4 threads
lane_rtl_2,2026-12-26,37ff1b0,minv_lane,signoff --only rtl on the frozen lane's 5_1 global route,not run,not run,not run,not run,not run,not read,not read,rtl passes: 22428 of 22428 registers and 215 of 215 outputs proved equal to the frozen RTL (822 s; 11.9 GB); the figure of lane_signoff_2 came from the 6962fff lane; pending row minv_lane:rtl removed
top_route_13,2026-12-26,93fa0d0 with the M4 trunk keep-out under the root run only,minv_top,5_1 global route to 5_2 route repair (29 markers left); fill and final read on the detailed route,not read,not read,not read,720 at the global route,32 after four rounds; 29 after the repair,not read,not read,M4 keep-out 697 um (root run) in place of 2140 um; tree of top_route_12; repair 257 / 42 / 29 with no net over a lane; 26 of 29 markers in the spine and 22 with VDD or VSS; clk port pin 0.4 um long beside a VSS pad at x 0.464 um; trunk 0.319-0.325 ps/um and lane clock pins 447-458 ps at SS (top_clock_3 0.29 ps/um and 405-410 ps); 4 threads
lane_drt_7,2026-12-26,13164b8,minv_lane,5_2 detailed route in one session (all 16 rounds; nothing written),-55.7 at the global route (estimate),not read,not read,0 (global route of lane_grt_12),943 after round 16,not read,not read,rounds 0 / 3 / 4 / 5 / 8 / 12 / 16: 72350 / 19810 / 6899 / 5084 / 2738 / 1382 / 943; 5 h 16 min; peak 40.9 GB; the script was edited in the checkout during the run and OpenROAD read the new file after the loop (can't read budget) so no database or marker report was written; the route now runs a copy of its script; 8 threads
top_route_14,2026-12-27,acbf812 (trial in a scratch copy of the build of top_route_13),minv_top,5_2 route repair on the detailed route of top_route_13 (repair failed; 12 markers),not read,not read,not read,720 at the global route (top_route_13),12 after the repair (29 in top_route_13),not read,not read,17 grid via stacks M2-M5 named by markers removed where the rail keeps another stack within 11 um; repair rounds 289 / 28 / 12; a second pass removing 5 more stacks went 130 / 25 / 23 and is not kept; 0 nets below M7 over a lane; trunk unchanged; grid and IR not checked; 3 threads
lane_drt_8,2026-12-27,527fa6f,minv_lane,5_2 detailed route in one session to 6_final and GDS,-167.3 (flow corners; RCX extraction in the swap stage),-109.1,+1.3,0 (global route of lane_grt_12),943 after round 16,40122 (without fill; macros included),239922 without fill and taps (248283 with taps),all 16 rounds in 5 h 16 min with counts equal to lane_drt_7; peak 44.0 GB in round 3; 817 of 943 markers in 25 x 25 um at x 175-200 y 140-165 on register-file nets; GDS 391 MB; fill and final 14 min; 12 threads
lane_swap_1,2026-12-27,5dd5f58 (first trial) and the fix of eco_swap.tcl,minv_lane,5_2 threshold-voltage swaps on the detailed route of lane_drt_8,-87.1 after the swaps (-167.3 before; flow corners; RCX extraction),-25.3 (-109.1 before),+1.3,not run,943 (unchanged),not read,not read,first trial reached -82.1 ps but also resized 14 cells and swapped pins of 9 (last gasp and pin swaps) and its own check stopped it (FLW-0052); second trial with -skip_last_gasp -skip_pin_swap swapped 1745 cells only; 13.5 min; 8.0 GB; 4 threads; final and views of this session are from before the swaps
bench_mends_1,2026-12-27,cbff7d0 (mends f432a0c and aa1b7d9),minv_top and minv_lane,bench coverage and mutants on RTL,not run,not run,not run,not run,not run,not read,not read,"new runs headroom / idle / restart / excess fail on the RTL of 0517d32 and pass on the mended RTL; bench 19 of 19 items at both levels (16 runs, 61 s); workload 16144 / 64 cycles; coverage 100 / 99.9% top, 100 / 100% lane; mutants 90 / 95% top (survivors 15 16 26 95), 97 / 95% lane (33 109); X headroom 6 bits, 0 of 3000 tones at the X limit at 12 dB (9 with 3 bits)"
top_route_15,2026-12-27,cbff7d0,minv_top,3_5 detailed placement (stopped after 36 min),not read,not read,not read,not run,not run,not read,121272 movable after the placement repair,views of the placed mended lane (3_place): the repair after global placement found 11077 slew and 4626 capacitance violations and inserted 110921 buffers in 10746 nets; 104547 cells inside the lane outlines; the lane clock pin carries 9256.9 fF in the view; the top waits for the routed lane views; 4 threads
top_grt_10,2026-12-27,a909019 with GPL_TIMING_DRIVEN=0 (then committed),minv_top,5_1 global route after the tree; then the flow's 5_2 detailed route (4 rounds),-2707.1 at SS (route estimate; scan_out[29]),-49.8,-265.2 at SS,418 (246 on M6),"35 after 4 rounds (9466 / 550 / 229 / 35); 27 with VDD or VSS, all in the spine",not read,not read,"views of the mended lane after its tree (4_cts of lane_grt_13); timing-driven global placement diverged (wirelength x17) and its second buffering inserted 120348 buffers and crashed (signal 6); without it placement converged in 1 min 54 s; 3136 placement buffers, 933 hold buffers at the tree; overflow 720 in top_route_13; timing rests on views of an unrouted lane; 4 threads; detailed route 1 h 1 min, 5.6 GB; route repair not run"
lane_grt_13,2026-12-27,aa1b7d9 (lane sources of the mends),minv_lane,5_1 global route (stopped in its second series of overflow rounds; nothing written),-87.7 placed and repaired; -105.2 after the tree,-0.66 placed,-11.3 placed; 7660 hold buffers at the tree,not converged after 29 rounds (NDR taken off clknet_0_u_store/assembly_clk[3] and a second series begun),not run,35854 synthesized,220641 synthesized,"mended RTL from synthesis on a machine of 15 cores at 2.0 GHz: synthesis 21 min, global placement 27 min, clock tree 23 min, overflow rounds 5-10 min each; stopped 3 h 13 min into the route; worst placed paths g_mac[0] sum_re[41]; 8 threads"
bench_runs_1,2026-12-28,01a7deb,minv_top and minv_lane,design bench coverage and mutants on RTL,not run,not run,not run,not run,not run,not read,not read,"CI of 723ad37 failed the design check (16 bench runs, at most 12); tests share runs by +test and +seed lists, 11 runs; design 14 of 14 and bench 14 of 14 at both levels; TONES 0x1000 and STATUS[1] under rst_n checked; mutants top 90/95% lane 97/95% unchanged; bench 48 to 62 s"
lane_grt_14,2026-12-28,1643d7c with M6 adjustment 0.05 (then committed),minv_lane,5_1 global route (converged to 9; stage stopped by GRT-0116 in the route after its slew repair; nothing written),not read,not read,not read,"9 after 30 rounds (M6 5, M2 2, M4 2); 2080 / 151 / 26 gcells after 5 / 10 / 20 rounds against 5084 / 926 / 741 in lane_grt_13",not run,+0.8% in the slew repair,"1117 buffers inserted in 698 nets by the slew repair","tree database of lane_grt_13; overflow of lane_grt_13 over the western SRAMs and the register file, from the store data path placed beside the SRAM row; route 2 h 8 min plus 14 min pin access, slew repair 1 h 49 min; the stock script routes repaired nets without -allow_congestion, now added by the route hook; 8 threads"
top_route_16,2026-12-28,21653d4 with the free strip read from the lane view (then committed),minv_top,5_2 route repair on the detailed route of top_grt_10 (repair failed; 12 markers),not read,not read,not read,418 at the global route (top_grt_10),"35 before the repair; 1284 / 27 / 12 after its rounds",not read,not read,"first attempt stopped at FLW-0055 on wgt_data[4], whose M4 guide ran 1.7 to 2.27 um inside lane 4 in the strip that the lane view leaves free (2.137 um); guides now moved within the view free strip plus one gcell; 84 nets rerouted, guides moved on 49, 22 via stacks removed; 0 nets below M7 over a lane; trunk unchanged; views of the mended lane after its tree; 37 min, 4.1 GB; 4 threads"
lane_grt_15,2026-12-28,21653d4,minv_lane,5_1 global route (converged to 9; stage stopped in its setup repair; checkpoint 5_1_grt_route written; no 5_1_grt),-294.3 after setup repair on 5% of endpoints (-608.6 after slew repair; estimate),-146.1 (StTNS after repair),not read,"9 after 30 rounds (M6 5, M2 2, M4 2); 2080 / 151 / 30 / 26 gcells after 5 / 10 / 15 / 20 rounds",not run,+0.8% in the slew repair,1117 buffers inserted in 698 nets by the slew repair,"repeat of lane_grt_14 with the route hook: checkpoint written (FLW-7242) and incremental route after the slew repair passed (464 s); route 2 h 6 min plus 14 min pin access, slew repair 1 h 39 min; setup repair levelled at -294.3 ps after 226 rounds and stopped at round 850; checkpoint reads -1315.3 ps with route RC and -116.7 ps with placement RC; worst path regfile read port 1 to operand copy through the SRAM pin channel at x 177.6 um; 8 threads"
lane_place_22,2026-12-28,da90942 with the channel fences and the density band,minv_lane,3_3 global placement (diverged; GPL-0307; nothing written),not read,not read,not read,not routed,not run,not read,2116 cells in each channel group,"exclusive region per SRAM pin channel; the global placer counted the band's filler area (about 2100 um2) as fixed area of every region, so the channels' target density was -0.31 and their overflow stayed at 1.87; stopped after 370 iterations in 3 min 7 s; band given up; 8 threads"
lane_grt_16,2026-12-28,04ee0f6 to the global placement then c8b6c8e (SRAM channel fences without the density band),minv_lane,5_1 global route (stopped in its overflow rounds; nothing written),-353.5 placed before repair; -51.9 placed and repaired; -119.3 after the tree,-133.7 placed before repair; -0.41 placed and repaired; -32.2 after the tree,+14.1 after the tree,"15885 / 4771 gcells over capacity after 5 / 10 rounds against 2080 / 151 in lane_grt_15, over the SRAM row at x 90-270 um y 0-120 um; stopped at round 10",not run,35854 synthesized,"2116 cells and 622 taps in each channel group; 3848 cells joined the channels at the tree","synthesis again (placement settings moved out of config.mk), same area; first legalization failed (DPL-0017) until fence cells were moved onto the channel rows and 931 buffers off the SRAMs; register file spread along the top of the SRAM row; fences not kept; 8 threads"
lane_place_23,2026-12-29,72e4ee1 (legalization hook only; channel density not applied),minv_lane,4_1 clock tree (stopped; placement read),-360.1 placed and repaired (-552.7 before repair),-9.97 placed and repaired,not read,not routed,not run,35854 synthesized,"4250 cells moved out of the pin channels and 683 off the SRAMs at the first legalization, 1778 repair buffers moved out again after the repair (-300.4 to -360.1 ps); wirelength after legalization 1.89 m (+6%); 1344 register-file and unit cells left in the channels; 7 threads"
lane_place_24,2026-12-29,72e4ee1,minv_lane,4_1 clock tree,-259.8 placed and repaired (-415.3 before repair); -471.2 after the tree,-25.99 after the tree,+1.8 after the tree,not routed,not run,35854 synthesized,"channels at 40% density in global placement and the legalization hook: 557 cells moved out of the channels and 736 off the SRAMs; 90 register-file and unit cells in the channels; paths between the units west and east of the centred row go round it; not kept; 7 threads"
lane_grt_17,2026-12-29,463c25c (scripts equal apart from two comments),minv_lane,5_1 global route stage (5_1_grt written),-95.9 placed and repaired; -144.2 after the tree; -141.4 after slew repair and -123.7 after setup repair at the route estimate,-0.63 placed; -10.2 after the tree; -13.26 (StTNS) after the route repair,+11.3 after the tree; +14.2 after the route's hold repair,"0 after 9 rounds; 27 gcells over capacity after 5 rounds against 2080 in lane_grt_15",not run,35854 synthesized,"236859 at the route (taps included)","SRAM row in the south-east corner; wirelength 1.63 m legalized and 2.39 m routed (2.80 m in lane_grt_15); 8439 hold buffers at the tree, 257 at the route; 76 slew buffers in 49 nets; stage 38 min 50 s, peak 7.4 GB, against 4 h 49 min stopped in lane_grt_15; worst path u_recip q[17] with 53 ps of skew against it; 7 threads placement, 8 tree and route"
top_grt_11,2026-12-29,36f9037,minv_top,5_2 route repair (repair failed; 27 markers),-3318.1 at SS (route estimate; scan_out[29]),-43.1,-288.1 at SS and -359.9 at FF,453 (279 on M6),"37 after the detailed route; 27 after the repair, 26 in the spine at x 500-800 um",not read,not read,"views of the corner-row lane's global route (5_1_grt of lane_grt_17, one corner a session); 882 hold buffers at the tree; wirelength 706436 um; no net below M7 over a lane; timing rests on views of an unrouted lane; 4 threads beside the lane's detailed route"
lane_drt_9,2026-12-29,e1103f3 (DETAILED_ROUTE_HOURS=3.2 on the command line),minv_lane,5_2 detailed route (stopped at its budget after round 5; 5_2_drt written),-123.7 at the global route (estimate),not read,not read,0 (global route of lane_grt_17),"1777 after round 5 (61130 / 11971 / 3201 / 1777 after rounds 0 / 3 / 4 / 5); 1305 at x 150-200 um y 50-150 um by the SRAM row's upper west corner",not read,not read,"first detailed route of the mended lane, SRAM row in the corner; 2 h 55 min of rounds, peak 41.3 GB; round 6 not started by the budget; not a finished layout; 8 threads"
