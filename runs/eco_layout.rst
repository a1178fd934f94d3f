ECO layout of the write-age rule on the first-pass top (runs EL1 and EL2)
========================================================================

Both runs patched a scratch copy of T4f, the first-pass top that was finished on the routed database of T4r. That base was synthesized before the register hook, its spare cells sit at the read root, and it carries 5,133 router markers and a setup WNS of -200.7 ps at SS. The runs show that the layout stage works on a routed top. Their equivalence and timing figures do not stand for the ECO revision, which must be built again on the rebuilt base.

EL1: the stage's first version
------------------------------

EL1 added 18 cells and used 3 spare gates and both spare flops, routed 54 nets with no new marker, and was finished by top_finish.tcl. In sign-off of the ECO configuration, frozen passed (18 cells added, 0 removed, resized or moved, 55 nets rerouted) and equiv failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 346 s
           fail registers: 6061 of 13870 registers' next states differ from the synthesised netlist: u_arbiter.candidate_bank[0], ...
   PASS  frozen       5 of 5 items passed, 506 s

The ECO netlist was synthesized from the current RTL with the register hook, while T4f was not, so most registers differ for reasons outside the patch. This failure goes away only with a base built with the hook.

Setup at SS fell from -200.7 to -313.8 ps. The worst path started at a spare flop, whose QN had to cross about 120 um from the read root to the change points at the bank grant:

.. code-block:: text

     3   32.1  422.0  192.0 1008.5 ^ spare_flop_1/QN (SDFHx1_ASAP7_75t_L)
     4    7.8  204.0  286.0 1294.6 v eco_write_age_0/Y (NOR2x1_ASAP7_75t_R)

Fix
---

For the rebuilt base, spares.tcl places the spares at the arbiter's candidate and grant registers, which T4f does not have. The stage itself was changed as follows:

* Each gate of the patch is settled at the mean of its placed neighbours, which are the cells that drive its inputs, the loads that its change point hands over or the spare flop that it feeds, and the other gates that it is wired to. A spare serves a gate only when its wires to those neighbours are at most ``IDWT_ECO_SPARE_DETOUR`` um (10 by default) longer than from the gate's own place. This replaces the fixed reach of 40 um around one anchor (``IDWT_ECO_SPARE_REACH``), which judged a spare by its distance to that anchor and not by the wires that it lengthens. The new registers take the spare flops nearest the change points' loads, and the log gives each used spare's distance to its neighbours.
* After the edit, repair sizes and buffers the patch alone, with every other cell and every unchanged net dont_touch. The changed nets are estimated from placement and every other net keeps the base's extraction.
* The changed nets are routed by eco_route.tcl and copied back by eco_wires.tcl, as in the base flow's timing ECO, in place of the stage's own copy of both. The merge fails when a changed net has no wire, when a wire comes within 5 um of the edge of the block that the router saw, or when the router left a marker.
* A last session extracts the result as the flow does and times the changed paths at SS and FF.
* The base's 2,624,814 fill cells, of 2,741,632 instances, are taken out when the base is read. top_finish.tcl puts fill back, and a refill of EL2's result with its filler_placement command in a scratch session gave back all but 161 of the base's fill cells under the same names, masters and places, with 66 new ones in the patch's gaps. With the fill in, the patch session passed 8 GB once timing was loaded. Without it, the session peaked at 5.2 GB.

EL2: the stage as changed
-------------------------

EL2 ran through ``make`` (target 5_3_eco.odb of the ECO folder) at 4 threads. The base and the ECO's synthesized netlist were marked as up to date with ``make -o``, because T4f has no GDS in the scratch copy. The stage took 20.9 minutes at a peak of 5.2 GB (patch and repair 10.0 min, routing 6.1 min, merge 0.5 min, extraction and timing 4.3 min).

