run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note,minutes,peak_gb
E0,2026-12-19,engine RTL of 23:50 (before 17faa2f),idwt_engine,placement,-80.8,-3793.5,-11.6,,,12977.9,93580,all failures start at core_rst_n (reset at 50% budget); runs/idwt_engine_reset_fanout.rst,,
E1,2026-12-20,engine RTL of 00:36,idwt_engine,placement,2.1,0.0,-11.6,0 after 30 rip-up passes,,13359.7,96027,reset budget 40% of the period; no scan,,
T1,2026-12-20,top RTL of 01:08,ijiraq_idwt,placement,-396.2,-348270.7,17.8,,,11951.4,87303,broadcast nets and reset tree; runs/ijiraq_idwt_placement_timing.rst,,
E2,2026-12-20,4dfa3c7,idwt_engine,placement,20.0,0.0,-11.6,0 after rip-up (M2 39.6%),,13345.1,95883,final engine RTL with the port reset register; no scan; make engine-place FLOW_BUILD=build/final,,
T2,2026-12-20,4dfa3c7,ijiraq_idwt,global placement and repair (legalization unfinished),-28.7,-2211.1,,,,,,three endpoints at the ingress reset registers; make top-place FLOW_BUILD=build/final_top with the E1 engine abstract,,
T1b,2026-12-20,top RTL of 01:08,ijiraq_idwt,placement,-71.1,-624.5,17.4,0 after 30 rip-up passes (67558 before),,10906.8,83241,fanout limit 24 and capped setup repair; worst paths ingress port 3 inputs; runs/ijiraq_idwt_place.txt,,
E3,2026-12-20,4f3d8cd,idwt_engine,placement with scan,7.9,0.0,-7.3,not measured (script stopped after the database was written),,15401.5,98039,19792 scan flops in 4 chains of 4948; utilization 48.7%; make engine-place,,
E3a,2026-12-20,4f3d8cd with the clock tree script of this run,idwt_engine,clock tree,-16.3,-47.7,-37.2,,,,109717,first tree; one hold repair call left the staging-port paths; runs/idwt_engine_route.rst,,
E3b,2026-12-20,4f3d8cd with the clock tree script of this run,idwt_engine,clock tree,-4.2,-8.4,-26.5,,,,109450,best balancing round kept,,
E4a,2026-12-20,4f3d8cd with the route script of this run,idwt_engine,global route (stopped),-314.1,-85082.2,-103.4,0,,,,on E3b before repair; leaf clock nets routed over the memories; runs/idwt_engine_route.rst,,
E3c,2026-12-20,4f3d8cd with the clock tree script of this run,idwt_engine,clock tree,-4.0,-34.1,-6.5,,,,109632,leaf buffers moved to their registers; hold repair in rounds,,
E4b,2026-12-20,4f3d8cd with the route script of this run,idwt_engine,global route (stopped),-276.0,-83811.8,-106.4,0,,,,on E3c before repair,,
E3d,2026-12-20,2abc481,idwt_engine,clock tree,-9.9,-22.8,1.3,,,16860.7,109811,20 um leaf clusters and 60 um repeaters; hold +2.5 ps at FF,,
E4c,2026-12-20,2abc481,idwt_engine,global route,-57.6,-1273.6,2.8,0,,17158.7,112570,hold repaired on the routed estimate read back from SPEF; detailed routing refused (lane 2 multiplier launch clock 78 ps late in a gated subtree),,
T3a,2026-12-20,4f3d8cd with the spares hook (scratch build),ijiraq_idwt,placement,-363.3,-1649.0,,,,13163.4,92634,repeaters over the macros moved up to 160 um by legalization; ingress pins up to 215 um from their logic; runs/ijiraq_idwt_place.rst,,
T3,2026-12-20,751ed56,ijiraq_idwt,placement,7.7,0.0,0.1,81963 before rip-up (the rip-up pass stopped with GRT-0228),,11733.1,83308,scan and spares in place; signals estimated on M6 and M7; runs/ijiraq_idwt_place.rst,,
T3c,2026-12-20,751ed56,ijiraq_idwt,clock tree and repair,-228.4,-8241.9,-65.9,,,,114624,engine views written from the engine's clock tree database (estimate); 5928 hold buffers; runs/ijiraq_idwt_route.rst,,
T3g,2026-12-20,751ed56,ijiraq_idwt,global route (no repair),-397.2,-51181.8,-124.0,0 after 6 rip-up iterations,,,114624,repair on the routed estimate too slow and skipped; presence bits -345 ps once routed on M2 to M5; runs/ijiraq_idwt_route.rst,,
T3r,2026-12-20,751ed56,ijiraq_idwt,detailed route (first pass only),,,,,25036 markers after the first pass,,,capped at two passes; stopped early in the second pass without a database; runs/ijiraq_idwt_route.rst,,
E5,2026-12-20,4b68210,idwt_engine,scan flop sizing on the routed estimate,0.2,0.0,-0.6,changed nets only (congestion allowed),,,112605,"E4c with SDFHx2 to x4 free for setup repair: 5 resizes, 2 buffers, 33 hold buffers; a full new global route instead cost 180 ps (-238.0 setup, -114.8 hold); runs/idwt_engine_route.rst",,
T3h,2026-12-20,6453541 on the T3c database (scratch),ijiraq_idwt,global route with repair on the read-back estimate,-333.9,-61271.6,-9.0,0,,,,"trial of the top's repair: 133 setup cells and 3791 hold buffers in 16.5 min; worst are scan_out[7] and [6] (unbuffered in T3), pair read data -204 ps and presence bits -175 ps; runs/ijiraq_idwt_route.rst",,
E6,2026-12-20,6453541,idwt_engine,detailed route,-21.7,-54.0,-6.2,,0 markers after 8 passes (1 h 46 min at 8 threads; 36.4 GB),17169.4,112605,extracted (OpenRCX); the ECO on it was stopped (extraction in the same session dropped the router's patches: 1225569 markers); finished as routed with IDWT_ECO_REPAIR=0; runs/idwt_engine_route.rst,106,36.4
T4,2026-12-20,6ecf801,ijiraq_idwt,placement,-4.5,-4.5,0.8,0 after 30 rip-up passes,,12029.4,84617,frozen RTL; scan_out buffers beside the engine pins; runs/ijiraq_idwt_route.rst,,
T4c,2026-12-20,6ecf801,ijiraq_idwt,clock tree and repair,-221.2,-12762.1,-177.5,,,,115263,engine views from the E5 routed estimate (571.6 ps insertion at SS against 506.1 ps routed); 5170 hold buffers; merge hold at FF,,
T4g,2026-12-20,6ecf801,ijiraq_idwt,global route with repair on the read-back estimate,-267.6,-24755.1,-13.6,0,,,116818,"129 setup cells and 1426 hold buffers; worst are engine scan inputs, merge select, ingress ready and presence bits",,
T4r,2026-12-20,6ecf801,ijiraq_idwt,detailed route (two passes),,,,,5133 markers after pass 1 (33765 after pass 0),,,capped with IDWT_DRT_END_ITER=1 (1 h 53 min at 8 threads; 34.1 GB); finished as routed; runs/ijiraq_idwt_route.rst,113,34.1
T4f,2026-12-20,b31bd40 on the routed database of T4r,ijiraq_idwt,finish (fill and GDS),-200.7,-26845.8,-90.7,,5133 router markers carried over,13433.2,95733,finish rerun with the spares' supplies connected (102 floating supply pins before); sign-off run three on it (SIGNOFF FAIL; runs/signoff_first_pass.rst),,
E6e,2026-12-20,b31bd40 on a copy of the routed database of E6 (scratch),idwt_engine,timing ECO on the flow's extraction,-21.7,-54.0,-6.2,changed nets only (congestion allowed),stopped in the router's first pass,,,trial: 282 new cells and 1308 nets to route again; stopped by the out-of-memory handler (24 GB at 3 threads) beside the top's sign-off run; E6 unchanged,,
E6f,2026-12-21,a8de67f on a copy of the routed database of E6 (scratch),idwt_engine,timing ECO on sign-off's parasitics,1.3,0.0,6.0,changed nets only (congestion allowed),3288 markers after pass 0; 2548 at 30% of pass 1 when stopped,,,trial: slack on estimated wires for the changed nets after repair_design and repair; 300 new cells and 1446 nets; router at 37 to 39 GB at 8 threads; stopped by the out-of-memory handler while CI ran; E6 unchanged; runs/signoff_first_pass.rst,,
RP1,2026-12-20,2189cb5 plus the synthesis hook of 121b19b (scratch),module scopes of both levels,synthesis and sign-off rtl check per module,,,,,,,,"rtl probe: stock synthesis failed the ingress (829 of 906 registers), the scheduler (576 of 3,040) and the engine with its lanes as a black box (222 of 4,666); with the hook all three passed (the engine also with [[retimed]] for two loader bits); full synthesis with the hook gave 101,286 engine cells and 80,555 top cells; runs/signoff_first_pass.rst",,
TG1,2026-12-21,ca12f35 on the T4 netlist (scratch),ijiraq_idwt,floorplan and power grid only,,,,,,,,"trial of the M6 and M7 straps: M6 pads 0.16 um tall (1.5 um before), V7 end enclosure 36 nm by M7 (none before), 876 M5-M6 and 384 M7-M8 via arrays on VDD over each engine; not placed, routed or run through the deck",,
RM1,2026-12-21,cedeff2 on the routed-estimate database of E6 (scratch),idwt_engine,"detailed route probe (first pass, stopped)",,,,,,,,"router memory probe at 8 threads: with jemalloc 1.9 GB after track assignment and 11.7 GB at 10% of the first pass (13.4 GB in E6), 18 GB soon after; with MALLOC_ARENA_MAX=2 pin access alone had not ended in the time E6 took for it; the allocator is not the cause; runs/router_memory.rst",,
PA,2026-12-21,866dbac scripts on the E6 netlist (scratch),idwt_engine,placement,-0.3,-0.4,23.3,,,15267.1,100893,"trial of the input buffers at the pins (323 BUFx4) and a fanout limit of 16 (4,123 buffers in 1,552 nets); utilization 48.3%",29.5,2.2
PB,2026-12-21,866dbac scripts with repair_design -buffer_gain 4 (scratch),idwt_engine,placement (stopped),,,,,,,,repair_design -buffer_gain is deprecated in this OpenROAD and stopped with EST-0104 (inconsistent parasitics state); the option was dropped,,
TP1,2026-12-21,866dbac scripts with the top netlist of this session and E3-era engine abstract (scratch),ijiraq_idwt,placement,-33.4,-36.6,-0.3,0 after 30 rip-up passes,,12246.6,86828,"synthesis hook through; grid with M6 and M7 straps; crossing channel 66.96 um; worst path scan_in[12] into engine 3 through two placement buffers at 215 ps slew, and 18 engine scan and test pins over the 80 ps budget",34.8,4.7
E7,2026-12-21,866dbac,idwt_engine,placement,-2.2,-21.1,23.3,,,15427.5,102359,"25-bit lanes and the synthesis hook: 101,331 cells synthesized (108 s), logic 48.6% of the fixed outline; placement 48.8%; 20,238 flops",28.4,2.2
E8,2026-12-21,623f592 on the E7 placement,idwt_engine,clock tree and repair,-51.6,-1650.1,12.2,,,,113279,"cloned clock gates in 20 um leaf clusters, ungated leaves at the same depth, no delay buffers; register arrivals 338.9 to 380.7 ps at SS (std 5.3) and 179.9 to 205.3 ps at FF; 4,810 hold buffers (9,371 before); worst setup at the output queue gate enables from pix_ready; runs/idwt_engine_clock_tree.rst",33.7,2.3
E8g,2026-12-21,623f592,idwt_engine,"global route with repair, scan flop sizing",-27.0,-487.2,6.0,0,,,115062,"-160.2 ps after global routing before repair (u_control/vertical_level into lane 0, launch clock 57 ps late against the placement estimate); 1,506 hold buffers (6,316 in all); passed the gate to detailed routing",31.3,3.7
TC10,2026-12-21,87bc593 on the TP1 placement with the E6 views (scratch),ijiraq_idwt,clock tree and repair,-253.5,,-21.5,,,,,"own trunk to one tree per column, no repair cells on clock nets (22 before), SS arrivals std 17.5 ps (48.0), clock slew 37.7 ps at TT, 4,948 hold cells (7,219); worst setup scan_in[13] into u_engine3 and the ingress ready and valid registers; one port register 101.7 ps off; runs/ijiraq_idwt_clock_tree.rst",22.7,2.9
E6h,2026-12-21,eco.tcl of the next commit on a copy of the routed E6 (scratch),idwt_engine,"timing ECO, changed nets routed alone",1.6,,4.9,,0 markers,,,"312 cells changed, 637 nets routed in three band passes, every unchanged net identical; sign-off parasitics of E6 in, the stage extraction out; runs/eco_route.rst",49.3,8.8
E8r,2026-12-21,623f592,idwt_engine,detailed route,-4.8,-7.1,1.3,,"0 markers after 7 passes (25,271 after the first)",,,"router at 8 threads: 58 min in the router against 106 min for E6, 36.8 GB peak; timing on the flow extraction as the ECO stage read it (E6 read -21.7 ps setup and -6.2 ps hold so)",69.3,36.8
E8e,2026-12-21,10d6971,idwt_engine,"timing ECO, changed nets routed alone",0.5,0.0,5.8,,"0 markers, 0 of 356 changed nets unrouted",,,"on the flow extraction of E8r (-4.8 ps setup, +1.3 ps hold): 176 cells new, resized or moved; 356 nets routed in three band passes (504, 542 and 262 s); not yet signed off",30.2,9.5
E8f,2026-12-21,10d6971,idwt_engine,"finish (fill, GDS, extraction)",0.5,0.0,5.8,,0 markers,16558.3,110516,"utilization 52.3% (54.3% in E6) with 6,515 hold buffers (11,798); register clock insertion 346.0 ps at SS; views written one corner a session; no sign-off run yet",5.9,4.6
CI4,2026-12-21,"efd2762 (clean clone, empty HOME)",both levels,CI (.ci/run): function checks and quick engine placement,,,,,,,,"bench 16 of 16 (881 pixels per 1000 cycles), coverage 98.3% of lines and 97.3% of branches, mutants 29 of 30 and 17 of 20 in control logic, early sign-off of the placed engine (sdc 20 of 20) and the synthesized top pass; two earlier clones failed (mutant proofs stopped by the out-of-memory handler beside the router, and the engine SDC without a driver on every input)",20.1,
S-E8f,2026-12-21,07e2ce6 on the finished E8f,idwt_engine,sign-off (signoff run --record),0.5,0.0,5.8,,1 M3.S.6 (drc and routing),16558.3,110516,SIGNOFF FAIL with 22 checks passed: slack and rtl pass; electrical 2 pins at 0.3204 ns slew and scan_out[2] without a port buffer; clocks 19 register clock pins at 65.1 ps at TT under one ICGx5; drc on 77 of 384 windows; runs/idwt_engine_signoff.rst,41,12.7
E8e2a,2026-12-21,working tree of 3cf5ed0 on E8e (scratch),idwt_engine,second ECO round without the clock step (stopped),,,,,0 markers,,,"port buffer on scan_out[2], repair_design and the two listed nets: 7 cells changed, 14 nets routed in 3 min with no marker; stopped before extraction to add the clock step",9,4.6
E8e2b,2026-12-21,working tree of 3cf5ed0 on E8e (scratch),idwt_engine,second ECO round with the clock step at 66 ps (stopped),,,,,1 short after pass 1,,,"12 clock drivers copied, 120 cells changed, 292 nets in 2 passes; the first pass ended after 23 min with a short between clock_split_net10 and held wiring, which led to the retry with the held nets at a marker",33,10.3
T5,2026-12-21,working tree of 07e2ce6 with the spares at the bank grant,ijiraq_idwt,placement,-73.1,-248.6,3.1,0 after 30 rip-up passes,,12550.7,87013,"engine abstract regenerated from E7; worst paths scan_in to the engines' scan inputs over the engine column (208 ps slew at u_engine3/scan_in[0] against 80); spares at (138.2, 253.4) um",43,4.8
T6,2026-12-21,working tree of 3cf5ed0,ijiraq_idwt,placement,5.4,0.0,0.9,0 after 30 rip-up passes,,12349.3,87488,"engine scan and test ports over the egress strip and 24 BUFx12f at the channel mouths; scan_en at the engines 110 ps (80) and the port wires to the mouth buffers up to 497 ps, as placement leaves port nets unrepaired",43,4.8
T6c1,2026-12-21,working tree of 2c0b15a on T6,ijiraq_idwt,clock tree (stopped on an error),,,,,,,,the memory retap found no tree net within 100 um of u_pair2/column[4].u_bank/u_ram/clk after five attempts; the retap now widens a pin's reach by half each attempt,18,
EL1,2026-12-21,eco_write_age.tcl before this change (uncommitted) on a copy of T4f (scratch),ijiraq_idwt,"write-age ECO layout, finished",-313.8,-40724.0,-90.7,,"0 new markers, 5133 carried over",13435.5,95751,"18 cells added, 3 spare gates and 2 spare flops used, 54 nets routed; frozen passed, equiv failed (T4f has no register hook: 6,061 registers differ); a spare flop 120 um from the read grant logic; runs/eco_layout.rst",19.2,9.7
EL2,2026-12-21,2c0b15a's eco_write_age.tcl on a copy of T4f (scratch),ijiraq_idwt,"write-age ECO layout, routed (not finished)",-200.7,-31623.4,-90.7,,"0 new markers, 5133 carried over",,,"21 cells added (1 by repair), 1 spare gate (master swapped) and 2 spare flops used, 0 moved, 54 nets routed; changed paths -131.2 ps setup at SS (62 of 96 endpoints) and +71.9 ps hold at FF on the flow's extraction; not finished or signed off; runs/eco_layout.rst",20.9,5.2
T6c,2026-12-21,c957739 on T6 with the engine views of E8f,ijiraq_idwt,clock tree and repair,-205.1,-11250.7,-64.1,,,,116158,"port nets repaired after port buffering; 263 registers moved to leaves near their tree's median; 24 memories 14.6 to 32.9 ps ahead of their launchers at FF except u_pair2 column 0 and 4 (-55.6, -40.3); 4 port registers (30.7 to 95.2 ps off) got own taps that left them 120 ps off; 4,176 hold buffers; worst setup scan_in into engine 2 (flow mode)",53,3.0
T6g,2026-12-21,c957739 on T6c with the engine views of E8g,ijiraq_idwt,global route with repair on the read-back estimate,-550.8,-57465.2,-1.9,0,,,118519,"worst scan_in into engines 1 to 3 (-168 to -551 ps, flow mode), then u_pair1 bank_data (-230 ps) and ingress 2 and 3 beat_data (-165 ps); 2,354 hold buffers; the scan input setup check is made false in func and flow mode in the next commit",16,5.0
E8e2,2026-12-21,c957739 (clock driver copies at 68 ps) on E8e,idwt_engine,"second ECO round, finished and views written",0.3,0.0,-0.0,,"0 markers, 143 changed nets routed (one retry with 9 held nets)",,,"5 clock drivers copied, port buffer on scan_out[2]; the two slew pins were not repaired, since repair_design judges the net on its own estimate",32,10.3
S-E8g,2026-12-21,c957739 on the finished E8e2,idwt_engine,sign-off (signoff run --record),0.0,0.0,-0.005,,"6 M2 shorts (routing, lvs)",,,"SIGNOFF FAIL with 24 checks passed: clocks, drc, rtl and the port buffer now pass; 6 M2 shorts where the copies' input clock leaves were routed again against held wiring; 2 slew pins at 0.3203 ns; hold -0.005 ps on one scan path at FF",43,12.7
T6bc,2026-12-21,"c957739 with d52500b's retap changes (the SDC re-read still before the estimate), on T6 with the engine views of E8e2",ijiraq_idwt,clock tree and repair,-71.2,-1738.0,-64.4,,,,,"memories 4.7 to 29.1 ps ahead of their launchers at FF (reach widened), port registers u_pair2/column[1].enable 101.8 to 26.7 ps and a scheduler register 51.4 to 36.2 ps from the mean; scan input setup false",25,3.0
T6bg,2026-12-21,d52500b's top_route.tcl on T6bc,ijiraq_idwt,global route with repair on the read-back estimate,-185.6,-15447.3,-6.7,0,,,117958,"SDC read after the wire estimate; worst u_pair1 bank_data from u_ingress3/release_half through four BUFx2 of 11 to 16 loads and an HB4xp67 hold buffer driving 19.5 fF (375 ps at SS); 2,236 hold buffers; not routed in detail",22,5.0
E8e2c,2026-12-21,d52500b on E8e,idwt_engine,"second ECO round, finished and views written",2.3,0.0,-0.1,,"0 markers, 161 changed nets routed",,110542,"5 clock leaves split by a BUFx8, port buffer on scan_out[2], 2 far buffers, 105 neighbour nets and the 2 listed nets routed again",23,9.0
S-E8h,2026-12-21,d52500b on the finished E8e2c,idwt_engine,"sign-off (stopped after slack, lvs and electrical)",,,-0.14,,,,,lvs and electrical pass; hold -0.000143 ns at FF on next_set[638] to current_set[70]/SI; stopped to start the third round,9,
E8e3,2026-12-21,d52500b's eco.tcl on E8e2c (third round),idwt_engine,third ECO round,2.2,0.0,5.9,,"0 markers, 144 changed nets routed",,,"20 cells changed, one more far buffer (net3740), no clock leaf over 68 ps; the Makefile gains the round in the next commit",14,9.1
E9,2026-12-21,9d7b440,idwt_engine,placement (rebuilt from the committed flow),-2.2,-21.1,23.3,,,15427.5,102359,"rebuilt from synthesis in an empty build folder on a replaced machine; 101,331 cells synthesized in 160 s; utilization 48.8% of the free area; every figure equals E7's, so the placement repeats exactly; hold at SS with ideal clocks; the second global_route of the congestion estimate wrote its report under a garbled name in the build folder",33.9,2.2
E9c,2026-12-21,9d7b440,idwt_engine,clock tree and repair,-47.3,-1625.2,5.7,,,,112767,"the clock tree stage of a477c84 (T14n's version), first time in the build chain: register arrivals 356.7 to 399.3 ps at SS (std 4.4) and 194.0 to 214.9 ps at FF (std 2.8), worst clock slew 64.4 ps at SS; 3,982 hold buffers as in T14n; memories 20.4 to 29.6 ps ahead of their launchers at FF",25.1,2.3
E9g,2026-12-21,9d7b440,idwt_engine,"global route with repair, scan flop sizing",-46.3,-4284.0,6.0,0,,,114404,"-168.5 ps after global routing before repair; worst after repair pix_ready into u_queue's leaf clock gate enables (g_entry[9].u_gate/u_icg_leaf4/ENA -45.3 ps): input budget 471.5 ps after the 404.7 ps reference, six repair buffers, capture at the gate's clock 312.0 ps; 1,356 hold buffers; E8g reached -27.0 ps with the earlier tree; sent to detailed routing as the build chain does",50.4,3.7
T7,2026-12-21,9d7b440 with the E9 placement abstract,ijiraq_idwt,placement,14.5,0.0,0.9,,,,87166,baseline for the release_half copies; hold at SS with ideal clocks,56.1,4.8
T7b,2026-12-21,a77e2b5 with the E9 placement abstract,ijiraq_idwt,placement,39.2,0.0,-3.9,,,,86369,"16 copies of release_half in each ingress port (one per 16-bit write_data slice): worst path from the release_half registers +303.8 ps against +122.6 ps in T7 (nine BUFx2 in series there); whole-design worst +39.2 ps (a scheduler stream's state) against +14.5 ps in T7 (ingress ctx_level); 797 fewer cells (20,631 buffers and inverters against 21,484); hold at SS with ideal clocks, before the tree",53.5,4.4
E9r,2026-12-21,9d7b440,idwt_engine,detailed route,-28.9,-1483.1,1.1,,"0 markers after 7 passes (25,347 after the first)",,,"router at 8 threads: 115 min in the router against 58 min for E8r with the same settings and a like netlist, 36.1 GB in the router (37.0 GB stage peak); the machine showed up to 31% CPU steal during the first pass; timing on the flow extraction as the ECO stage reads it, worst still the u_queue gate enables from pix_ready",132.7,37.0
E9e,2026-12-21,9d7b440,idwt_engine,first ECO round (stopped during routing),-28.9,-1298.8,6.0,,,,,"clock step split one leaf, port buffer on scan_out[2], two far buffers; repair on the routed extraction left flow-mode setup at -28.9 ps (TNS -1483.1 to -1298.8 ps) with 204 cells new, resized or moved and 442 nets to route; stopped in its first routing pass, since the rounds all run the same repair, and the tree stage of 623f592 was put back in the chain",24,3.9
T7bc,2026-12-21,a77e2b5 with the E9 placement abstract (scratch),ijiraq_idwt,"clock tree on the placement abstract (trial, stopped on an error)",-477.1,,-579.7,,,,,"TOP_ENGINE_VIEWS set to the placement abstract: the engine balance read the engines' registers at 4,431 ps and built the whole top tree to about 4.45 ns at SS, then report_clock_figures stopped on a pin without a slow-scene clock edge (top_cts.tcl line 796); the trial mode is unusable as it stands and nothing was learnt about the release_half paths; port registers within 23.6 ps of their mean and clock slew 36.9 ps at most, before repair",78.6,3.2
CI6,2026-12-21,"a77e2b5 (clean clone, empty HOME)",both levels,CI (.ci/run): function checks and quick engine placement,,,,,,,,"bench 16 of 16 (881 pixels per 1000 cycles), coverage 98.3% of lines and 97.3% of branches, mutants 29 of 30 and 17 of 20 (same four survivors), sdc, constrained and exceptions pass at both levels, floorplan check on the quick placement passes; xvfb installed by the script; run beside the engine's detailed router and first ECO round",22.8,
E10c,2026-12-21,1f8efeb,idwt_engine,clock tree (repair still running when recorded),,,,,,,,"the tree stage of 623f592 back in the chain, on E9's placement: register arrivals 338.9 to 380.7 ps at SS (std 5.3) and 179.9 to 205.3 ps at FF (std 3.5), worst clock slew 81.1 ps, memories 3.4 to 23.5 ps ahead of their launchers at FF, all as in E8, so the chain rebuilds E8's tree exactly; -162.6 ps setup and -41.7 ps hold before repair; 46 min to this point (34 min for the whole stage in E8)",46,
T7c,2026-12-21,"72164e8 scripts on a copy of T7b, with views written from E9r's routed block",ijiraq_idwt,clock tree and repair (trial on pre-ECO engine views),-13.8,-17.0,-21.8,,,,114509,"before repair -6.9 ps setup and -88.2 ps hold at FF; registers 637.3 to 741.2 ps at SS (std 21.1), 338.3 to 420.6 ps at FF; no repair cell on a clock net; memories 5.8 to 41.1 ps ahead at FF; 3,332 hold buffers; hold repair stopped (RSZ-0064) with 275 input ports into the ingress beat registers about 20 ps short at FF",45.1,3.0
T7g,2026-12-21,72164e8 scripts on T7c,ijiraq_idwt,global route with repair on the read-back estimate (trial on pre-ECO engine views),-63.2,-1659.2,-2.8,0 (14.8% of derated capacity),,,116260,"66 failing endpoints; 54 from u_arbiter/grant_write_port through six BUFx2 in series (450 ps) and an HB4 (148 ps) into pair 1 and 2 bank data with -133 ps skew; ctx_block_start to ctx_column_offset padded with five HB4 (639 ps) because their column branches arrive 6 ps apart at SS and 128 ps apart at FF; 1,738 hold buffers",22.8,5.6
T8,2026-12-21,working tree of 72164e8 with 16 copies of grant_write_port,ijiraq_idwt,placement,17.4,0.0,-9.4,,,,87069,"one copy of the write data select per 16-bit slice (32 flops); worst u_progress clear_window into u_presence clear_now; synthesized 81,757 cells and 14,087 flops; hold at SS with ideal clocks",,4.8
E10c,2026-12-21,1f8efeb (chain restarted at 19:42 on E9's placement),idwt_engine,clock tree and repair,-51.6,-1650.1,5.8,,,,113279,"the same figures as E8 at this stage: -51.6 ps setup, +12.2 ps hold at SS, 4,810 hold buffers; register arrivals 338.9 to 380.7 ps at SS (std 5.3), 179.9 to 205.3 ps at FF",55.1,2.2
E10g,2026-12-21,1f8efeb,idwt_engine,"global route with repair, scan flop sizing",-26.8,-474.3,-0.1,0,,,115016,"E8g gave -27.0 ps; 1,506 hold buffers added here; hold +6.0 ps at FF after the resize step (5 min)",37.5,3.7
E10r,2026-12-21,1f8efeb,idwt_engine,detailed route,-7.5,-40.7,-8.1,,0 markers after 7 passes,,,"flow's extraction, flow mode; 105 min for the stage (E8r 69, E9r 133)",105.0,37.1
E10e,2026-12-21,1f8efeb,idwt_engine,"timing ECO, first round (changed nets routed alone)",2.0,0.0,-0.2,,0 markers,,,"5 clock leaves split, 187 new, resized or moved cells and 493 nets routed again; the second round's own extraction reads -7.4 ps setup at SS on u_queue's gate enables",38.8,9.6
E10e2,2026-12-22,1f8efeb and five uncommitted tries of the repair session,idwt_engine,"timing ECO, second round: repair session (stopped on tool crashes, then run with the block routed globally and without rebuffering)",-6.5,-26.6,6.0,,,,,"OpenROAD's setup repair ended in a segmentation fault at its first move on u_queue/g_entry[11].u_gate/u_icg_leaf3/ENA: in GlobalRouter::getPinGridPositions under rebuffering; without rebuffering in GlobalRouter::addDirtyNet under SwapPinsMove; with only vt_swap and sizeup in the same function under swapMaster; also with all guides cleared and on extract.tcl's extraction; it ran on the older 5_route.spef, and with global_route at the start of the session it failed on RSZ-0074 under rebuffering and ran through without rebuffering: -6.5 ps setup, +6.0 ps hold at FF on the changed nets' estimate, 25 cells, 154 nets; that became IDWT_ECO_REPAIR_GROUTE",5.2,4.4
T8c,2026-12-22,"72164e8 scripts on T8 (baa1273), views from E9r's routed block",ijiraq_idwt,clock tree and repair (trial),-1.4,-2.4,-35.5,,,,116478,"first try stopped at the end with STA-0341, because top_cts.tcl was edited while the stage read it; rerun unchanged; 4,490 hold buffers; CTS inserted 123 delay buffers",34.2,3.0
T8g,2026-12-22,72164e8 scripts on T8c,ijiraq_idwt,global route with repair on the read-back estimate (trial),-143.5,-14211.9,-4.8,0,,,118272,"no write-data select path among the 306 failing endpoints; 290 of them are input ports into the ingress beat, valid, ready and accepted registers, each behind one HB4 or HB3 hold buffer (104 to 162 ps at SS), with the capture clock 120 to 140 ps before the port budget's reference register at SS; 1,743 hold buffers",14.9,5.6
T9c,2026-12-21,"baa1273 with a shared delay of 14 BUFx12f ahead of the west columns (IDWT_TOP_SHARED_DELAY, not committed), on T8",ijiraq_idwt,clock tree and repair (trial),-24.6,-25.2,-34.8,,,,115450,"CTS inserted 64 delay buffers against 118 to 123 without the shared delay, but the branch balance then raised the engines and the top's registers landed at 754.6 ps mean at SS (std 30.3) against 722.9 for the engines' registers; not adopted",35.3,3.0
T9g,2026-12-21,the same on T9c,ijiraq_idwt,global route with repair on the read-back estimate (trial),-113.8,-13178.7,-9.6,0,,,116678,the same input-port class as T8g leads; not adopted,14.0,5.6
E10e2r,2026-12-22,38440da (chain restarted at the second ECO round),idwt_engine,"timing ECO, second round, repaired and routed (routed check failed)",-6.5,-26.6,6.0,,0 markers,,,"154 changed nets routed with 0 markers in 23.5 min, then the block's routed check failed: ten u_queue nets outside the changed set had lost their wire in the repair session; 747fbd8 routes such nets again and the round was restarted",35,9.1
CI7,2026-12-22,"fa26e5b (clean clone, empty HOME)",both levels,CI (.ci/run): function checks and quick engine placement,,,,,,,,passed in 1131 s beside the engine's ECO routing; lock not compared (no lock folder beside the clone),18.9,
E10e2b,2026-12-22,747fbd8 (restarted at the second ECO round),idwt_engine,"timing ECO, second round (block routed globally for repair, no rebuffering)",2.2,0.0,1.5,,0 markers,,,"25 cells new, resized or moved, 10 nets without a wire and 164 nets in all routed again with 0 markers; the round's own timing after routing",30.1,9.0
E10e3,2026-12-22,747fbd8,idwt_engine,"timing ECO, third round",2.2,0.0,1.5,,0 markers,,,109 nets routed again with 0 markers,32.7,9.6
E10f,2026-12-22,747fbd8,idwt_engine,"finish (fill, GDS, extraction) and views",2.2,0.0,1.5,,0 markers,,110557,"6,547 hold buffers, 175 clock tree cells, utilization 52.3%; register clock insertion 346.1 ps (skew 86.0) at SS late and 186.3 ps (skew 55.0) at FF early; the views give 346.4 ps at SS and 235.0 ps at FF as max_clock_tree_path",8.2,4.6
FT1,2026-12-21,"72164e8 with an uncommitted probe script, on a copy of T7b",ijiraq_idwt,placement probe: repair chains rebuilt as bisection trees,9.0,0.0,,,,,,"234 nets with repair buffers three or more deep; 3,786 repair buffers removed, 2,211 BUFx4f/BUFx6f tree buffers built, repair_design and repair_timing after; +39.2 ps before; not taken into the flow",11,
S-E10,2026-12-22,747fbd8 on the finished E10f,idwt_engine,sign-off (signoff run -j 14 --record),2.2,0.0,5.9,,0,16562.8,110557,"SIGNOFF FAIL with 27 checks passed; the only failed item is slack's pending item: nothing failed under the row idwt_engine:slack, which was then removed (a9a557b)",50,
S-E10b,2026-12-22,06f6f1c on the finished E10f (same GDS as S-E10),idwt_engine,sign-off (signoff run -j 10 --record),2.2,0.0,5.9,,0,16562.8,110557,"SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable); setup +2.243 ps at SS (u_control/read_band[0] to lane 1 coefficient_r[5]), hold +5.9 ps at FF; port registers within 16.6 ps of the mean; clock slew 47.6 ps at TT; IR drop 0.42% VSS, 0.39% VDD; 0 drc markers; rtl, equiv, gatesim, mutants and coverage pass",54.5,
T10c,2026-12-22,"1cd5587 before its fixes (uncommitted scripts), T8 placement, E10f views",ijiraq_idwt,clock tree (trial),,,,,,,,stopped in its clock figures: the port-register take-back left engine_reset[3].u_reset/local_rst_n without a clock (leaf named after the move); the moving balance target moved every branch 20 to 40 ps later,37.4,3.0
T10b,2026-12-22,"1cd5587 without the memory-tap change (uncommitted), T8 placement, E10f views",ijiraq_idwt,clock tree and repair (trial),-16.4,-51.8,-20.1,,,,116078,"4,090 hold buffers; columns within 5 ps before the column balance, then column 3 53 ps late from memory taps on its root net",32.8,3.0
T10bg,2026-12-22,"the scripts of T10b (global route without the branch balance), on T10b",ijiraq_idwt,global route with repair on the read-back estimate (trial),-90.6,-9763.4,-1.8,0,,,117433,"ingress column 41 ps before the mean at SS, egress strip 123 ps later than at the tree; failing endpoints are ingress input ports through HB4 hold buffers",14.2,5.8
T10g2,2026-12-22,1cd5587 on T10b,ijiraq_idwt,global route with the branch balance to the egress strip (trial),-91.8,-9826.0,-7.3,0,,,,balance moved west registers 70 to 120 ps later; no better than T10bg; the egress strip no longer sets the target,18.3,5.8
T11c,2026-12-22,"1cd5587, T8 placement, E10f views",ijiraq_idwt,"clock tree and repair (trial folder, taken into the build)",-12.6,-124.2,-25.4,,,,115851,"3,866 hold buffers; columns within 10 ps at SS and FF through repair; port registers within 35.3 ps (SS) and 15.0 ps (FF) of the mean; memory leads 10.1 to 44.3 ps at FF",28.5,3.0
T11g,2026-12-22,4877ed1 on T11c,ijiraq_idwt,"global route, branch balance, repair and hold trim (taken into the build)",-77.2,-621.4,-1.8,0,,,,"10 BUFx12f balance the west columns and engines within 10 ps; port registers within 31.4 ps of the mean; egress strip left late (723.8 ps midway at SS); 1,323 hold buffers; 278 HB cells trimmed",15.1,5.8
T11g2,2026-12-22,"the trim after the final estimate (commit after 4877ed1), on T11c",ijiraq_idwt,"global route, branch balance, repair and hold trim (trial)",-77.2,-621.4,-1.8,0,,,,same figures as T11g; 277 HB cells trimmed,18.1,5.5
TRIM3,2026-12-22,3fc5812 hold_trim.tcl on T11g2,ijiraq_idwt,"probe: hold trim with the slack in ps, two passes",-75.6,-528,-1.8,0,,,,"37 of 46 HB cells smaller, 9 kept; -70.3 ps before the changed cells were legalized and routed again",6,
SPLIT,2026-12-22,"an uncommitted step after 3fc5812, on T11g2",ijiraq_idwt,probe: failing loads of kept HB cells moved ahead of the cell,-75.6,-528,-1.8,0,,,,0 of 4 loads kept 5 ps of hold on the cell input; not taken into the flow,6,
TRUNK,2026-12-22,3fc5812 on T11g2,ijiraq_idwt,"probe: clock arrivals along the trunk, chains and column roots",,,,,,,,trunk 224.6 ps at SS to the trunk strip; column roots 318 to 506 ps; column trees 200 to 340 ps below their roots; engines not the latest branch before the balance,5,
DC-E10f,2026-12-22,c2efcaf on E10f,idwt_engine,design targets on the finished engine (CHECK_STAGE=final CHECK_LEVELS=idwt_engine scripts/check_floorplan.tcl),,,,,,,110557,"26 checks, 1 failed: utilization 52.3% against 48% +/- 4; pins, memories, halos, layers, four scan chains of 5,032 to 5,033 flops holding all 20,130 scan flops pass",1,
T11r,2026-12-22,3fc5812 scripts on T11g,ijiraq_idwt,detailed route (8 threads; in progress at the time of writing),,,,,"35,344 after pass 0; 11,036 at 80% of pass 1",,,pass 0 97 min; pass 1 at 80% after 109 min; not finished when recorded,206+,36.1
E11,2026-12-22,6a0f9b1 (rebuilt from an empty build folder on a replaced machine),idwt_engine,placement,-2.2,-21.1,23.3,,,15427.5,102359,"make engine-abstract from synthesis; every figure equals E7's and E9's, so synthesis and placement repeat exactly",37.9,2.2
E11c,2026-12-22,6a0f9b1,idwt_engine,clock tree and repair,-51.6,-1650.1,5.8,,,,113279,"equal to E10c: register arrivals 338.9 to 380.7 ps at SS (std 5.3), 179.9 to 205.3 ps at FF, 4,810 hold buffers",43.2,2.3
E11g,2026-12-22,6a0f9b1,idwt_engine,"global route with repair, scan flop sizing",-26.8,-474.3,-0.1,0,,,115016,"equal to E10g: 1,506 hold buffers",24.3,3.7
T12,2026-12-22,6a0f9b1,ijiraq_idwt,placement (rebuilt from an empty build folder),17.4,0.0,-9.4,,,,87069,"beside the engine's tree; every figure equals T8's, so the top's synthesis and placement repeat exactly",42.5,4.5
S1,2026-12-22,aaa410d's parent with the split step (trial folder),ijiraq_idwt,"trial: tree and global route on T12, engine trial views from E11c's tree stage",-72.2,-1087.3,-0.9,0,,,,"views from the engine's tree stage with placement parasitics (max_clock_tree_path 312.6 ps at SS, against 346.4 in E10f's routed views); tree -8.3 ps setup, -19.7 ps hold at FF, 3,608 hold buffers; global route: 1,166 hold buffers, trim 188 of 264 cells smaller, no split; worst scan_out[2] -69.9, ingress2 beat_valid -55.7 ps; a probe found the kept HB cells of regular threshold and the super-low-threshold ones better for setup at equal hold",16.7,5.8
S2,2026-12-22,aaa410d (trial folder),ijiraq_idwt,"trial: global route on S1's tree, hold cell chosen over size and threshold",-72.2,-391.1,-0.9,0,,,,"trim changed 255 of 264 HB cells; all ingress tdata paths pass; worst ingress path beat_valid -28.4 ps (from -55.7), its HB3 also serving both ready registers; worst path scan_out[2] from engine 0 (-72.2 ps, the tree-stage views' scan_out arc)",21.0,5.8
S3,2026-12-22,aaa410d with the split trying the worst failing load alone (trial folder),ijiraq_idwt,"trial: global route on S1's tree",-72.2,-391.1,-0.9,0,,,,"no split taken in the stage; a probe on its database found a split's readings wrong (new nets carry no parasitics until routed): a second trim with a split read setup TNS -339 ps in the session and -464 ps once routed, against -421 ps before; a swap and its reversal also moved one output's hold by 1.4 ps and setup by 5 ps; the split step was dropped",20.5,5.8
E11r,2026-12-22,6a0f9b1,idwt_engine,detailed route,,,,,0 markers,,,"8 threads; 90 min for the stage (E10r 105), 36.7 GB peak",90.1,36.7
S4,2026-12-22,commit after aaa410d (trial folder),ijiraq_idwt,"trial: global route on S1's tree, trim in up to three rounds on a renewed estimate",-72.2,-369.7,-0.9,0,,,,"round 1 as S2 (255 of 264 changed, TNS -391.1 ps), round 2 changed 2 more (TNS -369.7 ps), round 3 none; ingress worst beat_valid (ingress 2) -28 ps; worst path scan_out[2] from engine 0 on the tree-stage views",17.0,5.8
DENS,2026-12-22,066e94d (probe on S4),ijiraq_idwt,"probe: cell density in 20 um tiles on S4's global-route database",,,,,,,,"crossing channel tiles at 47 to 65% of their area in cells against the placement target of 55%; 84 of 167 free tiles under 10%",1,0.9
E11e,2026-12-22,6a0f9b1,idwt_engine,"timing ECO, first round (changed nets routed alone)",2.0,0.0,-0.2,,0 markers,,,"equal to E10e: the routed block's extraction reads -7.5 ps setup (TNS -40.7) and -8.1 ps hold as E10r did, 493 nets routed again with no marker; so the detailed route at 8 threads repeats too",43.8,9.6
S5,2026-12-22,066e94d (trial folder),ijiraq_idwt,"trial: tree and global route on T12, engine trial views from E11's global route",-38.9,-1217.3,-7.0,0,,,,"views with max_clock_tree_path 369.5 ps at SS and 254.0 ps at FF (E10f's routed views: 346.4 and 235.0); tree -16.8 ps setup, -29.2 ps hold at FF, 4,000 hold buffers; global route 1,265 hold buffers, trim 3 rounds, 57 HB cells kept on failing paths; 21 failing endpoints listed: scan_out[2] -38.9, ingress beat_valid -35.6 to -24.2, ingress 3 beat_data -21.7 to -17.8, u_presence clear registers -25, cfg_levels into engines 0 and 1 -20.6; hold -7.0 ps at FF into a pair 2 bank",38.0,5.8
E11e2,2026-12-22,6a0f9b1,idwt_engine,"timing ECO, second round",2.2,0.0,1.5,,0 markers,,,"equal to E10e2b: 164 nets routed again with no marker",23.1,8.9
E11e3,2026-12-22,6a0f9b1,idwt_engine,"timing ECO, third round",2.2,0.0,1.5,,0 markers,,,"equal to E10e3: 109 nets routed again with no marker",24.1,9.0
E11f,2026-12-22,6a0f9b1,idwt_engine,"finish (fill, GDS, extraction) and views",2.2,0.0,1.5,,0 markers,16562.8,110557,"equal to E10f in every summary figure: 6,547 hold buffers, 175 clock tree cells, utilization 52.3%, register insertion 346.1 ps at SS; views max_clock_tree_path 346.4 ps at SS and 235.0 ps at FF; the whole engine chain from synthesis to views took 5 h 11 min (13:40 to 18:51 UTC) beside the top's placement and trials; no sign-off run on E11f",10.3,4.6
S-E11,2026-12-22,e8a2d2c on the finished E11f,idwt_engine,sign-off (signoff run -j 10 --record),2.2,0.0,5.9,,0,16562.8,110557,"SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable); every figure equals S-E10b's: setup +2.243 ps at SS, hold +5.9 ps at FF, port registers within 16.6 ps of the mean, clock slew 47.6 ps at TT, IR drop 0.42%, 0 drc markers",55.1,13.0
T13c,2026-12-22,e8a2d2c on T12 with E11f's views,ijiraq_idwt,clock tree and repair,-12.6,-124.2,-25.4,,,,115851,"every figure equals T11c's (E10f's views equal E11f's): 3,866 hold buffers; before repair -42.0 ps setup and -102.3 ps hold at SS",30.4,3.0
T13g,2026-12-22,e8a2d2c on T13c,ijiraq_idwt,"global route, branch balance, repair and hold trim in three rounds",-27.8,-308.8,-1.8,0,,,117210,"after repair and before the trim -132.4 ps (TNS -8,019 ps); the trim changed 278 of 296 HB cells on failing setup paths over its rounds; 1,323 hold buffers; port registers within 31.4 ps of the mean at SS; worst endpoints: u_ingress2 beat_valid -27.8, ctx_row -26.9, u_ingress1 beat_valid -23.3, scan_out[0] -20.8, cfg_levels into engine 0 -15.8, a scheduler sel_jobs register -14.7, u_presence clear_now -14.2; hold -1.8 ps at FF; no overflow",18.1,5.8
P1,2026-12-22,"5375c99 with the top's placement density 0.45 (trial folder, not committed)",ijiraq_idwt,"trial: placement at density 0.45, then tree and global route on E11f's views",66.6,0.0,29.3,,,,86306,"placement: 44.4 min, 4.5 GB, 763 fewer cells than T12, densest 20 um tile 46% against T12's 52% (probe DENS on both)",44.4,4.5
P1c,2026-12-22,trial folder on P1,ijiraq_idwt,trial: clock tree and repair,-4.1,-32.0,-32.5,,,,113701,"2,595 hold buffers (T13c 3,866); hold at SS -45.0 ps; hold repair stopped with RSZ-0064 on u_ingress1 accepted",28.6,2.9
P1g,2026-12-22,trial folder on P1c,ijiraq_idwt,"trial: global route, balance, repair and trim",-33.3,-99.2,-34.9,0,,,115003,"setup TNS -99 ps against T13g's -309 ps and wirelength 2.21 against 2.50 m, but hold repair stopped with RSZ-0064 and left the ingress port registers (accepted, beat_data) 31 to 35 ps short of hold at FF and 55.6 ps at SS, TNS -5,805 ps at FF: with the shorter port paths of this placement no hold cell fits without a setup miss; not adopted",18.3,5.8
T13r,2026-12-22,e8a2d2c scripts on T13g,ijiraq_idwt,detailed route (8 threads),,,,,12,,,"35,072 markers after pass 0 (75 min; T11r 35,344 in 97), 4,715 after pass 1 (105 min), 2,943 after pass 2 (46 min), 101 after pass 3, 15 after pass 4, then 12 through the stubborn-tile passes to the 64th; the 12 are M4 spacing at rd_out[0] of the upper bank of each vertically abutting bank pair (3 pairs x 2 columns x 2 abutments): the pin lies 48 nm above the bank's lower edge, where the bank below abuts; 0 antenna violations; the chain's next step failed on a wrong target path in the chain script (not the flow), and the ECO was started by hand at 01:53 UTC",325.9,37.3
T13e,2026-12-23,e8a2d2c scripts on T13r,ijiraq_idwt,"timing ECO round (stopped in its first routing pass)",-81.6,-1134.0,-23.1,,,,,"the routed extraction reads -81.6 ps setup (TNS -1,134 ps) at SS, against -27.8 ps at global route, and hold -5.8 ps at SS and -23.1 ps at FF; the repair session put a far buffer on clock_cross_net29416, the tree's crossing to the egress strip, and its estimate then read -136.7 ps setup and -180.1 ps hold at FF; 3,084 cells changed, 5,872 nets to route in 3 passes; stopped by hand in the first pass because the round had broken the rule of no repair buffer on a clock net; eco.tcl now leaves clock nets out of that step (untested)",33,4.5
RG,2026-12-23,ba7a8b7 scripts on T13r and T13g,ijiraq_idwt,probe: routed extraction against global route,-81.6,,,,,,,"failing setup endpoints at SS: 63 routed (5_route.spef) against 28 at global route (fresh estimate on 5_1_grt.odb); ingress beat_valid -20.6 routed against -27.8 ps, scan_out[0] and [3] meet once routed; the loss is u_presence clear_now (-12.2 to -81.6 ps; an AO32x2 on 44.2 fF with a 370 ps edge), u_merge fifo_data (new, -52.2 ps; pix_valid's select through five BUFx2 placement buffers in series) and the engines' cfg inputs (cfg_levels -15.8 to -49.0 ps; a broadcast through four placement buffers)",5,3.1
T13e1,2026-12-23,dabb06a scripts on T13r,ijiraq_idwt,"timing ECO round, first try (stopped in its first routing pass)",0.3,0.0,-17.2,,,,,"clock leaves split (28), design repair 1,392 slew violations with 1,711 buffers, setup repair, hold repair (RSZ-0064 at -17.2 ps), hold trim: the round's estimate on changed nets read +0.3 ps setup at SS and -17.2 ps hold at FF (u_presence main_block), legalization moved one cell 158.6 um; 2,607 cells changed, 4,950 nets in 3 routing passes; no far buffer on the clock crossing; pass 1 (2,476 nets) fell from 5,527 markers to 26 in five router iterations and then held 13 to 21 M2/M3 shorts for 34 more at 1 to 2 minutes each, so it was stopped at 05:15 and the stage now caps each pass at 12 iterations, leaving markers against held wiring to the pass's second try",120,27.5
G1,2026-12-23,e8ef101 floorplan (bank row gaps) in a trial folder,ijiraq_idwt,trial: floorplan and placement,0.3,0.0,-5.4,,,,90156,"the floorplan with 2.16 um gaps between bank rows 0/1 and 2/3 (rows 1 and 2 and the crossing channel unchanged) placed to 2.53 m of legalized HPWL against T12's 2.09 m: global placement's last 30 iterations grew HPWL by 36% (T12 14%), design repair found 1,995 slew violations (T12 559) and added 4,004 buffers (911), setup before repair -191.7 ps (-9.4), and the congestion estimate needed all 30 rip-up passes (91 min; T12 6) for 3.08 m (2.47 m); not adopted, the tree was stopped",123,4.9
F1,2026-12-23,e8ef101 with bank rows 0 and 2 flipped vertically (no gap) in a trial folder,ijiraq_idwt,trial: floorplan and placement (stopped in its congestion estimate),-29.3,-68.7,-6.5,,,,88306,"the other way to keep rd_out[0] off the bank below: rows 0 and 2 turned R180/MX so that the pin faces away; global placement's last 30 iterations grew HPWL by 32% to 2.32 m and legalized HPWL is 2.38 m (T12 2.09 m), setup -29.3 ps at placement; stopped, not adopted",57,4.5
G2,2026-12-23,e8ef101 floorplan (bank row gaps) with placement density 0.45 in a trial folder,ijiraq_idwt,trial: floorplan and placement,91.5,0.0,14.0,0,,,86204,"global placement held its HPWL at 1.77 m through its last iterations (T12 grew 14%, G1 36%), legalized HPWL 1.82 m (T12 2.09 m), 1,451 slew violations in repair, congestion estimate 2.24 m with no overflow after 4 rip-up passes (T12 2.47 m); P1 on the old floorplan at the same density placed to 1.80 m",43,4.5
G2c,2026-12-23,trial folder on G2,ijiraq_idwt,trial: clock tree and repair,-1.1,-9.5,-30.3,,,,113483,"hold repair stopped with RSZ-0064 at -36.9 ps (SS) and -30.3 ps (FF), TNS -4,082 and -4,155 ps, on u_ingress3 accepted and the other port registers, as in P1c; worst path s3_axis_tvalid through its input buffer and one AND3 into accepted, 37 ps at FF against 67 ps of hold need (16 ps of nominal skew against the reference register, 38 ps of derates, 8 ps uncertainty, 5 ps hold time)",38.5,3.0
G2g,2026-12-23,trial folder on G2c,ijiraq_idwt,"trial: global route, balance, repair and trim",-19.5,-19.5,-25.6,0,,,114654,"one setup endpoint fails (TNS -19.5 ps against T13g's -309 ps); hold -38.9 ps at SS and -25.6 ps at FF (TNS -143 and -158 ps), all on ingress port registers (accepted, beat_valid, ready, beat_data) and a few u_merge fifo_data bits; 1,159 hold buffers; wirelength 2.25 m (T13g 2.50 m), no overflow",22.4,5.8
G2b,2026-12-23,ab24a3a scripts on G2's placement in a trial folder,ijiraq_idwt,trial: clock tree with branch hold cells,-11.7,-131.8,-11.8,,,,113700,"hold_branch added 192+16+9 = 217 cells in three rounds after hold repair; hold at FF -30.3 to -11.8 ps (TNS -4,155 to -36.0 ps) and at SS -36.9 to -6.7 ps against G2c; eight ingress ready registers stay under the margin; setup -11.7 ps (TNS -131.8 ps, G2c -1.1/-9.5) on ingress3 beat_data and accepted, the branch cells' own paths, after legalization",38.5,3.0
G2bg,2026-12-23,ab24a3a scripts on G2b in a trial folder,ijiraq_idwt,"trial: global route, balance, repair and trim",-19.6,-80.0,-19.1,0,,,114547,"the route's new clock arrivals open hold again (after global routing -68.1 ps at FF, TNS -4,060 ps) and hold repair stops with RSZ-0064 at -18.7 ps; ends with hold -16.6 ps at SS and -19.1 ps at FF, TNS -1,200 and -1,518 ps, on ingress2/3 beat_data (G2g without branch cells at the tree: TNS -158 ps at FF); setup -19.6 ps, TNS -80 ps; the global-route stage had no branch step, which is now added (G2b2)",22.9,5.8
G2b2,2026-12-23,9b38803 scripts on G2b in a trial folder,ijiraq_idwt,"trial: global route with branch hold cells, balance, repair and trim",-19.6,-80.0,-4.0,0,,,114665,"the global-route stage's branch step added 104+7+7 = 118 cells after its hold rounds; hold at FF -19.1 to -4.0 ps (TNS -1,518 to -29.2 ps) and at SS -16.6 to +9.7 ps against G2bg; no ingress port register is left among the failing endpoints at either check; setup -19.6 ps (TNS -80 ps) on the scan input of u_trunk_high/stg_data[189], then u_arbiter candidate_group at -7.8 ps; hold misses left on four u_merge fifo_data bits (-3.0 to -4.0 ps); 952 hold buffers, wirelength 2.25 m, no overflow",21.8,5.8
T13e2,2026-12-23,1f4cbe7 scripts (router cap 12) on T13r,ijiraq_idwt,"timing ECO round, second try (running at landing)",0.3,0.0,-17.2,,,,,"same repair as T13e1 (deterministic: 2,607 cells, 4,950 nets); routing pass 1 (2,476 nets) at 12 router iterations: 13 shorts after 75 min (58 held nets at them, some ingress column clock leaves), 5 after its second try (26 held nets), 0 after its third (59 min, beside trials); pass 2 (2,271 nets) started at 08:48 UTC, its first try left 21 markers after 67 min (32.7 GB, 123 held nets at them), and its second try was running at the session end, so no database was written; figures are the repair estimate on changed nets",212,28.1
F-M1,2026-12-23,"new egress merge and testbench (uncommitted, on b374274)",ijiraq_idwt,"function checks (signoff --only lock,design,bench,coverage,mutants, 12 jobs)",,,,,,,,bench 16 of 16 (881 pixels per 1000 cycles); coverage 98.4% of lines and 97.4% of branches by the design's runs alone; mutants 29 of 30 and 17 of 20 (same four survivors); the three extra merge runs pass in the coverage and mutant builds; runs/egress_merge.rst,13.8,
F-M2,2026-12-23,ccbaae9 (ECO revision: write_age.patch on this RTL),ijiraq_idwt-eco,"function checks (signoff --only lock,design,bench,coverage,mutants, 12 jobs)",,,,,,,,bench 16 of 16 with the stalled run on worst_level6 (881 pixels per 1000 cycles); coverage 98.4% of lines and 97.4% of branches; mutants 29 of 30 and 17 of 20 (the same four survivors as F-M1); the three extra merge runs pass in the coverage and mutant builds,14.0,
