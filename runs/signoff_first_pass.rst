First sign-off pass
===================

Both levels were taken to GDS and given full ``signoff run`` runs (signoff 1.6d): the engine on its finished database of run E6, and the top on its finished database of run T4r, finished again as T4f, with the engine's views written from E6 one corner per session. The first runs (four jobs each, from 17:43 and 17:57 on 20 December) left the engine with a verdict and the top without one. The second engine run and the third top run, both with ``--record``, ran one after the other, each alone on the machine, and wrote their figures to runs/signoff.csv. The tables list each check as the runs printed it.

Engine (build/signoff/idwt_engine)
----------------------------------

The first run erred in bench, coverage, mutants and gatesim because the engine's design file still ran egress_reset on a two-window case, on which the three-reset test cannot see output resume. With the case corrected (ed53cce), the second run (``signoff run --record -j 14``, 00:00 to 00:31 on 21 December, 12.7 GB peak) passed all four.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, structure, bench (15 of 15), placement, grid, coverage, crossings, equiv, macros, lvs, parasitics, corners, drc, power (40.1 mW), exceptions, constrained, sdc, routing
     - PASS
     - drc ran on 77 of the die's 384 windows, and 32,052 markers in 13 rules that stock blocks also break are not judged
   * - mutants, gatesim (24 of 24 runs), record
     - FAIL
     - only on their pending rows, which no longer had anything to cover and were removed after the run
   * - size
     - OPEN
     - 92,836 synthesized cells against at most 78,000
   * - electrical
     - OPEN
     - 42 pins over the 0.32 ns slew limit at SS (worst g_lane[0].u_lane/store_r[59]/D at 0.65 ns, behind the hold buffer hold16792, which also drives 26.6 fF against 23.04)
   * - slack
     - OPEN
     - setup -21.7 ps at SS (6 of 40,128 endpoints, u_control/v_level[2] to the lane 2 vertical unit), hold -4.0 ps at FF (18 endpoints, u_quads next_set to current_set)
   * - clocks
     - OPEN
     - clock slew up to 136 ps at TT on 46 of 19,792 register clock pins (at most 60), and one port register, g_lane[0].u_lane/store_r[38], 92 ps from the mean arrival against 47 ps
   * - ir
     - OPEN
     - static drop 0.75% on VDD and 0.68% on VSS against 0.5%, worst at the clock tree's delay buffers near (222.6, 28.3) um, with the block fed over its 73 M5 supply pins
   * - rtl
     - OPEN
     - 6,561 of 19,882 registers' next states differ from the RTL and 121 RTL registers have no partner, while equivalence with the synthesized netlist passes (see Register comparison below)

.. code-block:: text

   figures: bench_cycles=82952 bench_pixels_per_kcycle=881 synth_cells=1.0001e+05 die_area_um2=37721 core_area_um2=35855 cell_area_um2=17169 wire_length_um=6.2791e+05 power_mw=40.097 period_ns=0.943 setup_slack_ns=-0.021725 hold_slack_ns=-0.004011 timed_endpoints=80462 exceptions=4 excepted_endpoints=0
   SIGNOFF FAIL idwt_engine (not signed off): 19 passed; failed: mutants, gatesim, record; open: size, rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top (build/signoff/ijiraq_idwt)
-------------------------------

