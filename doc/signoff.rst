Sign-off
========

Ijiraq-IDWT is signed off at two levels, the hardened partition idwt_engine and the top ijiraq_idwt, each by the installed ``signoff`` command with its configuration in ``signoff/``. The command does not judge a few of the specification's targets, nor timing across the hierarchy, so the project adds checks of its own. The design is signed off when one run of ``make signoff`` gives SIGNOFF PASS at both levels and every one of these checks passes.

Running it
----------

``make signoff`` builds both levels from the RTL to GDS, writes the engine's timing views, runs ``signoff`` on the engine and then on the top, and then runs the project's checks. The engine goes first because the top takes each engine copy's power from the engine's own run. The top's placement needs only the engine's placement abstract, so it runs beside the engine's clock tree and routing (log in build/signoff/top_place.log), and the engine's sign-off runs beside the top's clock tree and global route (log in build/signoff/idwt_engine.log). The top's detailed router waits for the engine's sign-off, because the router (about 34 GB) and the engine's sign-off (about 13 GB) would not fit together in the machine's 47 GB. In the engine's rebuild E9 the top's placement and the engine's clock tree and global route ran side by side in this way. A failed level does not stop the later steps, and the target fails at the end if any step failed. It takes several hours, so it runs outside CI. Each step also has a target of its own.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Output
   * - ``signoff-engine``
     - ``signoff run signoff/idwt_engine.toml``
     - build/signoff/idwt_engine
   * - ``signoff-top``
     - ``signoff run signoff/ijiraq_idwt.toml``
     - build/signoff/ijiraq_idwt
   * - ``signoff-eco``
     - the ECO's synthesis and layout, ``signoff run signoff/ijiraq_idwt_eco.toml`` and ``eco-macros``
     - build/signoff/ijiraq_idwt_eco
   * - ``flat-timing``
     - scripts/flat_timing.tcl in OpenSTA
     - build/flat_timing
   * - ``design-check``
     - scripts/check_floorplan.tcl with ``CHECK_STAGE=final``
     - the terminal
   * - ``scan-check``
     - scripts/scan_shift_check.py on both final netlists
     - build/scan_check/LEVEL
   * - ``scan-inputs``
     - scripts/scan_input_check.py on both final netlists
     - the terminal
   * - ``xcheck``
     - scripts/reset_xcheck.sh on the RTL
     - build/xcheck/rtl
   * - ``xcheck-netlist``
     - scripts/reset_xcheck.sh on both final netlists, from power-up 0 and 1
     - build/xcheck/netlist_engine, build/xcheck/netlist_top
   * - ``window-rate``
     - the testbench's window test on one whole 4K interior window, once for each port that takes the first stripe
     - build/window_rate
   * - ``project-checks``
     - the last six
     -

Every check prints its progress, ends with a PASS or FAIL line and exits non-zero on a failure. A missing input file, a report section that is not found or a tool that stops counts as a failure.

Engine build chain
------------------

Each stage of the flow reads the database that the stage before it saved under build/flow/LEVEL. After detailed routing the engine goes through three timing ECO rounds before it is finished, and the top through one (5_3_eco, then top_finish.tcl).

.. list-table:: Engine stages after detailed routing
   :header-rows: 1

   * - Stage
     - Script and settings
     - Reads
     - Writes
   * - 5_2_extract
     - extract.tcl
     - 5_route.odb
     - 5_route.spef
   * - 5_3_eco
     - eco.tcl
     - 5_route.odb and 5_route.spef
     - 5_3_eco.odb and 5_3_eco.spef
   * - 5_4_eco
     - eco.tcl with ``IDWT_ECO_FROM=5_3_eco``, ``IDWT_ECO_TO=5_4_eco`` and ``IDWT_ECO_REROUTE=flow/eco/idwt_engine_reroute.txt``
     - 5_3_eco.odb and 5_3_eco.spef
     - 5_4_eco.odb and 5_4_eco.spef
   * - 5_5_eco
     - eco.tcl with ``IDWT_ECO_FROM=5_4_eco`` and ``IDWT_ECO_TO=5_5_eco``
     - 5_4_eco.odb and 5_4_eco.spef
     - 5_5_eco.odb and 5_5_eco.spef
   * - 6_final
     - finish.tcl with ``IDWT_FINISH_FROM=5_5_eco``
     - 5_5_eco.odb and its marker report
     - final.odb, final.def, final.v, final.spef and final.gds

