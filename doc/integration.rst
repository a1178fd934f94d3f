Ijiraq-IDWT integration
=======================

Ijiraq-IDWT is handed over as one hard block, ijiraq_idwt, of 663.12 x 498.96 um. It contains the 24 staging banks, the step table and four copies of the hardened engine partition idwt_engine (u_engine0 to u_engine3), all placed and routed. You place the block whole and connect its ports, its two clocks and resets, its scan ports and its supply mesh. Nothing inside it needs to be placed or routed at chip level.

The figures in this document come from the databases that the run table names (top run T4f, engine run E6) and from the sign-off runs on them. Neither level is signed off yet, so the figures will be replaced by those of the final run.

Hand-off views
--------------

``make handoff`` packs the base revision into build/handoff/base, and ``make handoff-eco`` packs the ECO revision into build/handoff/eco. Each folder holds the views below, the scan chain lists and the flow's final report of both levels, a README that names the commit, the build folders and the sign-off verdict on the packed GDS, and manifest.txt with the size and SHA-256 of every file.

.. list-table::
   :header-rows: 1

   * - View
     - ijiraq_idwt
     - idwt_engine
   * - Layout
     - ijiraq_idwt.gds, with the engines' layout merged
     - idwt_engine.gds
   * - Abstract
     - ijiraq_idwt.lef
     - idwt_engine.lef
   * - Timing
     - ijiraq_idwt_SS.lib, ijiraq_idwt_TT.lib, ijiraq_idwt_FF.lib
     - idwt_engine_SS.lib, idwt_engine_TT.lib, idwt_engine_FF.lib
   * - Netlist
     - ijiraq_idwt.v
     - idwt_engine.v
   * - Parasitics
     - ijiraq_idwt.spef
     - idwt_engine.spef
   * - Constraints
     - ijiraq_idwt_func.sdc, ijiraq_idwt_shift.sdc
     - idwt_engine_func.sdc, idwt_engine_shift.sdc

ASAP7 has one set of extraction rules, so each level has one SPEF, which you use at every corner. The SDC files are the project's constraints (flow/sdc/) with the mode set and every Tcl expression resolved, written by OpenSTA's ``write_sdc`` on the finished netlist and parasitics at SS. Times are in ps and loads in fF. The packing script reads each file back in a fresh session and fails unless it gives the same constraints and the same slack as the project's SDC. The constraints are compared as lines in any order, because write_sdc lists the derates of several library cells in no fixed order. Its ``--compare`` option runs the same check on a plain SDC that you name. Given the engine's functional SDC with one input delay removed, it failed with four lines differing.

The script also reads every Liberty view of both levels back into OpenSTA, and fails unless each has exactly the pins of its level's LEF and the top's views are newer than the top's final database. It failed on a copy of ijiraq_idwt_TT.lib without the pin scan_out[19], on a copy of ijiraq_idwt_FF.lib cut in half and on a copy of ijiraq_idwt_SS.lib dated before the database.

Outline and pins
----------------

The ports and their protocols are listed in the interface document (Ijiraq-IDWT interface, Ports). Data flows from west to east, so the pins stand on the edges below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - 274: the four ingress ports in one band around the middle of the edge (ports 0 and 1 north of core_clk, ports 2 and 3 south of it), core_clk at the middle, core_rst_n beside it
   * - East
     - M4
     - 101: the egress port within 60 um of the middle of the edge, egress_clk at the middle, egress_rst_n beside it
   * - North
     - M5
     - scan_in[19:0], scan_en and test_mode
   * - South
     - M5
     - scan_out[19:0]

The block uses M1 to M7 for its signals and M8 and M9 for its supply mesh over the whole outline, so chip-level wires must not cross it.

Block abstract and timing views
-------------------------------

ijiraq_idwt.lef is written by OpenROAD's ``write_abstract_lef`` from the top's final database. It gives the outline, the 417 signal pins of the table above and the supply pins VDD and VSS as the M9 straps of the mesh. M1 to M9 are blocked over the whole outline.

The Liberty views are written by OpenSTA's ``write_timing_model`` from the same database and its SPEF, one corner in each session, because with several corners loaded every view would get the slow corner's clock-to-output. Inside the top, each engine is timed by the engine's own view of that corner, as in the top's sign-off. Each view contains a setup and a hold arc from core_clk or egress_clk to every data input, a clock-to-output table against load for every output, and the shortest and longest clock-tree path of both clocks.

