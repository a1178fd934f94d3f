Engine clock tree and routing
=============================

The engine's back end (``make engine-cts``, then ``make engine-grt``) was run on the scan-inserted placement of 07:42 (flow/scripts/place.tcl as committed in 4f3d8cd, 98,039 cells, 48.7% of the free area, setup WNS +7.9 ps with ideal clocks). Every stage used four threads and two scenes, slow (SS libraries) and fast (FF libraries), with the fakeram_256x64 typical view in both and the flow mode of flow/sdc/idwt_engine.sdc. Figures are from the stage logs under build/flow/idwt_engine/logs and the summaries in build/flow/idwt_engine/reports.

Clock tree
----------

The first tree met the placement estimate within a few picoseconds but left the input registers of the staging bus unrepaired for hold at FF:

.. code-block:: text

   slow: setup WNS -16.3 ps, TNS -47.7 ps, hold WNS -14.6 ps, TNS -273.9 ps
   fast: setup WNS 186.6 ps, TNS 0.0 ps, hold WNS -37.2 ps, TNS -2135.6 ps
   stg_data[133] -> u_input/in_data[133]: one HB4xp67 (42.0 ps), slack -37.2 ps

``repair_timing -hold`` backs out any buffer that makes the worst setup slack worse while that slack is negative, and the same call then counts no progress and stops. The input paths needed two delay cells and got one. Hold repair is now called again while it still adds buffers, which closed hold at the CTS stage in two calls (9,367 and then 422 cells).

The branch balancing in flow/scripts/cts.tcl moved up to 79 branches a round and ended on its worst round (branches -30.8 to +55.4 ps from the target). It now moves at most 24 branches a round for 12 rounds and keeps the taps of its best round. The memory clock gates are also moved later when they lead by too much (one pair led by 48.6 ps against the 25 ps target).

Global route
------------

Global routing had no overflow in any run (M2 51.5% of its derated tracks, M3 44.7%, M4 28.0%, M5 10.1%), but the timing on the routed estimate was far from the placement estimate that the tree was built and repaired on:

.. code-block:: text

   route: after global routing at slow, setup WNS -314.1 ps, TNS -85082.2 ps, hold WNS -90.7 ps, TNS -10165.0 ps
   route: after global routing at fast, setup WNS 141.0 ps, TNS 0.0 ps, hold WNS -103.4 ps, TNS -25706.6 ps

The worst hold path ends at g_lane[2].u_lane/state_data_r[18] (scan input), whose clock arrived 437.9 ps after the edge at FF against 261.7 ps on the placement estimate. The difference sat in one leaf net:

.. code-block:: text

   placement  13   15.5    8.8   19.6  250.0 ^ clkbuf_3_5__f_g_lane[2].u_lane/group_clk[8]/Y
                           37.0   11.7  261.7 ^ g_lane[2].u_lane/state_data_r[18]$_DFF_P_/CLK
   routed     13   37.7    7.8   20.5  295.8 ^ clkbuf_3_5__f_g_lane[2].u_lane/group_clk[8]/Y
                          427.7  142.1  437.9 ^ g_lane[2].u_lane/state_data_r[18]$_DFF_P_/CLK

The leaf buffer stood at a branch point of the tree builder's H-tree, in the pin channel of the third memory pair (x about 250 um), while its 13 registers lay east of the pair (x 279 to 287 um). The router takes leaf clock nets on the signal layers, and its guides ran on M2 and M3 up to y = 69 um, over the top of the memories. A second routed estimate, after each leaf buffer had been moved to the median of its registers, still showed a 54 um leaf across the first memory pair and an unbuffered net of 66 fF and 111 ps from a gate's subtree root (group_clk[7] of lane 0). Ten gated subtrees carried the tail: the routed clock arrival at FF exceeded the placement estimate by 15.6 ps at the median but by 85 ps at the 99th percentile.