Every round runs the same steps in sessions of their own, on the round before's own extraction:

#. A clock step puts a BUFx8 on every clock leaf whose register pins see more than 68 ps of slew at SS (about 57 ps at TT, against sign-off's 60 ps) and hands it the half of the registers farther from the leaf's driver.
#. Every output port that a logic cell drives gets a BUFx4 of its own.
#. Design repair runs with a 10% margin. It judges a net on its own estimate, so every load pin over 300 ps in the extraction then gets a BUFx4 beside its net's late loads.
#. Setup and hold repair follow, hold with a 6 ps margin.
#. Every net that changed is routed again alone, as runs/eco_route.rst describes, together with the listed nets and the signal nets of the cells beside each inserted clock, port or far buffer. A pass that leaves a marker against held wiring is routed again with the held nets at the marker.

The constraints are read after the parasitics, as sign-off reads them, because the port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read.

The second round exists because the first leaves faults that only its own extraction shows, and the third because the second's routing can do the same. The first sign-off run on the second pass (S-E8f, runs/idwt_engine_signoff.rst) found the faults below. After the second round, sign-off (S-E8h) found one scan path 0.14 ps short of hold at FF, which the third round repairs.

.. list-table:: Faults that the second round mends
   :header-rows: 1

   * - Finding in S-E8f
     - Mended by
   * - 2 pins at up to 0.3204 ns of slew against 0.32 ns at SS, 67 um from their driver
     - a BUFx4 beside the late loads (far_buffer0 and far_buffer1)
   * - 19 register clock pins at 65.1 ps of slew at TT, under one clock gate
     - the clock step
   * - scan_out[2] on the net of a flop that also feeds logic
     - a BUFx4 between the port and the net
   * - one M3.S.6 spacing marker between net10236 and g_lane[1].u_lane/net8363
     - both nets listed in flow/eco/idwt_engine_reroute.txt and routed again

The list names nets of one build. A net that the block does not hold is skipped with a message, so after a rebuild whose net names differ the list should be written again from that build's sign-off run.

Top build chain
---------------

The top is placed on the engine's placement abstract and from its clock tree on is built against the routed engine's views (build/flow/idwt_engine/views). Its stages after placement:

.. list-table:: Top stages after placement
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - 4_cts
     - top_cts.tcl
     - Builds the trunk along the crossing channel, one tree per west column and one for the egress strip, and hangs the engines on two pair buffers. Balances each west column, the egress strip's registers that talk to the engines and the engines (pin arrival plus the views' insertion) against the latest of them at SS, with BUFx12f chains at the early roots. Hangs each memory on its own buffer, tapped from the tree net that gives it a 25 ps lead at FF and standing beside that net's driver. Gives a port register more than 30 ps from the mean a tap of its own, and stops if any register clock pin is left without a clock. Repairs setup, then hold.
   * - 5_1_grt
     - top_route.tcl, top_clock_balance.tcl, hold_trim.tcl
     - Routes globally, then measures the same branches on the route's parasitics and balances the west columns and the engines again (the egress strip, whose clock crosses the engine column on one wire, does not set the target). Reads the SDC again, so that the port budgets' reference register is picked on those parasitics. Repairs setup and hold on the routed estimate, then gives each HB cell on a path that misses setup the cell of BUFx2 and HB1 to HB4, in any threshold voltage, that leaves the most setup slack at its output with 5 ps of hold there, and routes the changed nets; the trim runs again on the renewed estimate, up to three rounds, until a round changes nothing.
   * - 5_2_route
     - top_route.tcl
     - Detailed routing on 8 threads.
   * - 5_2_extract, 5_3_eco
     - extract.tcl, eco.tcl
     - One timing ECO round, as the engine's first, with the hold trim after its hold repair.
   * - 6_final
     - top_finish.tcl
     - Fill, checks, the GDS with the engine merged, DEF, netlist and parasitics.