The views are written without the SDC's port drivers, loads and OCV derates, so you must derate the arcs yourself as for any hard macro. The block's own sign-off uses 5%, and 10% on the memories. The setup arcs were measured with an 80 ps edge at each data input, and every data input carries a max_transition of 80 ps to keep that edge. The hold arcs were measured with an ideal edge. The clock pins have no driver, so every arc counts from the clock edge at the pin. The output load is left out because, with the SDC's 10 fF in place, write_timing_model counted it twice, and the clock-to-output of s0_axis_tready came out 27 ps above the top's own timing into 10 fF at SS.

The views are written in the flow's mode, in which scan_en and test_mode are free, so they hold the arcs of both the functional and the shift mode. Both ports are static. Their setup arcs run up to 3.8 ns at SS, against the 10 ns bound of the SDC. The setup arcs of core_rst_n and egress_rst_n leave out the clock's insertion delay, because the SDC bounds them with ``set_max_delay -ignore_clock_latency``, and you must hold them to the 10 ns bound and not to a clock period.

The table gives a few arcs of the views written from T4f with the engine views of E6. Each is the worse of a rising and a falling data edge, and the clock-to-output is into 10 fF. The arcs rest on the engine's views and the memories' typical view, so they are estimates.

.. list-table:: Arcs of the top's views (ps)
   :header-rows: 1

   * - Port
     - Arc
     - SS
     - TT
     - FF
   * - s0_axis_tdata[0]
     - setup to core_clk
     - -572.2
     - -452.6
     - -384.2
   * - s0_axis_tdata[0]
     - hold to core_clk
     - 649.8
     - 509.7
     - 432.7
   * - s0_axis_tready
     - clock-to-output from core_clk
     - 913.8
     - 693.5
     - 568.7
   * - m_axis_tready
     - setup to egress_clk
     - 403.3
     - 291.1
     - 231.1
   * - m_axis_tready
     - hold to egress_clk
     - -22.2
     - -11.9
     - -1.9
   * - m_axis_tvalid
     - clock-to-output from egress_clk
     - 261.1
     - 186.0
     - 143.3
   * - core_clk
     - longest clock-tree path, rising edge
     - 1013.6
     - 825.1
     - 718.2
   * - egress_clk
     - longest clock-tree path, rising edge
     - 79.3
     - 61.2
     - 51.4

The large hold values of the ingress ports come from the insertion delay of core_clk inside the block. They are met when your clock at the launching register is balanced to the block's mean arrival (Clocks), as the port budgets assume. Use those mean arrivals for balancing rather than the shortest clock-tree path of the views. In the SS view that path is 597.2 ps for a rising edge but 337.9 ps for a falling one, where the TT view gives 504.3 ps.

The SS and FF views were each checked in a wrapper that instantiates the view, against the finished top's own timing at the same corner with its derates removed. In both corners, the setup and hold slack of seven inputs (s0_axis_tdata[0], s0_axis_tvalid, s3_axis_tlast, m_axis_tready, scan_in[0], scan_in[19] and scan_en) were equal, apart from the 10 ns bound of scan_en, which no view carries. The arrival at five outputs into 10 fF was within 0.6 ps. scan_out[0] was 14 ps early in both corners, most likely because its pin is reached through 8.4 fF of wire from its buffer and the table adds the load at the buffer, without the wire's resistance. At every load, every clock-to-output value of the FF view is below that of the TT view, which is below that of the SS view.

For timing across the boundary with the project's own derates, read the top's netlist and SPEF together with the engine's netlist, and the engine's SPEF once for each copy with ``read_spef -path u_engine0`` to ``u_engine3``, as the project's flat timing check does.

Engine abstract
---------------

The engine is hardened once and placed four times, stacked north to south in the east column of the block. Its layout is already in the top's GDS, so you need its views only to time or check the block hierarchically. idwt_engine.lef is 317.52 x 118.80 um, with its signal pins on M4 on the west (319) and east (99) edges, its scan pins on M5 on the north and south edges, and its supplies as M5 straps at a 4.32 um pitch. M1 to M5 are blocked over the whole outline, and the top crosses the engines on M6 and M7.

The Liberty views were written from the routed and extracted engine, one corner per session, without port drivers or loads. They carry the engine's clock tree as its clock-tree path. Views written before the second ECO round counted the SDC's 10 fF output load twice, which put stg_credit's clock-to-output 66.8 ps late at SS.

.. list-table:: Clock-tree path of core_clk in the engine views (run E6), rising edge
   :header-rows: 1

   * - Corner
     - Shortest (ps)
     - Longest (ps)
   * - SS
     - 289.2
     - 506.1
   * - TT
     - 220.6
     - 403.6
   * - FF
     - 181.7
     - 349.4

