Engine rebuilt from the committed flow (run E9)
===============================================

The build folder was empty on a replaced machine, so the engine was built again from its RTL by ``make engine-views`` on commit 9d7b440, the first full run of the build chain as committed. The databases of the E8 chain, on which the sign-off runs S-E8f to S-E8h were made, no longer exist.

The chain differs from E8's in one stage. E8 was built with the clock tree stage of commit 623f592, and the flow has since held the stage's later version (trials T1 to T14n, runs/idwt_engine_clock_tree.rst). Every other stage up to detailed routing is the one that built E8, and E9's placement repeats E7's to the last figure (48.8% utilization, -2.2 ps setup, 102,359 cells). E9's tree repeats T14n's (3,982 hold buffers), so the stages repeat exactly at their fixed thread counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Minutes, peak GB
   * - E9
     - placement
     - -2.2 (ideal clocks)
     - +23.3 (SS, ideal clocks)
     - 102,359
     - 33.9, 2.2
   * - E9c
     - clock tree and repair
     - -47.3
     - +5.7
     - 112,767
     - 25.1, 2.3
   * - E9g
     - global route, repair and scan flop sizing
     - -46.3
     - +6.0
     - 114,404
     - 50.4, 3.7

The tree's register arrivals lie between 356.7 and 399.3 ps at SS (standard deviation 4.4 ps) and between 194.0 and 214.9 ps at FF (2.8 ps). The memories are 20.4 to 29.6 ps ahead of their launching registers at FF.

Setup at global route
---------------------

The setup miss after repair is the one that T14n found at the output queue's clock gates, and it is not a routing matter. The enable of each gate clone in u_queue depends on the pix_ready input, which arrives at the port 471.5 ps after the 404.7 ps reference arrival, its budget. The clone's own clock comes one stage before its registers' (312.0 ps), so the enable has a stage less than a register would have:

.. code-block:: text

   Startpoint: pix_ready (input port clocked by core_clk)
   Endpoint: u_queue/g_entry[9].u_gate/u_icg_leaf4 (rising clock gating-check end-point clocked by core_clk)
        1    1.1   80.0    0.0  876.2 v pix_ready (in)
        2   16.3   60.8   82.3  958.5 v input6558/Y (BUFx4_ASAP7_75t_R)
        ...  six repair buffers, NAND2x2, AO21x2, INVx4 ...
        5   11.0   57.6   54.4 1219.4 v u_queue/_8541_/Y (AO221x2_ASAP7_75t_SL)
                   59.2    5.4 1224.9 v u_queue/g_entry[9].u_gate/u_icg_leaf4/ENA (ICGx3_ASAP7_75t_L)
                         312.0 1255.0   clock network delay (propagated)
                         -47.4 1179.6   library setup time
                                -45.3   slack (VIOLATED)

E8, with the earlier tree, reached -27.0 ps at the same stage, with u_control's vertical_level into lane 0 as its worst path. The chain sends the block to detailed routing regardless, as it did for E8.

Detailed routing
----------------

The router converged without a marker after seven passes (25,347 markers after the first, 41 after the fourth), at 8 threads and a peak of 36.1 GB in the router. It took 115 minutes against 58 for E8r, with the same settings and a netlist of like size. The machine showed up to 31% of CPU time stolen during the first pass, and the router used 6.7 cores on average, so part of the difference is the host. The extraction of the routed block (5_2_extract) gives, as the first ECO round reads it:

.. code-block:: text

   eco: extracted at slow, setup WNS -28.9 ps, TNS -1483.1 ps, hold WNS 3.9 ps, TNS 0.0 ps
   eco: extracted at fast, setup WNS 152.9 ps, TNS 0.0 ps, hold WNS 1.1 ps, TNS 0.0 ps

E8r read -4.8 ps setup and +1.3 ps hold at the same point.