The reasons for the balance steps and the trim, with the runs that showed them, are in runs/ijiraq_idwt_route.rst (T10, T11 and the trials S1 to S4).

Power and IR drop
-----------------

Power and static IR drop are taken at the slow corner, where the specification states its targets. The activity comes from the testbench's sustained workload run, over the interval in which the testbench measures throughput (core cycles 26,400 to 66,589, which ``from_ns`` and ``to_ns`` give as 25,000 to 62,500 ns). The memories draw the specification's assumed power, and each engine copy at the top draws the power of the engine's own sign-off run.

The IR-drop limit of 3% per rail is shared between the levels because their drops add. The top takes 2.0%, since most of the drop is in the bumps and the M8 and M9 mesh over the engine column, and the engine takes 1.0%. The engine is analysed fed over its M5 supply straps, which are its supply pins and which the top reaches through via stacks.

The top is fed at points that stand for a flip-chip bump array. Each rail's bumps are 50 um apart on a square lattice centred on the core, and the ground lattice is offset by 25 um in both directions. Each bump is a 16 um pad, given as four points on every M9 strap of its rail under the pad. A single point per bump would read about twice the drop, because the whole current would then enter the mesh at one node. The points are written by scripts/bump_sources.tcl from the top's floorplan database::

   make bump-sources

which writes build/power/bump_sources.toml. Its two lists are copied into ``[power]`` of signoff/ijiraq_idwt.toml and must be written again whenever the die or the M9 straps move. A point that lies on no strap of its rail makes the ``ir`` check fail.

Flat timing
-----------

``signoff`` times the top with the engine's Liberty view, so paths inside an engine are left out there, and the engine is timed alone with its port budgets. The flat check times the whole design in one netlist. It reads the top's final netlist and the engine's final netlist for the four copies u_engine0 to u_engine3, the top's parasitics, and the engine's parasitics once for each copy with ``read_spef -path``. Each session holds one mode at one corner, because a session with several corners mixes them in the clock latencies. The sessions are the functional and shift modes at SS and at FF, with the top's SDC and the derate of 10% on every memory, which has a typical view only.

The top's SDC counts the port budgets from the register nearest the mean clock arrival. In the flat netlist that mean takes in the engines' registers and the memories' clock pins too, so the budgets' reference differs slightly from the one that the top's sign-off uses.

A level's folder holds either the flow's files (final.v with final.spef, or final_CORNER.spef for each corner) or the layout and parasitics that a sign-off run extracted (layout/final.v and parasitics/CORNER.spef). The make target reads the flow's files. The first pass on the finished levels (runs/signoff_first_pass.rst) used the flow's files. The second form has not been tried yet.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - FLAT_ENGINE_DIR
     - build/flow/idwt_engine
     - Engine netlist and parasitics
   * - FLAT_TOP_DIR
     - build/flow/ijiraq_idwt
     - Top netlist and parasitics
   * - FLAT_SIGNOFF
     - build/signoff
     - Sign-off runs of both levels, whose report.json gives the slack figures to compare. ``none`` leaves the comparison out, and the check says so
   * - FLAT_OUT
     - build/flat_timing
     - Reports, one folder for each session

The check fails when setup or hold slack is negative in any session, when a loaded net in either level has no parasitics or only part of them (which is what a ``-path`` that matched nothing would give), or when a sign-off figure to compare is missing. Drivers with no load, such as the tree builder's dummy loads and the spare gates, have no wire and are not counted. It prints a table of the flat worst slack beside each level's sign-off figure and the difference. It also prints the mean, earliest and latest clock arrival at the registers of the top, of each engine copy and of the memories, late at SS and early at FF. The specification sets no limit on skew or insertion delay, so these figures are reported and not judged. They show whether the top's registers are balanced to the engines' insertion delay, as the plan intends.

