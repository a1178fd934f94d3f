# Ijiraq-IDWT

Ijiraq-IDWT is the inverse 9/7 wavelet and colour reconstruction block of a DCI JPEG 2000 decoder. It takes the decoded code-block coefficients of a 2K or 4K codestream (12-bit XYZ, irreversible 9/7, up to six levels) on four 64-bit AXI4-Stream ports, stages them in 24 SRAM banks, and reconstructs the pixels in four identical engine partitions, each of which owns a 64-column stripe of a 256-column window. The pixels leave two at a time on one 72-bit AXI4-Stream port in their own clock domain. The target is ASAP7 at 1.06 GHz (943 ps), with 49 SRAMs: 24 staging banks and a step table at the top, and six line memories in each engine.

![Routed top level](runs/ijiraq_idwt_final.png)

The picture is the routed top ijiraq_idwt from run T4r (663.12 x 498.96 um): the 24 staging banks in three column pairs west of the trunk, the read root and step table in the crossing channel, and the four engines stacked in the east column as hard blocks. runs/ijiraq_idwt_place.png shows the same run at placement.

## Targets and results

The engine partition idwt_engine is signed off: its sign-off run S-E10b on the finished E10 (build of commit 747fbd8, run from commit 06f6f1c) ends SIGNOFF PASS, and so does S-E11 on the rebuilt E11f (commit e8a2d2c), which has the same GDS figures. The top ijiraq_idwt is not signed off. The figures below come from these builds and trials:

* The first full pass, routed and finished at both levels, with a complete sign-off report at each (SIGNOFF FAIL): engine E6 (commits 4b68210 to 6453541) and top T4r/T4f (6ecf801, b31bd40). Its routed figures are marked "first pass".
* The second pass's engine E8 (commits 623f592 to d52500b): the register hook, 25-bit lanes, a fixed outline and a rebuilt clock tree, routed with no marker and repaired in three ECO rounds. Its sign-off runs failed on fewer items each round: S-E8f passed 22 checks, slack and rtl among them, and S-E8g 24; S-E8h, stopped after three checks, passed lvs and electrical and missed hold by 0.14 ps on one scan path, which the third round repaired on the flow's extraction (E8e3) without a sign-off run. Its databases were lost with their machine, and the top was taken only to global route on it (T6bg, -185.6 ps).
* The rebuild E9 from commit 9d7b440, the first full run of the committed build chain (runs/idwt_engine_rebuild.rst). It differs from E8 only in the clock tree stage, which is the later version of trial T14n. It routed with no marker (E9r), but setup on the routed block is -14.2 ps in func mode and -28.9 ps in flow mode, and its first ECO round's repair did not move flow-mode setup, so the build was stopped there, without a sign-off run. Because E8's tree met setup where E9's does not, the flow now builds the tree stage of commit 623f592 again, so that `make` builds E8's tree and routing followed by the current ECO rounds. The top was placed on E9's placement abstract with the new release_half copies (T7b, commit a77e2b5).
* The rebuild E10 from commit 1f8efeb, the chain with E8's tree stage again, started at the tree on E9's placement (runs/idwt_engine_rebuild.rst). It repeats E8's figures at the tree and global route, routed with no marker (E10r) and passed its first ECO round (E10e, +2.0 ps setup in the round's own timing). Its second round's setup repair stopped on segmentation faults inside OpenROAD until the rounds after the first were made to route the block globally in the repair session and leave rebuffering out (commit 38440da, runs/idwt_engine_rebuild.rst). The round then routed its 154 changed nets with no marker but failed the block's routed check on ten u_queue nets whose wires the repair session had dropped (run E10e2r); such nets are now routed again too (747fbd8). From the second round on, E10 finished with +2.2 ps setup and +1.5 ps hold at FF on the flow's extraction, 0 markers and 52.3% utilization (E10e2b, E10e3, E10f), and its views were written. Its sign-off run S-E10 (`signoff run --record`, build of commit 747fbd8, runs/signoff.csv) ended SIGNOFF FAIL with 27 checks passed, among them lvs, drc, routing, rtl, equiv, gatesim, clocks, electrical, ir, power, goals and slack's 36 timing items. The one failed item is slack's pending item: nothing fails under the pending row idwt_engine:slack, so that row is removed (a9a557b). The configuration was run again on the same build (S-E10b, 54 minutes at 10 jobs) and ended SIGNOFF PASS with 28 checks passed: setup +2.2 ps at SS, hold +5.9 ps at FF, port registers within 16.6 ps of the mean clock arrival, clock slew 47.6 ps at TT, IR drop 0.42%, no drc marker (runs/idwt_engine_rebuild.rst).
* Top trials of the tree and global route on views written from E9's routed block (T7c to T9g, runs/ijiraq_idwt_route.rst), on T7b's placement and on T8's with copies of the write data select (commit baa1273).
* The top's tree and global route on the signed-off engine's views (T10 and T11, runs/ijiraq_idwt_route.rst, commits 1cd5587 to 3fc5812): the tree keeps its columns within 10 ps of each other through repair once the memories' clock buffers stand beside their tap drivers (T11c), and the global route balances the columns and engines again on its own parasitics and trims hold buffers on failing setup paths (T11g: setup -77.2 ps, TNS -621 ps, hold -1.8 ps at FF). T11g's database is in detailed routing (T11r).
* The rebuild from an empty build folder on a replaced machine (ninth session, commit 6a0f9b1, runs/ijiraq_idwt_route.rst, third pass): the engine E11 repeats E10 exactly through synthesis, placement, tree and global route, routed with no marker in 90 minutes (E11r), and its ECO rounds, finish and views give E10f's figures again (E11e to E11f: +2.2 ps setup, +1.5 ps hold at FF, 110,557 cells, 52.3% utilization, views at 346.4 ps insertion at SS); the whole engine chain took 5 h 11 min. Its own sign-off run S-E11 (tenth session, commit e8a2d2c, 55 minutes at 10 jobs) ends SIGNOFF PASS with every figure equal to S-E10b's. The top's placement T12 repeats T8 exactly. Top trials S1 to S5 ran the tree and global route on engine views written from E11's unrouted stages (make engine-trial-views) and changed the hold trim to choose each hold cell's threshold voltage as well as its size (commits aaa410d and 066e94d).
* The top on E11f's final views (tenth session, commit e8a2d2c, runs/ijiraq_idwt_route.rst, fourth pass): the tree T13c repeats T11c exactly, and the global route with the hold trim in rounds ends at -27.8 ps setup (TNS -309 ps) and -1.8 ps hold at FF with no overflow (T13g), against -77.2 ps in T11g. T13g's database was then routed (T13r, 12 markers).
* The eleventh session (commits e8ef101 and ab24a3a, runs/ijiraq_idwt_route.rst, end of the fourth pass and the fifth pass): a probe of where the routed top loses against global route (RG), the ECO round on T13r (T13e1, T13e2, which wrote no database), and trials of the fifth pass's floorplan with gaps between the bank rows (G1, F1, G2) and of the branch hold cells in the tree and global-route stages (G2b, G2b2).
* The twelfth session (commits b374274 to 3a0244f, runs/egress_merge.rst): the egress merge's repair with three testbench runs, and the function checks of both revisions on it (F-M1, F-M2). The machine had been replaced, so no database of the earlier passes survives; its layout figures are E12 (equal to E11f) and T14 through global route.