The tree is now built with leaf clusters of at most 20 um (narrower than a memory with its halos) and repeaters every 60 um, and the leaf buffers are moved to their registers. Setup on the routed estimate was then repaired to -9.9 ps, but 1,530 endpoints still failed hold by up to 125 ps, and hold repair on global-route parasitics added only about 50 buffers in 25 minutes before it was stopped. Hold is now repaired on the routed estimate read back from SPEF over the placement estimate, with the router following the changes incrementally. That closed hold in one call (2,395 buffers, a few minutes), but setup after the incremental route stood at -55.6 ps and the stage refused detailed routing:

.. code-block:: text

   route: with the routed estimate read back at slow, setup WNS -26.4 ps, TNS -68.2 ps, hold WNS -126.4 ps, TNS -4731.4 ps
   route: hold round 1, 2395 cells added, hold WNS 6.0 ps
   route: after repair at slow, setup WNS -55.6 ps, TNS -2828.1 ps, hold WNS 6.5 ps, TNS 0.0 ps
   route: after repair at fast, setup WNS 167.4 ps, TNS 0.0 ps, hold WNS 2.8 ps, TNS 0.0 ps
   Error: route.tcl, 155 route: not ready for detailed routing (setup WNS -55.6 ps, hold WNS 2.8 ps)

The worst setup paths are in the vertical multiplier of lane 2 (carry_r to b_r and a_r). Their launch clock arrives 78 ps after the capture clock at SS, through two leaves of the same gated subtree (u_vertical/unit_clk) whose routed wire delays are 95.9 and 73.6 ps, and the launching flop (SDFHx1) drives 15.4 fF at a 197 ps slew. On the routed estimate the register clock arrival spreads from 224.9 to 309.4 ps (1st to 99th percentile) at FF, with a mean of 250.5 ps, and the H-tree subtrees of the gated register groups (group_clk[7] of lane 0 with 81 registers, group_clk[4] of lane 2) still read up to 90 ps late. Those subtrees are built below the clustering, so the 20 um limit does not reach them. A second setup repair on the routed estimate after the hold buffers (without buffer removal) took TNS from -2,828.1 to -1,273.6 ps but left WNS at -57.6 ps, because the worst paths lose their margin in the clock tree and not in their logic. The next fix belongs in the tree: the gated subtrees must be built and balanced against routed clock wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
   * - E3a, clock tree (stock balancing rounds)
     - after repair, placement estimate
     - -16.3
     - -47.7
     - -14.6 / -37.2
     - 109,717
   * - E3b, clock tree (best round kept)
     - after repair, placement estimate
     - -4.2
     - -8.4
     - -13.3 / -26.5
     - 109,450
   * - E4a, global route on E3b
     - routed estimate, before repair
     - -314.1
     - -85,082.2
     - -90.7 / -103.4
     -
   * - E3c, clock tree (leaf buffers moved, hold in rounds)
     - after repair, placement estimate
     - -4.0
     - -34.1
     - -6.5 / +0.5
     - 109,632
   * - E4b, global route on E3c
     - routed estimate, before repair
     - -276.0
     - -83,811.8
     - -106.4 / -105.0
     -
   * - E3d, clock tree (20 um leaves, 60 um repeaters)
     - after repair, placement estimate
     - -9.9
     - -22.8
     - +1.3 / +2.5
     - 109,811
   * - Global route on E3d, stopped
     - routed estimate, before repair
     - -227.3
     - -87,708.3
     - -125.1 / -123.5
     -
   * - Global route on E3d, stopped
     - after setup repair
     - -9.9
     - -113.5
     - not repaired
     -
   * - Global route on E3d (hold on the read-back estimate), not kept
     - after repair and incremental route
     - -55.6
     - -2,828.1
     - +6.5 / +2.8
     - 112,520
   * - E4c, global route on E3d (setup repaired again after hold)
     - after repair and incremental route
     - -57.6
     - -1,273.6
     - +6.5 / +2.8
     - 112,570

Cell counts in the table leave out the taps. At the global route before the second setup repair the engine held 112,520 cells over 17,158.7 um2, 54.2% of the free area, with 22.1% SLVT, and routing left no overflow (M2 50.7%, M3 43.7%) and no antenna violation (the technology LEF has no antenna rules).

Scan flop sizing (E5)
---------------------