Design targets
--------------

``CHECK_STAGE=final`` runs scripts/check_floorplan.tcl on each level's final.odb. It repeats the floorplan and scan checks that CI runs on the placed databases and adds the targets that only the finished layout shows.

.. list-table::
   :header-rows: 1

   * - Target
     - Judged on
     - Stage
   * - Utilization of 48% (standard cells over the core less the memories), within 4 points
     - each engine
     - place, final
   * - Plain channels of 12 um at most between engines
     - top
     - place, final
   * - 4:3 landscape outline, within the 2.16 um floorplan grid
     - top
     - place, final
   * - Ingress pins on the west edge, egress pins on the east edge, clock at the middle of the west edge
     - both levels
     - place, final
   * - Routing layers set to M5 in the engine and M7 at the top, and no supply wire above M5 or M9
     - both levels
     - place, final
   * - Supply straps on M8 and on M9
     - top
     - place, final
   * - Every flop a scan flop (the synchronizer flops that scan leaves out aside), every chain from scan_in to scan_out, and at the top chain 4k + i through chain i of u_engine{k}
     - both levels
     - place, final
   * - SLVT at most 35% of the cells
     - four engines and the top together
     - final
   * - Cell count against the estimate of about 122,000
     - four engines and the top together
     - reported, not judged

The utilization tolerance of 4 points comes from what the finished block adds after placement. The tree, its hold buffers and repair add cells that the 48% target at placement does not count, and the outline was fixed at RTL freeze, so the block cannot grow to absorb them. In the first pass they took the engine from 48.7% at placement to 54.3% finished, with 11,798 hold buffers. In the second pass the clock tree cut the hold buffers to 6,316 through global route (runs/idwt_engine_clock_tree.rst). The tolerance is the margin that the block's own tree and repair may use, about a tenth of the cell area, and is not a margin for logic.

The cell count is reported with its ratio to the specification's estimate and is not judged, because the estimate is not a limit. Signal layers in the routed wires, and the clock tree, are judged by ``signoff`` (routing and clocks checks) and are not repeated here.

Scan shift and reset X check
----------------------------