.. code-block:: text

   eco: spare spare_gate_0 (NAND2x2_ASAP7_75t_L) serves new:18: 26.9 um from the middle of its 3 neighbours, the farthest 74.1 um away, detour -12.6 um
   eco: spare register spare_flop_0 (SDFHx1_ASAP7_75t_L) serves candidate_age[0]: 19.2 um from the middle of its 4 neighbours, the farthest 78.3 um away
   eco: spare register spare_flop_1 (SDFHx1_ASAP7_75t_L) serves candidate_age[1]: 16.8 um from the middle of its 3 neighbours, the farthest 80.6 um away
   eco: changed paths before the patch, on the base: setup 114.8 ps at slow (0 of 92 endpoints miss), hold 78.3 ps at fast (0 of 92 miss)
   eco: changed paths, patched, changed nets estimated: setup -207.8 ps at slow (68 of 96 endpoints miss), hold 74.4 ps at fast (0 of 96 miss)
   eco: changed paths, repaired, changed nets estimated: setup -117.0 ps at slow (60 of 96 endpoints miss), hold 74.3 ps at fast (0 of 96 miss)
   eco: nets routed 54 of 54, markers from the ECO's route 0, from the base's 5133, wires outside the cut 0
   eco: changed paths, routed and extracted: setup -131.2 ps at slow (62 of 96 endpoints miss), hold 71.9 ps at fast (0 of 96 miss)

On T4f the spare gates lie around (122.0, 254.7) um, about 100 um west of the patch's gates at the bank grant (222 to 236 um), so those gates became new cells. The three gates of the age's next state settled near the spare flops (88.8 to 115.3 um), and one of them took a spare NAND2x2 with the AND2x2 master.

.. list-table::
   :header-rows: 1

   * - Figure
     - EL1
     - EL2
   * - Cells added
     - 18
     - 21 (20 for the patch, 1 buffer by repair)
   * - Spares used
     - 3 gates, 2 flops
     - 1 gate (master swapped), 2 flops
   * - Cells resized or moved (base cells)
     - 0
     - 1 resized (the swapped spare), 0 moved
   * - Nets routed
     - 54 in 214.3 x 44.0 um
     - 54 in 194.3 x 22.4 um
   * - New markers
     - 0
     - 0
   * - Setup at SS, changed paths
     - not measured apart
     - -131.2 ps (62 of 96 endpoints miss)
   * - Setup at SS, whole top (base -200.7 ps, TNS -26,845.8 ps)
     - -313.8 ps, TNS -40,724.0 ps
     - -200.7 ps, TNS -31,623.4 ps
   * - Hold at FF, whole top (base -90.7 ps)
     - -90.7 ps
     - -90.7 ps (changed paths +71.9 ps)
   * - Stage time and peak memory
     - 8.5 min at 4.2 GB, then finishing 10.7 min at 9.7 GB
     - 20.9 min at 5.2 GB, not finished

EL1's whole-top figures come from the finishing stage's report, and EL2's from the stage's own timing session. Both use the flow's extraction.

What failed and what was not run
--------------------------------

The changed paths still miss by 131.2 ps at SS. The patch hands the loads of read_request[0..3] to a NAND2 of the request and read_present, followed by an AOI21 with the hold term, so read_present now passes through the request's logic in the arbiter. The worst path runs from u_scheduler/stream[2].u_stream/read_region[0] through u_scheduler/_0900_ (which drives read_present[2]), eco_write_age_13 and eco_write_age_14 to u_arbiter/candidate_region[0]. Repair may only size and buffer the patch, and it resized 14 of its cells, most to another threshold voltage, and added one buffer (-207.8 to -117.0 ps, estimated). A change point that keeps read_present off the request's path was not tried.

The finishing stage was not run on EL2, because it took 9.7 GB in EL1, over this trial's memory budget of 8 GB. Sign-off was not run on EL2, and its equiv check would fail for EL1's reason. No whole-block DRC was run, so the router's markers are the only gate, as in E6h. The merge's checks were each seen to fail once on EL2's files: a cut 60 um narrower (46 nets outside the cut), a dropped wire (1 of 54 changed nets unrouted) and an injected marker (1 marker).