The first run on the top was killed by the kernel's out-of-memory handler at about 18:08 (its Python process held 16.5 GB), while the engine's run, flat timing and the top's scan check shared the machine. The second run, started at 18:37 with the [[inserted]] entry in place, had reached the deck when the session ended, and printed no verdict. Its grid check had found the 51 spare cells' supply pins on no net: global_connect skips dont_touch cells. The finishing stage was run again on the routed database of T4r with the spares' flag lifted around global_connect (102 supply pins were floating before, none after), and the third run (``signoff run --record -j 12``, 20:59 to 23:59, 31 GB peak) went through to its verdict. Beside it ran module-scope rtl runs on two cores, a trial of the engine's ECO and two reruns of the engine's sign-off. The last three were stopped by the out-of-memory handler, which had been told to pick them first. The table gives the third run, and where a check had failed in an earlier run, why.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, bench (16 of 16), structure, equiv, coverage, gatesim (24 of 24), placement, mutants (2 of 2), power (201.2 mW), parasitics, corners, macros, exceptions, constrained, sdc, goals
     - PASS
     - equiv had failed in the first run for want of the [[inserted]] scan entry
   * - crossings, grid
     - FAIL
     - only on their pending rows, which no longer had anything to cover and were removed after the run: the merged pointer bit now has its entry, and every supply pin is on a supply net
   * - size
     - OPEN
     - 74,830 synthesized cells against at most 54,000
   * - rtl
     - OPEN
     - 4,286 of 13,807 registers' next states and the pix_ready inputs of three engines differ from the RTL, with 82 RTL and 144 netlist registers without a partner. Synthesis recoded the ingress and scheduler state machines one-hot (see Register comparison below)
   * - lvs
     - OPEN
     - 222 shorts left by the capped detailed route, one of them joining VDD, VSS and signal nets
   * - routing
     - OPEN
     - 367 shorts and 33 failing rule groups from the capped route, mostly M2 end-of-line keep-outs (1,296) and M3 spacing (848)
   * - drc
     - FAIL
     - on 670 of 3,350 windows: 3,691 of M6.W.2 (maximum vertical width of M6) and 2,058 of V7.M7.EN.1 (enclosure of V7 by M7), both at the grid's via stacks from the 0.12 um M5 straps to the 1.6 um M8 straps, which land 1.5 um tall M6 pads and M7 pads without end enclosure; about 650 spacing, bend and cut markers on M4 to M7 near the router's markers
   * - electrical
     - OPEN
     - 1,184 pins over the 0.32 ns slew limit at SS (worst 1.14 ns at u_fifo/wire17567), 576 at TT and 453 at FF
   * - slack
     - OPEN
     - setup -200.7 ps at SS (625 of 35,735 endpoints, u_scheduler/stream[2].u_stream/u_reset/local_rst_n to the stream's job counters), output setup -73.0 ps on the engines' scan outputs, hold -90.7 ps at FF (99 endpoints, FIFO slots into the merge's scan inputs)
   * - clocks
     - FAIL
     - port register u_pair0/column[3].address[6] 104 ps from the mean core_clk arrival at SS (at most 47 ps), and three u_presence clock pins at 126 ps of slew at TT (at most 60)
   * - ir
     - OPEN
     - static drop on VSS 2.69% (16.9 mV) against 2.5% at the step table's SRAM in the crossing channel, fed at the 520 bump points; VDD passes
   * - levels
     - FAIL
     - no run of the engine's own had judged the engine's GDS, because both of its reruns beside this run were stopped for memory

.. code-block:: text

   figures: bench_cycles=82952 bench_pixels_per_kcycle=881 synth_cells=80850 die_area_um2=3.3087e+05 core_area_um2=3.2587e+05 cell_area_um2=13433 wire_length_um=2.5283e+06 power_mw=201.2 period_ns=0.943 setup_slack_ns=-0.20073 hold_slack_ns=-0.09073 timed_endpoints=71721 exceptions=12 excepted_endpoints=672 max_delays_ns=10.943
   SIGNOFF FAIL ijiraq_idwt (not signed off): 17 passed; failed: crossings, grid, drc, clocks, levels; open: size, rtl, routing, ir, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup and hold paths of both levels' runs are copied in runs/signoff_worst_paths.txt. At the top, stream 2's local reset register fans out through three placement buffers and an AND gate into the clear of the sequencer's job counters (about 1 ns from the register's output to the endpoint at SS), behind a register tree of 0.89 ns. The hold miss at FF runs from a FIFO slot through one hold buffer into the scan input of a merge register, whose clock comes 240 ps late through wire19143, a BUFx16f that design repair placed on a long clock-tree net (clkbuf_7_85 drives 57.5 fF, and wire19143's input slew is 0.67 ns at SS, one of the electrical check's worst pins).

Register comparison
-------------------

Module-scope rtl runs (run RP1 in runs/runs.csv, scratch, each module synthesized with the project's ORFS settings, given the flow's scan swap and judged by ``signoff run --only rtl,equiv``) found two causes. At the top, Yosys recoded the ingress and scheduler state machines one-hot: the ingress alone failed 829 of 906 registers and the scheduler 576 of 3,040, and both passed with recoding off. In the engine, Yosys merged 22 lane-control registers that load the same value under the same enable (phase, read_band, vertical_phase, vertical_load and duplicated flag bits), and every register that reads them lost its partner. The lane control passed alone, and the engine with its lanes as a black box failed 222 of 4,666 registers. Yosys also replaced two loader bits that are always loaded with 1 and have no reset by tie cells.

The synthesis hook flow/scripts/synth_registers.tcl now sets fsm_encoding none on every register and keep on every process, and signoff/idwt_engine.toml lists the two loader bits under [[retimed]]. With both, the ingress, the scheduler and the engine with its lanes as a black box passed the rtl check. Full synthesis with the hook gives 101,286 engine cells (100,014 before, 104 more flops, 63 of them without a load) and 80,555 top cells (80,879 before). The routed levels in this record predate the hook, and the full-level rtl checks were not run with it.

Project checks
--------------

``make design-check`` (CHECK_STAGE=final) passed 72 of 73 items and failed the engine's utilization, 54.3% against 48% within 4 points. SLVT is 22.3% of the 546,153 cells of four engines and the top.

``scripts/scan_shift_check.py`` passed on the engine's final netlist (four chains of 4,948 flops, 256 bits shifted through each). It also passed on the top's final netlist (20 chains, the engines' through the engine chains' lengths, chain 19 of 111 flops on egress_clk).

Flat timing (``make flat-timing``: scripts/flat_timing.tcl on both final netlists with the flow's extracted SPEF, compared with the levels' second and third sign-off runs; run on T4f and E6 from 00:31 on 21 December, 28 minutes, 7.1 GB) fails in every mode:

.. code-block:: text

   mode   corner check     flat_ps    engine_ps       top_ps flat_less_worst
   func   SS     setup      -312.0        -21.7       -200.7       -111.3
   func   SS     hold        -43.1          4.9        -43.1         -0.0
   func   FF     setup         2.0        168.7         46.1        -44.1
   func   FF     hold        -90.7         -4.0        -90.7          0.0
   shift  SS     setup      3028.0       4543.0       2993.2         34.8
   shift  SS     hold        -43.1          4.9        -43.1         -0.0
   shift  FF     setup      3225.9       4697.2       3219.3          6.6
   shift  FF     hold        -90.7         -4.0        -90.7          0.0
   FLAT TIMING FAIL (5 failed)

Flat setup at SS is 111.3 ps worse than either level's sign-off. The worst flat path runs from the top's trunk register u_trunk_high/stg_data[170] into u_engine3/u_input/in_data[170]. The trunk's INVx3 drives 59 fF with a 314 ps slew, and the step to the output of the engine's first input hold buffer (an HB4xp67) takes 596 ps, wire included. Why the top's reading of this path through the engine's view is shorter was not established. The views were written without port drivers, and the slow edge into a weak hold buffer is the first suspect. The launch clock also arrives 168 ps later than the engine register's (839.6 against 671.3 ps), from the top's register tree, which is late at SS against the engines' branch.

What was not run
----------------

No ECO was applied to either signed-off level, the top's router stopped after two passes, and the engine's views were not rebuilt after the top's runs. The top's tree was balanced to engine views from the engine's routed estimate, not to the final views. The synthesis hook and the top's M6 and M7 straps were committed after these runs and have been through neither the back end nor sign-off. The straps were tried on a floorplan of the T4 netlist only (run TG1: M6 pads 0.16 um tall, V7 end enclosure 36 nm by M7). The full-level rtl checks were not run with the hook.

ECO trials on the engine
------------------------

Both trials (runs E6e and E6f) ran flow/scripts/eco.tcl on a copy of E6's routed database in a scratch folder, and neither result replaced E6. The first read the flow's own extraction and was stopped by the out-of-memory handler in the router's first pass (24 GB at three threads), beside the top's sign-off run. The second (run E6f, commit a8de67f, eight threads, alone but for flat timing) read the second sign-off run's SS and FF parasitics and repaired slew and load before timing. Repair added 300 cells and changed 1,446 nets:

.. code-block:: text

   eco: extracted at slow, setup WNS -21.7 ps, TNS -54.0 ps, hold WNS 4.9 ps, TNS 0.0 ps
   eco: extracted at fast, setup WNS 169.3 ps, TNS 0.0 ps, hold WNS -6.2 ps, TNS -34.4 ps
   eco: repaired, changed nets estimated at slow, setup WNS 1.3 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps
   eco: repaired, changed nets estimated at fast, setup WNS 169.3 ps, TNS 0.0 ps, hold WNS 6.0 ps, TNS 0.0 ps
   eco: 300 new cells, 1446 nets to route again

The router's first pass ended with 3,288 markers after 26 minutes, and it held 37 to 39 GB, as much as the full route of E6. Its second pass had come down to 2,548 markers at 30% when the out-of-memory handler stopped it, once more the chosen victim, while CI ran beside it. The router's first pass works on the whole block even when few nets are open, so the ECO needs the machine to itself and about as long as the full route, and it was not rerun in this session.