``make scan-check`` runs the shift simulation of doc/scan.rst on each level's final netlist, with the chain list that placement wrote. The top's run stands each engine as a shift register of its chain lengths. ``make scan-inputs`` follows every scan_in port of each final netlist through buffers and inverters and fails unless each one ends only at scan multiplexer inputs (SI, or an engine's scan_in pins) whose select traces back to scan_en without an inversion. That is the proof behind the top's false setup path from the scan inputs in func mode. It was seen to fail on two edited copies of the engine netlist, one with a scan input driving a D pin and one with a chain head's SE on core_rst_n (build/scan_inputs). ``make xcheck`` runs the four-state reset check of doc/xcheck.rst on the RTL, and ``make xcheck-netlist`` on the final netlists of both levels.

Testbench runs
--------------

The top's design.json holds the twelve testbench runs that the command allows. Three more runs of the same testbench stand in ``[[extra_bench]]`` of both top configurations: egress_idle, egress_ahead and tlast_skew, which exercise the egress merge's reset drops and window count (runs/egress_merge.rst). The command runs them in its coverage and mutant builds, and the mutant check needs every run to pass with no mutant on. They are not part of the bench and gatesim checks, so they are never simulated on a netlist. At a release (``--release``) they do not count for coverage and mutants either.

ECO revision
------------

The write-age ECO (specification, ECO revision) has its own configuration, signoff/ijiraq_idwt_eco.toml, named ijiraq_idwt-eco. It includes the top's locked limits, reads the patched RTL through designs/ijiraq_idwt_eco.json, and adds a ``[frozen]`` table and a goal of at most 150 top-level cells added or moved (``cells_added + cells_moved``). ``[frozen]`` keeps the ports, pins, pin order, outline and clock tree of the base's final database, which its ``start`` names, and must be pointed at the signed-off base database once there is one. placement is not kept, because the goal allows moved standard cells. The engines and SRAMs are held by the project's check ``make eco-macros`` (scripts/check_macro_places.tcl) instead, which compares the master, location, orientation and placement status of every engine and SRAM instance with the start database and fails on any difference. The configuration's fault moved_macro moves one macro in a copy of the ECO's layout (tests/faults/move_macro.tcl), and the check must then fail. Its equiv check compares the netlist of the ECO's layout with the ECO's synthesized netlist.

The ECO's netlist and layout are built under build/eco/flow by ``make eco-synth`` and ``make eco-layout`` (specification, ECO revision, Layout). ``make signoff`` ends with ``make signoff-eco``, which builds the ECO's netlist and layout on the base's final database, runs ``signoff run signoff/ijiraq_idwt_eco.toml`` into build/signoff/ijiraq_idwt_eco, where ``make handoff-eco`` reads the verdict, and then runs ``make eco-macros``. The target has never run, because there is no finished base. The layout stage has run only on a copy of the first-pass top (runs EL1 and EL2, runs/eco_layout.rst). The ECO configuration has been run on EL1 alone, where frozen passed and equiv failed on registers outside the patch, because that base was synthesized before the register hook.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Output
   * - ``eco-rtl``
     - copies rtl/ to build/eco/rtl and applies eco/write_age.patch
     - build/eco/rtl
   * - ``eco-arbiter``
     - the directed bench eco/write_age_tb.sv on the patched arbiter, or with ``ECO_ARBITER_RTL=rtl`` on the base, where it must fail
     - build/eco/arbiter_eco, build/eco/arbiter_base
   * - ``eco-bench``
     - ``signoff run signoff/ijiraq_idwt_eco.toml --only lock,design,bench``
     - build/signoff/eco_bench
   * - ``eco-function``
     - the same with coverage and mutants
     - build/signoff/eco_function
   * - ``eco-synth``
     - synthesis of the patched top with the base's settings and the base's engine stub
     - build/eco/flow/ijiraq_idwt/1_synth.v
   * - ``eco-layout``
     - flow/scripts/eco_write_age.tcl on the base's final database and parasitics, then top_finish.tcl
     - build/eco/flow/ijiraq_idwt/5_3_eco.odb and final.gds
   * - ``eco-macros``
     - scripts/check_macro_places.tcl on the base's and the ECO's final databases
     - the log only

Failure examples
----------------

Each check was run once on a bad input to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Flat timing
     - No engine final.v
     - FLAT TIMING FAIL, ``missing build/flow/idwt_engine/final.v`` in each session
   * - Flat timing
     - A top SPEF with two ``*PORTS`` headers
     - FLAT TIMING FAIL, the SPEF reader's syntax error in each session
   * - Flat timing
     - A sign-off report of the top without ``hold_slack_shift_SS_ns``
     - FAIL on that figure, beside the timing results
   * - Flat timing
     - The top's parasitics given as the engine's
     - FLAT TIMING FAIL, 434,444 loaded drivers without parasitics, all in the engine copies. Without them the worst setup slack read 319 ps better than with the engine's own parasitics, which is why the annotation is judged
   * - Design targets
     - The engine's floorplan database given as its final database
     - CHECK FAIL (final), ``scan flops in the finished layout (none, 19792 plain flops)``
   * - Scan shift
     - The engine's chain list with chain 2 one flop short
     - SCAN FAIL, ``chain 2 FAIL, 131 of 257 bits wrong, it shifts as 4948 stages``
   * - Bump points
     - A database that does not exist
     - BUMPS FAIL
   * - Frozen macros
     - Run MC1: the quick placement of the engine (build/ci_flow) against a copy in which tests/faults/move_macro.tcl moved one state memory 10 um east
     - ``macro check: FAIL, 1 of 6 macros differ``, after ``g_lane\[0\].u_lane/u_rows_mem/u_ram moved``. The same database against itself passes with 6 macros unchanged. The check has not yet run on an ECO layout, because there is no signed-off base