Clocks
------

core_clk (943 ps) enters at the middle of the west edge, and egress_clk (1,684 ps) at the middle of the east edge. The two clocks are asynchronous, and you must time them as such. The only paths between them are the egress FIFO's words and Gray pointers and the two resets' crossings, which the SDC bounds with ``set_max_delay -ignore_clock_latency`` and leaves out of hold. In shift mode both clocks run at 10 ns.

Both trees are built inside the block. The table gives the mean clock arrival at the registers, from the clock pin, as the sign-off runs measured it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - core_clk
     - top
     - 761.3
     - 588.9
     - 491.3
     - sign-off run three on T4f
   * - egress_clk
     - top
     - 93.1
     - 69.7
     - 56.5
     - sign-off run three on T4f
   * - core_clk
     - each engine, from its own clock pin
     - 381.2
     - 290.1
     - 239.2
     - second sign-off run on E6

The port budgets count from this mean arrival. Balance your clock at the other end of each port to it, or take the difference off the budget. Note that the core_clk tree of T4f is not yet balanced. Its register skew is 314 ps in sign-off, and one port register lies 104 ps from the mean.

Resets
------

core_rst_n and egress_rst_n are active low, one for each clock domain. Each is asserted asynchronously and released inside the block through a two-stage synchronizer in its own domain, so you can drive them from any source. Each must stay low for at least eight egress_clk cycles (13.5 ns), and either can be asserted alone and in mid-traffic. The specification (Resets) gives the internal effect, and the interface document (Resets at the ports) what the ports show. The SDC bounds each reset port by a ``set_max_delay`` of 10 ns and checks no hold on it.

Scan and test mode
------------------

The block is full scan with 20 chains, each in one clock domain. Chains 0 to 15 run through the engines (chain 4k + i of the top is chain i of u_engine{k}), chains 16 to 18 hold the top's core_clk registers and chain 19 its egress_clk registers. A full load takes 4,948 shift cycles, 49.5 us at 10 ns.

.. list-table:: Chains of the packed databases
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Run
   * - 0 to 15
     - core_clk
     - 4,948 each
     - E6
   * - 16, 17, 18
     - core_clk
     - 4,624, 4,625, 4,625
     - T4
   * - 19
     - egress_clk
     - 111
     - T4

scan_en and test_mode are static. Hold both at 0 in functional mode. In shift mode both are 1 and both clocks run at 10 ns. test_mode also bypasses the reset synchronizers, so the tester drives the resets directly. Every scan flop drives its chain from QN, so each stage inverts, and pattern generation must take the parity of each flop's position into account. The chain lists in the hand-off folder give each chain's clock, length and end flops. The scan document (Scan) gives the order of the flops and the registers left out.

Power
-----

The block has one supply, VDD and VSS, and its supply pins are the M9 straps of its mesh (1.6 um wide, at a 10 um pitch for each rail), which you feed from above. The IR-drop analysis assumes a flip-chip bump array. Each rail's bumps are 50 um apart on a square lattice centred on the core, the ground lattice is offset by 25 um in both directions, and each 16 um pad is given as four points on every M9 strap of its rail under it. The points are listed under ``[power]`` in signoff/ijiraq_idwt.toml and are written by ``make bump-sources`` from the floorplan. Your package connection must feed the mesh at least as densely, because a sparser feed gives a larger drop.

The static IR-drop limit of 3% per rail is shared between the levels, with 2.0% at the top, which includes the bumps and the mesh, and 1.0% in the engine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at SS, workload interval
     - 201.2 mW, with each engine at 40.1 mW
     - sign-off run three on T4f, second sign-off run on E6
   * - Static IR drop, top
     - 2.69% on VSS at the step table
     - sign-off run three on T4f
   * - Static IR drop, engine
     - 0.75% on VDD, 0.68% on VSS
     - second sign-off run on E6

The M6 and M7 straps under the mesh were added to the top's grid after T4f and have been tried on a floorplan only (run TG1). The grid in the packed layout of T4f steps from M5 straight to M8, and its via stacks break the M6 width and V7 enclosure rules.

Port budgets
------------