In func mode, the mode that sign-off judges (a BUFx2 driver on every input in place of the flow's 80 ps slew budget), the same routed block reads -14.2 ps, and the pix_ready paths come to -4.2 ps. The worst is again u_control's vertical_level, which was E8g's worst path at global route:

.. code-block:: text

   Startpoint: u_control/vertical_level[0]$_SDFFE_PN1P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_lane[2].u_lane/u_vertical/e2[35]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
                         374.3  374.3   clock network delay (propagated)
       13   30.5   17.3   50.4  839.1 v g_lane[2].u_lane/wire15135/Y (BUFx16f_ASAP7_75t_R)
        1    0.6   19.5  109.9  949.0 v g_lane[2].u_lane/place3711/Y (BUFx5_ASAP7_75t_L)
                         318.3 1261.3   clock network delay (propagated)
                                -14.2   slack (VIOLATED)

The path runs through eight buffers, one stage of which takes 109.9 ps for a 30.5 fF net, and it is captured 56 ps ahead of its launch. This figure was read by hand in OpenSTA on 5_route.odb with 5_route.spef for both scenes and the SDC read after them; no sign-off run was made.

The first ECO round then repaired the block on the same extraction. Its repair left flow-mode setup at -28.9 ps (204 cells new, resized or moved, 442 nets to route again), so the rounds, which all run the same repair, were not expected to close setup.

Decision
--------

E9 shows that the later tree stage costs setup that routing and the ECO rounds do not recover: -28.9 ps routed against E8r's -4.8 ps, on the same placement and the same routing, repair and ECO scripts. E8's tree reached +0.5 ps after the ECO and passed slack in sign-off (S-E8f), and the ECO rounds' clock step cleared its clock slew misses (S-E8g passed clocks). The tree stage of commit 623f592 therefore returns to the chain, so that ``make`` builds E8's tree on the unchanged placement, followed by the three ECO rounds. The later stage's gains (3,982 hold buffers at the tree against 4,810, 44.5 ps of clock slew at TT) stay in runs/idwt_engine_clock_tree.rst for a later attempt together with a fix of the two paths at their cause: vertical_level copied per lane, and the output queue's gate enable registered. E9 was stopped during the first round's routing, once its repair had shown no setup gain, and has no sign-off run.

The chain was started again from the tree on commit 1f8efeb (run E10c). Before repair, its register clock arrivals lie between 338.9 and 380.7 ps at SS (standard deviation 5.3 ps) and between 179.9 and 205.3 ps at FF (3.5 ps), with 81.1 ps of worst clock slew, the figures of E8, so the chain rebuilds E8's tree exactly. The chain then ran on through its first ECO round (E10).

E10: E8's tree through the first ECO round
------------------------------------------

``make engine-views`` on commit 1f8efeb, started at the tree on E9's placement, repeated E8 stage by stage as far as E8 is recorded:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Time, peak
     - E8 at the same point
   * - E10c
     - tree and repair
     - -51.6
     - +12.2 at SS, +5.8 at FF
     - 55 min, 2.2 GB
     - -51.6, +12.2; 4,810 hold buffers in both
   * - E10g
     - global route, repair, scan flop sizing
     - -26.8
     - +6.0 at FF after sizing
     - 43 min, 3.7 GB
     - -27.0, +6.0
   * - E10r
     - detailed route, 0 markers after 7 passes
     - -7.5 (flow mode, flow's extraction)
     - -8.1 at FF
     - 105 min, 37.1 GB
     - -4.8, +1.3; 69 min
   * - E10e
     - first ECO round: 5 clock leaves split, 187 cells new, resized or moved, 493 nets routed again with 0 markers
     - +2.0 (the round's own timing after routing)
     - -0.2 at FF
     - 39 min, 9.6 GB
     - +0.5, +5.8

The second round's repair session reads the first round's extraction at -7.4 ps setup in flow mode, worst at u_queue/g_entry[11].u_gate/u_icg_leaf3/ENA, the output queue's gate enables that E9 also missed. At its first move on that endpoint OpenROAD's setup repair stopped with a segmentation fault, inside GlobalRouter::getPinGridPositions under Resizer::makeBufferedNetGroute (the rebuffering move). The same scripts ran E8's second and third rounds without a fault. Tries of the repair session, none of them committed as such:

* without rebuffering (repair_timing -skip_buffering): stopped one move later in GlobalRouter::addDirtyNet, under the pin-swap move's disconnect;
* with only threshold-voltage swaps and upsizing (-sequence vt_swap,sizeup): stopped in the same function, reached through the global router's database callback (GRouteDbCbk::instItermsDirty) from dbInst::swapMaster;
* with the guides of all 110,859 nets cleared first: stopped in the rebuffering move's lookup again;
* on the extraction that extract.tcl makes of the first round's output: stopped as before; on the routed block's older extraction (5_route.spef) it ran, so the fault follows the timing that picks the first move rather than the database;
* with the block routed globally at the start of the session (global_route -allow_congestion): the callbacks held, but rebuffering stopped on RSZ-0074 (a global route to one pin of two, on a net it had just changed);
* with the global route and without rebuffering: the session ran through, setup -7.4 to -6.5 ps in flow mode on the changed nets' estimate, hold -0.2 to +6.0 ps at FF, 25 cells new, resized or moved and 152 nets to route again.

The second and third rounds now do the last (IDWT_ECO_REPAIR_GROUTE in flow/backend.mk and eco.tcl). The first round's branch of eco.tcl is unchanged, so its database was kept and the chain was restarted from the second round. That round (E10e2r) repaired as above and routed its 154 changed nets with no marker in 23.5 minutes, then failed the block's routed check: ten nets of u_queue, none of them among the changed nets, had no wire. Their cells had been changed and restored during repair, so the change detection saw nothing, while the session's global router had dropped their detailed wires. The repair session now routes again every net of two or more pins without a wire (commit 747fbd8; the first round had none), and the chain was restarted from the second round at 01:10 UTC.

The restarted second round (E10e2b) found the ten wireless nets, routed 164 nets with no marker and ended at +2.2 ps setup and +1.5 ps hold at FF in its own timing; the third round (E10e3) routed 109 nets with no marker at the same figures; the finish (E10f) gives +2.2 ps and +1.5 ps on the flow's extraction, 110,557 cells with 6,547 hold buffers and 52.3% utilization, and the views were written one corner a session. The views' max_clock_tree_path is 346.4 ps at SS and 235.0 ps at FF, against a register clock insertion of 346.1 ps (late, SS) and 186.3 ps (early, FF).

The sign-off run S-E10 (``signoff run signoff/idwt_engine.toml -j 14 --record``) started at 02:29 UTC. By 03:15 UTC it had passed lock, size, structure, design, bench, coverage, crossings, mutants, equiv, grid, lvs, placement, macros, electrical, parasitics, corners, gatesim, drc, rtl, exceptions, constrained, clocks and sdc, and slack had passed 36 of its 37 items: the one it failed says that nothing fails under the pending row idwt_engine:slack, which is therefore removed. The run ended at 03:19 UTC with SIGNOFF FAIL, 27 checks passed (routing, power, ir and goals too) and slack as the only failed check, on its pending item alone; levels, faults, record, frozen, antenna and rebuilt do not apply. The figures are in runs/signoff.csv. With the row removed the configuration has not been run again.

The next session ran the configuration again on the same build (S-E10b, ``signoff run signoff/idwt_engine.toml -j 10 --record``, 03:38 to 04:32 UTC, beside a top tree trial of four threads). It ended **SIGNOFF PASS** with 28 checks passed; frozen, antenna, rebuilt, levels, faults and record do not apply. Its figures, as the run's report gives them:

* slack: setup +2.243 ps at SS (u_control/read_band[0] into g_lane[1].u_lane/coefficient_r[5]), hold +14.7 ps at SS, +10.2 ps at TT and +5.9 ps at FF; shift mode setup +4.54 ns at SS;
* clocks: register clock insertion 320.4 ps at SS (midway), skew 78.1 ps, port registers within 16.6 ps of the mean (limit 47.15 ps), clock slew 47.6 ps at TT (limit 60);
* electrical: no pin over its slew or capacitance limit at any corner (worst slew 0.296 ns against 0.32);
* drc 0 markers of the deck's 258 rules; routing and lvs clean; ir 0.42% on VSS and 0.39% on VDD (limit 1.0%);
* rtl: 20,219 of 20,262 registers' next states proved equal to the RTL, the rest listed as retimed; equiv, gatesim, bench, coverage (97.8% lines, 96.2% branches) and mutants pass;
* size: 101,325 synthesized cells, 110,557 placed, the run's utilisation figure 58.3% (sign-off's own measure; the flow's 52.3% is the share of the free area that design_targets judges).

The engine's pending rows engine_signoff and idwt_engine:* are gone; design_targets still waits for make design-check, which needs the finished top.