The worst paths of E4c started at SDFHx1 registers (carry_r of the lane 2 multiplier) that drove 15.4 fF of routed load at a 197 ps slew, and every repair so far had kept the scan flops out of its cell list. Every SDFH drive keeps the scan function, so a stage between global and detailed routing (IDWT_ROUTE_STEP=resize in flow/scripts/route.tcl) frees SDFHx2 to SDFHx4 and repairs setup once more on the routed estimate:

.. code-block:: text

   route: before resizing at slow, setup WNS -57.6 ps, TNS -1273.8 ps, hold WNS 6.5 ps, TNS 0.0 ps
   [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 33 hold buffers.
   route: after resizing at slow, setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 6.5 ps, TNS 0.0 ps
   route: after resizing at fast, setup WNS 166.9 ps, TNS 0.0 ps, hold WNS -0.6 ps, TNS -0.6 ps

A database read back from disk gives the global router no usage of the unchanged nets, so the incremental route of the changed nets stopped on congestion (GRT-0116) that was not there. A full new global route instead moved the clock wires and took the block to -238.0 ps setup and -114.8 ps hold, so the stage routes only the changed nets, with congestion allowed. The stage's gate to detailed routing accepts hold within 10 ps, which the ECO after routing repairs.

Detailed route (E6)
-------------------

Detailed routing of E5 (8 threads, M2 to M5 from set_routing_layers, since this OpenROAD refuses detailed_route -bottom_routing_layer with DRT-0509) converged without a marker in 1 hour 46 minutes, at a peak of 36.4 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after the pass
     - Time
   * - 0
     - 27,632
     - 31 min 54 s
   * - 1
     - 3,643
     - 37 min 5 s
   * - 2
     - 2,333
     - 21 min 32 s
   * - 3
     - 111
     - 11 min 42 s
   * - 4 to 7
     - 6, 1, 1, 0
     - 3 min 41 s

The first pass's markers were mostly on M2 (7,915 end-of-line keep-outs, 5,452 rechecks, 2,024 shorts), where the pins of the dense lanes are reached.

The extracted routed block missed setup by 21.7 ps at SS (TNS -54.0 ps, 6 endpoints) and hold by 6.2 ps at FF (TNS -34.4 ps). The ECO stage (flow/scripts/eco.tcl) repaired them on the extracted parasitics with 4 resizes and 6 hold buffers, but its router then counted 1,225,569 markers 30% into its first pass, at 41 GB, and was stopped. The stage had extracted the block in its own session before the edits, and extraction drops the router's patches from the database (the same reason finish.tcl writes its database before extracting), so the router found a patch missing at nearly every via. The ECO must read parasitics extracted in another session. The block was therefore finished as routed, with IDWT_ECO_REPAIR=0, and its timing misses stand.

Finished block
--------------

flow/scripts/finish.tcl placed the fillers, wrote the database, DEF, netlist and GDS, and extracted the block (build/flow/idwt_engine/reports/6_summary.txt):

.. code-block:: text

   slow: setup WNS -21.7 ps, TNS -54.0 ps, hold WNS 4.9 ps, TNS 0.0 ps
   fast: setup WNS 169.3 ps, TNS 0.0 ps, hold WNS -6.2 ps, TNS -34.4 ps
   cells 112605 (hold buffers 11798, clock tree cells 140), cell area 17169.4 um2, utilization 54.3%
   register clock: insertion 411.2 ps and skew 211.3 ps at slow (late), 221.7 ps and 144.0 ps at fast (early)
   routing markers 0, antenna violations 0

Routing took the worst setup path from +0.2 ps on the routed estimate to -21.7 ps on extracted parasitics. The views for the top were written from this database, one corner per session.

Not checked
-----------

The ECO that would repair the 6 setup and the hold endpoints was not rerun after its fault was found, because the top's detailed route needed the machine's memory. The figures up to E5 rest on estimated parasitics and the figures of the finished block on OpenRCX extraction with the platform's rules. Every stage used the fakeram_256x64 typical view. The balancing's restore of its best round did not reproduce that round (26.5 ps recorded, -23.8 to +69.1 ps measured after the restore in CTS 4), which was not investigated.