Every budget is the share of the period that the block leaves outside, counted from the register nearest the mean clock arrival of the port's clock, which each SDC names as its reference pin. The minimum delay is 0 on every port. The SDC sets a BUFx2_ASAP7_75t_L driver on every input and a load of 10 fF on every output, with setup uncertainty of 28 ps and hold uncertainty of 8 ps. The functional budgets of the data ports are locked in signoff/ijiraq_idwt.limits.toml.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode
     - Shift mode
   * - s{p}_axis_tdata, tvalid, tlast, tuser (in) and s{p}_axis_tready (out)
     - 613 ps (65% of 943 ps)
     - 65% of 10 ns
   * - m_axis_tdata, tvalid, tlast, tuser (out) and m_axis_tready (in)
     - 760 ps (45% of 1,684 ps)
     - 45% of 10 ns
   * - scan_in, scan_out, scan_en, test_mode
     - 40% of the period of the chain's clock (egress_clk for chain 19, core_clk otherwise)
     - 40% of 10 ns
   * - core_rst_n, egress_rst_n
     - 10 ns, no hold check
     - 10 ns, no hold check

The ingress budget is large because the entropy decoders sit across the die and their arbiter uses tready in the same cycle. It leaves the block 302 ps (943 - 613 - 28) for the wire and the setup of its first register, and tready is driven straight from a register.

Estimates and typical views
---------------------------

* The memories (fakeram7_256x256, fakeram7_64x28 and fakeram_256x64) have a typical Liberty view only. Every timing figure rests on it, with a derate of 10% in place of 5%.
* The kit ships no layout for the memories, so their cells are empty in both GDS files, as in any stock ASAP7 block, and DRC and LVS do not see inside them.
* The memories' power is assumed at 4 mW for each fakeram7_256x256, 1.5 mW for each fakeram_256x64 and 0.3 mW for the fakeram7_64x28, so the power and IR-drop figures are estimates.
* The top is timed with the engine's Liberty views. Timed flat on E6 and T4f, the worst setup slack at SS is -312.0 ps, 111.3 ps worse than in the top's sign-off.

State of the packed databases
-----------------------------

Neither level is signed off (Ijiraq-IDWT, Status). The top of T4f misses setup by 200.7 ps at SS and hold by 90.7 ps at FF in sign-off, and its detailed route was capped, which left 5,133 routing markers, so its GDS is not free of DRC and LVS errors. The engine of E6 is routed without a marker and misses setup by 21.7 ps at SS and hold by 4.0 ps at FF. The synthesis hook and the grid straps committed after T4f have not been through the back end, so ``make handoff`` on the current commit builds both levels again, and the folder of T4f and E6 was packed with ``HANDOFF_AS_BUILT=1``. The top's views were tried on a copy of T4f's final database and SPEF, with the engine views of E6 that T4f was built with, and packed with the other files of T4f and E6.

Rebuilding each revision
------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make handoff``
     - Builds the engine's views, the top's final database and the top's views where they are missing or older than their sources, then packs build/handoff/base
   * - ``make handoff-eco``
     - Writes the top's views from the ECO's final database in build/eco/flow/ijiraq_idwt, then packs build/handoff/eco from it and the base's engine. It fails while that database does not exist
   * - ``make top-views``
     - Writes ijiraq_idwt.lef and the top's Liberty view of each corner into build/flow/ijiraq_idwt/views, after building the top's final database where it is out of date
   * - ``make top-view-sessions``
     - Writes the same views from the final database under ``FLOW_BUILD`` as it stands, for a database that make did not build
   * - ``make handoff HANDOFF_AS_BUILT=1``
     - Packs the finished files as they stand, without make checking them against their sources. The README says so
   * - ``make signoff``
     - Builds both levels of the base from the RTL to GDS and signs them off (Sign-off)
   * - ``make eco-rtl``
     - Copies rtl/ to build/eco/rtl and applies the ECO's patch

``FLOW_BUILD`` and ``ECO_FLOW_BUILD`` name other build folders, and ``HANDOFF_OUT`` another output folder. The three view sessions of the top took 2.0 to 2.9 minutes each on T4f, at up to 4.3 GB. The packing runs two OpenSTA sessions at a time, and took 5.4 minutes on T4f and E6, with each session below 1.7 GB. To check a folder after copying it, run ``awk '!/^#/ {print $1 "  " $3}' manifest.txt | sha256sum -c`` in it.

The ECO revision changes no port, pin, partition, memory or clock tree. It adds the write-age rule to the staging arbiter at the top, which changes only the timing of tready and of the egress beats, not what the ports carry (Ijiraq-IDWT interface, ECO revision). Both revisions share the engine's views, and each has its own top GDS, netlist, SPEF, SDC and views.