Each figure names its run, and runs/runs.csv gives the commit, run time and peak memory of each run. Timing is at SS (0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty, and hold at FF with 8 ps. Figures before extraction rest on estimated parasitics, and every figure rests on the memories' typical views.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, 4K interior window, six levels | at least 802 pixels per 1000 core cycles over a whole window, from its first ingress transfer to the beat that completes it | 956 to 972 over a whole window in both revisions, 956 with the first stripe on port 1 (`make window-rate`); 881 over lines 64 to 191 of the workload case, on the base RTL and on the ECO's, a figure that holds for that case's arrival only | WR1 (whole window, base RTL), WR2 (ECO revision, the same figures); testbench workload in F-M1 (base) and F-M2 (ECO revision) | met |
| Testbench | every run passes | 16 of 16 items at the top, 15 of 15 in the engine, with the 25-bit lane; the three extra merge runs pass in the coverage and mutant builds, but the command does not run them on netlists | F-M1 (top, RTL of 3a0244f); sign-off bench run bench_engine on the RTL of a29215d (runs/engine_lane_width.rst) | met |
| Coverage | 90% of lines and branches | 98.4% of lines, 97.4% of branches by the design's own runs | F-M1 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | F-M1 | met |
| Error against double-precision 9/7 | measured on the study's frames in doc/precision.rst, within 7 LSB max and 0.8 LSB RMS | 5.61 LSB max, 0.673 LSB RMS; 5.49 LSB over every short frame height; a tiled frame of saturated rectangles reaches 0.90 LSB RMS (PR1) | model/precision.py error and short; PR1 | measured, not a bound for every frame |
| Engine setup, 943 ps | slack of at least 0 | first pass -21.7 ps in sign-off; E8 passed in sign-off (S-E8f, +0.5 ps on the flow's extraction after the ECO); E9 routed -14.2 ps in func mode and -28.9 ps in flow mode on the flow's extraction, before its ECO rounds; E10 routed -7.5 ps in flow mode, +2.2 ps finished on the flow's extraction, +2.2 ps in sign-off (S-E10b) | sign-off on E6, S-E8f, E9r, E10f, S-E10b | met |
| Engine hold | slack of at least 0 at FF | first pass -4.0 ps in sign-off; E8 -0.14 ps in sign-off after its second ECO round (S-E8h) and +5.9 ps on the flow's extraction after the third (E8e3); E9 routed +1.1 ps on the flow's extraction; E10 +1.5 ps at FF finished on the flow's extraction, +5.9 ps at FF in sign-off (S-E10b) | sign-off on E6, S-E8h, E8e3, E9r, E10f, S-E10b | met |
| Engine hold buffers | (utilization target) | 11,798 in the first pass, 6,515 in E8 finished, 5,338 in E9 through global route (3,982 at the tree), 6,316 in E10 through global route as in E8 | E6, E8f, E9g, E10g | improved |
| Engine routing markers | none | 0 after 8 passes in the first pass, 0 after 7 in E8 (58 min in the router) in E9 (115 min, on a host with CPU steal) and in E10 (105 min for the stage) | E6, E8r, E9r, E10r | met |
| Top setup, 943 ps | slack of at least 0 | -200.7 ps in sign-off on the first pass; -185.6 ps at global route on E8 (T6bg); +39.2 ps at placement with the release_half copies (T7b; +14.5 ps without them in T7, on another path); on E9r's views -63.2 ps at global route (T7g), and -143.5 ps with the write-select copies (T8g), where the input ports into the ingress registers lead; on E10f's views -90.6 ps (T10bg) and -77.2 ps, TNS -621 ps with the branch balance and hold trim (T11g); on trial views from E11's tree stage, with the hold cell chosen over size and threshold voltage, -72.2 ps, TNS -370 ps, the ingress ports at -28 ps (S4); on trial views from E11's global route -38.9 ps, TNS -1,217 ps, the ingress ports at -36 ps (S5); on E11f's final views -27.8 ps, TNS -309 ps, the ingress ports at -27.8 ps (T13g); routed -81.6 ps, TNS -1,134 ps on the flow's extraction (T13e, before its repair; the round was stopped), +0.3 ps in the ECO round's own estimate on its changed nets (T13e1, not yet routed); fifth pass with bank row gaps at density 0.45: -19.5 ps, TNS -19.5 ps at global route (G2g), -11.7 ps, TNS -132 ps at the tree with branch hold cells (G2b), -19.6 ps, TNS -80 ps at global route with them (G2b2); on the new merge and E12f's views -79.4 ps, TNS -103.1 ps at global route, the worst a scan stitch across the engine column (T14g) | sign-off run three on T4f, T6bg, T7b, T7g, T8g, T10bg, T11g, S4, S5, T13g, T13e, T13e1, G2g, G2b, G2b2, T14g | open |
| Top hold | slack of at least 0 at FF | -90.7 ps in sign-off on the first pass; -2.8 ps and -4.8 ps at global route on E9r's views; -1.8 ps at global route on E10f's (T11g); -0.9 ps (S4) and -7.0 ps into a pair 2 bank (S5) at global route on trial views; -1.8 ps at global route on E11f's (T13g); routed -23.1 ps on the flow's extraction (T13e, before its repair), -17.2 ps in the ECO round's estimate (T13e1); fifth pass: -25.6 ps at global route without branch cells (G2g), -11.8 ps (TNS -36 ps) at the tree with them, on the eight ingress ready registers (G2b), -4.0 ps (TNS -29 ps) at global route with them, on four u_merge bits (G2b2); on the new merge -5.1 ps (TNS -15.3 ps) at global route, on u_merge/fifo_data[47] (T14g) | sign-off run three on T4f, T7g, T8g, T11g, S4, S5, T13g, T13e, T13e1, G2g, G2b, G2b2, T14g | open |
| Top routing markers | none | 5,133 after a capped route, most in the crossing channel (runs/ijiraq_idwt_markers.png); 35,344 after the first pass of T11r and 11,036 at 80% of its second, before its database was lost; the crossing channel holds 47 to 65% cells in 20 um tiles (DENS); 12 after T13r's 64 passes, none in the crossing channel, all M4 spacing at rd_out[0] where two staging banks abut vertically; the floorplan now has a 2.16 um gap there, not yet routed | T4r, T11r, DENS, T13r | open |
| Engine utilization | 48% of the free area, within 4 points | 48.8% at placement (E7, E9), 52.3% finished in E8 and E10; 54.3% finished in the first pass | E7, E9, E8f, E10f, E6, DC-E10f | open (0.3 points over in E10f) |
| Plain channels between engines | at most 12 um | 4.32 um | T4, floorplan check | met |
| SLVT | at most 35% of cells | 24.7% in the engine at placement, 23.8% at the top at placement | E7, TP1 | met so far |
| Outline | 4:3 landscape; engine at most 37,722 um2, top at most 330,871 um2 | engine 317.52 x 118.80 um (37,722 um2), top 663.12 x 498.96 um (1.329, 330,871 um2) | E7, TP1 | met |
| Pin sides | ingress west, egress east | as placed, floorplan check passes | T4 | met |
| Layers | M1 to M5 in the engine, M1 to M7 at the top, M8 and M9 for power | set in the flow and the router | E6, T4r | met so far |
| Static IR drop | at most 3% per rail, 2.0% at the top and 1.0% in the engine | engine 0.42% VSS, 0.39% VDD (41.6 mW, S-E10b); top VSS 2.69%, VDD 2.12% at the step table's SRAM (first-pass grid without M6 and M7 straps) | S-E10b, sign-off run three on T4f | engine met, top open |
| Cells | about 122,000 (an estimate; planned sizes corrected to 95,000 per engine and 80,000 at the top) | engine 101,331 synthesized, 114,404 at global route; top 81,757 synthesized with the release_half and write-select copies, 87,069 placed | E9, E9g, T8 | see the Size section of the specification |
| Scan | full scan, chains per clock domain | 4 engine chains, 20 top chains; shift simulation passes on both first-pass netlists | E6, T4r | met |
| Sign-off, both modes at every corner | SIGNOFF PASS at both levels | engine: SIGNOFF PASS, 28 checks passed (S-E10b on E10f, S-E11 on E11f); top: SIGNOFF FAIL with 17 checks passed on the first pass (T4f), no second-pass run | S-E10b, sign-off run three on T4f, runs/signoff.csv | engine met, top open |
| Flat timing across both levels | slack of at least 0 | setup -312.0 ps at SS, hold -90.7 ps at FF on the first pass | flat timing on E6 and T4f | open |
| Early sign-off (constraints, taps) | passes | PARTIAL, every judged item passed at both levels | CI on 751ed56, top rerun on 1d3a29b | met |

![Routed engine](runs/idwt_engine_final.png)

The routed engine idwt_engine of the second pass, from run E8f (317.52 x 118.80 um), with its six line memories along the south edge.

![Engine routing usage](runs/idwt_engine_congestion.png)

The engine's routing usage after detailed routing (run E6, `make engine-congestion`): each 2.16 um tile's routed wire length on M2 to M5 as a share of its tracks, in the busier direction, from blue (none) through green and yellow to red (all). The busiest tile uses 59% of its horizontal and 66% of its vertical tracks, and the 95th percentile is 40% in each direction.

![Top routing markers](runs/ijiraq_idwt_markers.png)

Where the top's detailed router left its 5,133 markers in run T4r (`make top-markers`): white is none and red the busiest 5 um tile (51 markers), with the banks and engines outlined in grey. They gather in the crossing channel between the second and third bank rows, at the mouths of the pair channels, and along the north strip. 1,359 of them lie against a supply net, mostly M3 spacing to the via stacks between the M2 rails and the M5 straps.

## Status

The RTL was frozen at commit 6ecf801. Since then it changed four times, each time with a report as its reason: the engine's lifting lane is 25 bits wide (a29215d, a failing test, runs/engine_lane_width.rst), each ingress port keeps 16 copies of its release_half register, one per 16-bit slice of the staging word (a77e2b5, the worst path of the top's global route T6bg), and the staging arbiter keeps 16 copies of grant_write_port, one per 16-bit slice of the write data select (baa1273, 54 of the 66 failing endpoints of the top's global-route trial T7g). The egress merge drops, after an egress reset, only the rest of the stripes that it had begun, and counts up to three stripes ahead per engine for TLAST (3a0244f, three failing testbench runs, runs/egress_merge.rst). The top's earlier passes and the fifth pass's trials used the merge before 3a0244f; T14 is the first top built on it.

Closed: the specification (doc/), the bit-true reference model with its error study, the staging protocol model check, the full-size RTL with all 49 SRAMs, the self-checking testbench with its throughput figure, coverage and mutants, the four-state reset check on the RTL, on the engine's synthesized and finished E7 and E8f netlists and on the top's synthesized TP1 netlist (scripts/reset_xcheck.sh, which runs a netlist from power-up 0 and from 1, doc/xcheck.rst), the review cases of doc/design_review.rst, scan inserted and stitched by the placement flow at both levels, the proof that the scan inputs reach only scan multiplexers (make scan-inputs), constraints for both modes at both levels, a complete first back-end pass at both levels with a sign-off report each, flat timing on the first pass, CI, the ECO revision's specification, model, RTL patch and tests, and the hand-off target with doc/integration.rst.

Done in the second pass:

- The register hook (flow/scripts/synth_registers.tcl) is in both levels' synthesis, so Yosys keeps every register's encoding and flop. The rtl check passed on the E8 engine (S-E8f).
- The engine's outline is fixed at 317.52 x 118.80 um. The 25-bit lanes and the hook give 48.6% of the free area at synthesis (E7) and 48.8% at placement (E7, repeated in E9).
- The engine's inputs have an 80 ps slew budget, each data input drives a BUFx4 at its pin, and the views carry the budget as each input pin's max_transition. The views leave out the port driver and load that write_timing_model would add to every arc.
- Repair works with a fanout limit of 16 at both levels.
- The engine's clock tree clones each clock gate into leaf clusters, with no delay buffers (runs/idwt_engine_clock_tree.rst). Hold buffers fell from 11,798 (E6) to 6,515 (E8) and 5,338 through global route (E9).
- The engine's timing ECO routes only its changed nets, in three rounds, each on the round before's extraction (doc/signoff.rst, Engine build chain). On E8 the rounds cleared the sign-off faults of S-E8f and S-E8g: a slew pair, a port without its own buffer, clock leaves over the slew limit and one M3 spacing marker.
- The top's tree no longer puts repair buffers on clock nets, balances to the routed engine's views, measures memory leads at the pin and takes port registers to their own taps where that helps (T6bc: port registers within 36.2 ps of the mean, memories 4.7 to 29.1 ps ahead of their launchers).
- The top's global route reads its SDC after the wire estimate, as sign-off reads it after the parasitics.
- The engine is signed off (S-E10b and S-E11 on its rebuild: SIGNOFF PASS, 28 checks).
- The top's tree stage keeps every register clocked (a checked move, and a stop on any unclocked register pin), balances its columns one by one against a fixed target, and stands each memory's clock buffer beside its tap driver; its global route balances the columns and engines again on the route's parasitics before the port budgets' reference register is picked, and trims hold cells on failing setup paths (T11c, T11g).
- The top's hold trim gives each hold cell on a failing setup path the size and threshold voltage (BUFx2 or HB1 to HB4, L, R or SL) that leaves the most setup slack with hold kept, in up to three rounds on a renewed estimate. The super-low-threshold cells lose less delay from SS to FF: on the same tree the ingress ports' worst path went from -55.7 to -28.4 ps and setup TNS at global route from -1,087 to -370 ps (S1, S2, S4).
- The reference model's 459 LSB on a 1024 x 32 six-level frame came from its step table, now fixed in the model and doc/interface.rst (tests/cases/one_sample).
- The egress merge no longer drops a stripe that it had not begun when an egress reset came, and counts TLAST right when an engine ends two stripes ahead of the current window. Three testbench runs in an extra bench of both top configurations fail on the earlier merge and pass now (runs/egress_merge.rst, F-M1).
- The ECO revision's stalled run decodes worst_level6, as the base's does, and `make eco-macros` (scripts/check_macro_places.tcl) holds the four engines and 49 SRAMs of the ECO's layout where the base has them. The configuration's fault moved_macro shows it failing on a moved macro at each ECO sign-off run, and it was seen to fail once on a moved state memory of the quick engine placement (doc/signoff.rst, Failure examples).

Open, each with its reason in signoff/pending:

- The top's fourth pass is routed on the final engine views (T13r, from T13g, 326 minutes at 8 threads, 37.3 GB) and left 12 markers: M4 spacing at rd_out[0] of the upper bank wherever two staging banks abut vertically, since that pin lies 0.048 um above the bank's lower edge. The crossing channel's markers are all gone. On the routed extraction setup is -81.6 ps (TNS -1,134 ps) and hold -23.1 ps at FF. A probe (RG) shows that the ingress ports did not lose against global route (beat_valid -20.6 ps routed against -27.8 ps) and scan_out meets once routed; the loss is in nets that placement repair buffered on its estimate and whose routed wire is longer: u_presence's clear logic (an AO32x2 on 44.2 fF, -81.6 ps), u_merge's fifo_data select behind five BUFx2 in series (-52.2 ps) and the configuration broadcast into the engines (-49.0 ps). Its ECO round, with clock nets now left out of the far-load step, repairs 1,392 slew violations and estimates +0.3 ps setup and -17.2 ps hold at FF on its changed nets (T13e1), but routing its 4,950 changed nets takes about 75 minutes a pass at 8 threads and 28 GB, and the first pass left 13 and then 5 shorts against held wiring before its third try routed it clean; the round's second pass left 21 markers on its first try and was on its second at the session's end, so the round wrote no database (T13e2). Each ECO pass now stops after 12 router iterations. The finish and the top's sign-off have not run on this pass.
- T13r, T13e2's partial work and the fifth pass's trial folders were lost with their machine before the twelfth session. That session rebuilt the engine from commit ccbaae9 (E12 to E12f, equal to E11f in every figure, 3 h 6 min from synthesis to views) and took the top on the merge's new RTL through global route: placement HPWL 1.80 m with no overflow (T14), tree -22.8 ps setup and -14.8 ps hold at FF (T14c), global route -79.4 ps setup (TNS -103.1 ps) and -5.1 ps hold at FF (TNS -15.3 ps) (T14g). The worst setup path is a scan stitch, the scan input of u_trunk_low/stg_data[12] from u_fifo/write_pointer[2] in the egress strip, on a 500 ps unbuffered wire across the engine column. Scan stitching that keeps the egress strip's flops off the trunk's chains, or a written func-mode exception for scan inputs with a structural check, would remove it. The hold miss is u_merge/fifo_data[47] from u_engine2. T14 is not routed in detail.
- The fifth pass is prepared but not routed (runs/ijiraq_idwt_route.rst, fifth pass). The floorplan leaves 2.16 um between the abutting bank rows (commit e8ef101), which removes the cause of T13r's 12 markers. At the old placement density of 0.55 that floorplan placed badly (G1: HPWL +21%, 3.08 m at the congestion estimate), as did the other remedy, flipping the upper bank rows (F1). At a density of 0.45 it placed to 1.82 m of HPWL and 2.25 m at global route with no overflow (G2), and global route has one failing setup endpoint (-19.5 ps; T13g -309 ps TNS), but hold repair stops short on the ingress port registers (-25.6 ps at FF), because their input buffers' nets feed both short paths and setup-critical ones. The tree stage now puts a delay cell on one branch of such a path, at the pin with the most setup slack (flow/scripts/hold_branch.tcl): in trial G2b it added 217 cells and took hold at FF from -30.3 ps (TNS -4,155 ps) to -11.8 ps (TNS -36 ps) at the tree, with setup -11.7 ps (TNS -132 ps) on the branch cells' own beat_data and accepted paths after legalization. At the tree the eight ingress ready registers still miss hold by 1 to 12 ps, and global route without a branch step of its own opened hold again (G2bg, -19.1 ps at FF). With the step in the global-route stage too (G2b2), global route ends at -19.6 ps setup (TNS -80 ps, on one scan input and three arbiter registers) and -4.0 ps hold at FF (TNS -29 ps, on four u_merge bits), with no ingress port register among the failing endpoints: the best global route of the top so far, not yet routed in detail. A register at each ingress pin (an RTL change) stays the fix at the cause if the routed window closes again. The committed flow now places the top at a density of 0.45 on the floorplan with gaps, as G2 did.
- The top's routing markers in the crossing channel, slew repair after routing, IR drop with the M6 and M7 straps, and flat timing wait for the top's second pass.
- `make signoff` from a clean checkout does not fit in six hours on this machine. The engine chain alone reached its ECO rounds 4 hours 8 minutes after synthesis began in E9, and 3 hours 20 minutes in E11 (synthesis and placement 42 min, tree 43, global route 24, detailed route 90), which reached its views 5 hours 11 minutes after synthesis began, and E10 took 1 hour 44 minutes from its second ECO round to the end of its sign-off run. The target now places the top beside the engine's back end and signs the engine off beside the top's tree and global route, which hides about 1 hour 45 minutes on E9's times, but it has not been run end to end.
- The ECO revision's layout stage has run only on a copy of the first-pass top (runs/eco_layout.rst).

Known weaknesses:

- The ECO stage's marker report covers only the router passes over its changed nets, so markers that the routed block already had, and that no changed net touches, drop out of the stage's own report and check; sign-off's routing and drc checks still see them. T13r's 12 bank-abutment markers are such a case.
- The branch hold cells are chosen with the cell standing at its pin; after legalization they cost their own paths up to 11.7 ps of setup at the tree (G2b). A setup margin at the pin was not tried.
- Why the bank row gaps alone made the placement at density 0.55 grow its wirelength by 36% in global placement's last iterations (G1) was not found; the placement at 0.55 is very sensitive to its start.
- In the top's ECO round the legalization moved one cell by 158.6 um (T13e1), and the retries of a routing pass reroute held nets at the markers, among them clock leaves of the ingress columns (T13e2). Neither effect was traced or measured.
- Isolated full-amplitude band impulses saturate some stored fields.
- The merge counts up to three stripes ahead for each engine and keeps loss marks for three windows. That engines never get further apart rests on the argument in the specification (Egress merge), which assumes a lane holds fewer than 49 pairs of a job after the job's last read. This is not proved, and only the testbench's skew check at the egress port watches it; 24 trial runs built to drive engines apart reached two (ST1).
- The out_of_order run delays level-1 stripes only while coarse levels are also delayed for part of the run.
- The testbench's egress-reset model decides which windows had reached the ingress by matching stripe headers to frames through the configuration packets taken so far. That is exact for the one-frame cases of the egress-reset runs and only approximate over several frames. Its branches for a stripe lost whole, and for one settled by a quiet egress, are reached only in trial runs, not in a sign-off run (runs/egress_merge.rst).
- Four mutants survive, one of the 30 drawn and three of the 20 in control logic, and none changes anything the ports can show.
- The sign-off testbench is at its limit of twelve runs. The one_sample case therefore runs only in the model check and in hand runs of the testbench, and the worst_level6 case takes the stalled run in place of k4_edge.
- The ECO's write-age rule changes only timing, so the top-level testbench cannot see a mutant in its lines. Its own arbiter bench catches them (eco/write_age_tb.sv).
- The engine placement's second congestion estimate (global_route with rip-up) writes its report under a garbled file name in the build folder, as the top's did before it was given a file name. The database is not affected.
- The engine views carry the block's clock insertion as its latest register's arrival (max_clock_tree_path: 360.9 ps at SS and 252.8 ps at FF in the views written from E9's routed block, whose FF latency report spans 148.6 to 265.4 ps), and the top's tree balances its registers against that figure at both corners. Whether the typical arrival would serve the top better was not tried.
- Placement's repair strings wide nets along chains of BUFx2 in series, each driving the next beside its own loads (nine on release_half in T7, six on grant_write_port in T7g). Both nets now have copies in the RTL. A probe that replaced such chains at placement by bisection trees of BUFx4f (234 nets, run FT1) lost 30 ps of placement slack (+39.2 to +9.0 ps), because the chains serve the most critical loads first, and was not taken into the flow.
- The egress strip's core clock crosses the engine column on one 330 um wire, which the global route puts on M4 in the channel between the middle engines. After global route it arrives 60 to 120 ps later than the west columns at SS (T10bg, T11g), 123 ps later than the tree stage estimated, and the balance leaves it late, since its registers talk only to the engines and across the egress FIFO's bounded crossing. Buffers along the wire would need cells in the engine channels, which the floorplan keeps free.
- Balanced at SS, the engines' registers sit about 75 ps later than the west columns' at FF (T11g), because the views' insertion scales less between corners (346.4 to 235.0 ps) than the top's buffer chains do; hold on the top's paths into the engines then rests on the engines' own input delays (68.5 ps of hold slack at the engine inputs at the tree, T11c).
- The top's ECO round runs the hold trim on the routed extraction read from SPEF. A swap there might leave its nets' parasitics off, as swaps on the global route's estimate do by a few ps (S3); this was not checked, because the top's ECO round has not yet run.
- A top trial on the engine's placement abstract (`TOP_ENGINE_VIEWS` set to it) balances the top's tree to about 4.4 ns and then stops in the tree stage's clock figures (run T7bc). Trials of the top's tree need the routed engine's views.

## Test

CI runs this command from the repository root:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top, and beside it a quick placement of the engine (global placement without timing, scan stitching, design-rule repair and legalization, in build/ci_flow), the floorplan and scan check on it, and `signoff run --early` on the placed engine and on the synthesized top. The quick placement holds the constraints, floorplan and chains to their targets; timing at placement comes from the full stage, `make engine-place`. A clean clone of commit 1ca2edd passed .ci/run in 15 minutes (run CI9) with an empty HOME, beside an engine rebuild, and one of 21a7959, with the new egress merge and its three extra testbench runs, in 17 minutes (CI8); a clone of fa26e5b passed in 19 minutes before (CI7); a clone of a77e2b5 passed in 23 minutes before (CI6). An earlier clone failed it twice, once when the out-of-memory handler stopped the mutants' proofs beside the 36 GB router, and once on sign-off's constraint check, which wants a driver on every engine input (fixed in efd2762). Other targets: `make bench`, `make model` (the Murphi models, outside CI), `make xcheck` (the four-state reset check), `make cases` (regenerates tests/cases/ from the model), `make engine-place`, `make top-place`, the back-end stages (`make engine-cts`, `engine-grt`, `engine-route`, `engine-eco`, `engine-final`, `engine-views`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`; the ECO stages read parasitics from an extraction stage of their own, or a sign-off run's that `IDWT_ECO_PARASITICS` names, and `IDWT_ECO_REPAIR=0` passes a routed level on unchanged), `make signoff`, which builds both levels to GDS, runs the sign-off and the project's own checks, and then builds and signs off the ECO revision (`make signoff-eco`, never run yet; doc/signoff.rst), `make handoff` and `make handoff-eco` (the hand-off views of each revision, doc/integration.rst), `make eco-rtl`, `eco-arbiter`, `eco-bench` and `eco-function` (the ECO revision's patched RTL, its arbiter testbench, which must fail on the base RTL with `ECO_ARBITER_RTL=rtl`, and its sign-off function checks), `make eco-macros` (the ECO layout's engines and SRAMs against the base's), `make window-rate` (the rate over a whole 4K window, outside CI), `make unit-sizes` (the size table of the specification) and `make top-markers` (the routing marker map).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review, precision, model check, scan, reset check, sign-off |
| rtl/ | Verilog: common wrappers, engine partition, top level |
| sim/ | simulation models of the SRAMs and the clock gate |
| tb/ | the top-level testbench and the development benches |
| model/ | bit-true reference model, double-precision reference, case generator, Murphi models |
| tests/ | generated test cases, model-check traces, scan and reset check benches |
| flow/ | constraints, ORFS configurations, the project's own Tcl stages, scan scripts |
| signoff/ | sign-off configurations (base and ECO revision), locked limits, open items |
| eco/ | the ECO revision's RTL patch and its arbiter testbench |
| runs/ | run table, run records, layout pictures and the engine's routing usage map, report excerpts |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts ($FLOW_HOME) with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, Rumur (for `make model`), and the `signoff` command, which is the project's sign-off.
