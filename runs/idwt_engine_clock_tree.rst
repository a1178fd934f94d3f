Engine clock tree (run E8)
==========================

Cause
-----

In the routed engine of the first pass (E6) the register clock arrivals spread 85 ps at FF (224.9 to 309.4 ps). The tree builder saw the 105 register clock gates as sinks, so the registers behind each gate got a subtree built outside its clustering, and chains of delay buffers (delaybuf_28 to 30, g_lane[1].u_lane/delaybuf_21 and 22) padded the ungated leaves to meet the gated ones. Hold repair then added 9,371 buffers at the tree stage and 11,798 in all, which took the utilization from 48.7% to 54.3%, and the delay chains carried the clock slew to 136 ps at TT and the worst setup path's launch clock about 60 ps late.

Fix
---

flow/scripts/cts.tcl now builds the leaves itself and leaves only the levels above them to the tree builder:

* Each register clock gate is cloned once for every cluster of its registers, at most 20 um across, and the clone is placed at the cluster's centre. Every clone shares the gate's enable, test enable and clock input.
* The ungated registers are clustered the same way behind leaf buffers, so every register sits one stage below the tree.
* The tree builder sees only core_clk with the clones and leaf buffers as its sinks, so it builds no subtree below them and inserts no delay buffer.
* Each level of the tree is sized to align its output arrivals.
* Each line memory gets its own copy of its pair's gate above its clock pin, hung on the tree after it is built, 3 to 24 ps ahead of the registers that launch into it at FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - E3d (first pass, at CTS)
     - E8 (at CTS)
   * - Register clock arrivals at SS
     -
     - 338.9 to 380.7 ps, standard deviation 5.3 ps
   * - Register clock arrivals at FF
     - 224.9 to 309.4 ps in the routed E6
     - 179.9 to 205.3 ps, standard deviation 3.5 ps
   * - Worst clock slew at SS, estimated
     -
     - 81.1 ps
   * - Hold buffers at CTS
     - 9,371
     - 4,810
   * - Hold buffers in all after global route
     - 11,798 in the routed E6
     - 6,316
   * - Setup WNS after the stage (SS)
     - -9.9 ps
     - -51.6 ps
   * - Cells after the stage
     - 114,527 (E6 netlist)
     - 113,279 (25-bit lanes, 102,359 placed)

Lines from the stage's log (read before the log was overwritten by a restart of the stage, stopped within a minute, that make began after a later change to the constraints; the database and the stage's reports are those of E8)::

   cts: 105 register gates drive 1075 leaves
   cts: 1198 ungated registers behind 69 leaf buffers
   cts: register clock slow 338.9 to 380.7 ps (mean 364.1, std 5.3), fast 179.9 to 205.3 ps (mean 193.0, std 3.5), worst slew 81.1 ps
   cts: hold round 1, 4810 cells added, hold WNS 6.0 ps
   slow: setup WNS -51.6 ps, TNS -1650.1 ps, hold WNS 12.2 ps, TNS 0.0 ps

What is still wrong
-------------------

* The setup misses after the stage are the output queue's gate enables, driven from pix_ready. The cloned gates multiply the enable's loads, and the clone's clock input arrives about 95 ps before its registers' clock pins. The input buffer at pix_ready, kept from resizing, adds 86 ps with the 80 ps input edge of the boundary budget.
* At global route (5_1_grt) the estimate moves the tree: u_control's registers launch at 393.9 ps and lane 0's capture at 336.5 ps at SS, 57 ps apart, where the placement estimate had them within 42 ps. The worst path after global route, before repair, was -160.2 ps from u_control/vertical_level through placement buffers of 10 to 16 loads into lane 0. Repair at global route brought it to -26.8 ps (setup TNS -474.3 ps, hold +6.0 ps at FF, 1,506 hold buffers), which passed the gate to detailed routing (-47 ps).
* The vertical_level registers fan out to all three lanes, which is the engine's worst path in both passes (E6 at sign-off, E8 at global route). Duplicating them per lane in the lane control is the cause-level fix. It is an RTL change, and this report is its reason.
* The stage took 34 minutes at 8 threads, most of it in the memory gates' tap search and in setup repair.

Later version of the stage (trials T1 to T14n)
----------------------------------------------

E8 ran an intermediate copy of the script (commit 623f592). Trials on a scratch copy continued after it and changed four things: the tree builder clusters its sinks by five within 25 um (five H-tree levels, 49 dummy loads against 916 in E3d); each level is sized with a slew guard at every load (45 ps at SS for tree levels, 60 ps for leaves); a leaf left one stage short is moved under its nearest cluster buffer; and each memory's gate copy hangs two stages up the tree, which replaced the slow tap search. The trials ran at 4 threads on the E3 netlist's placement and, as T14n, on the E7 placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - SS arrivals (std)
     - FF arrivals (std)
     - Worst register clock slew, TT / SS
     - Hold buffers
     - Setup WNS / FF hold WNS
   * - E3d (first pass)
     - 347.8 to 475.4 ps (12.7)
     - 181.2 to 262.6 ps (7.7)
     - 70.5 / 74.5 ps
     - 9,371
     - -9.9 / +2.5 ps
   * - E8 (E7 placement, commit 623f592)
     - 338.9 to 380.7 ps (5.3)
     - 179.9 to 205.3 ps (3.5)
     - 55.0 / 81.1 ps
     - 4,810
     - -51.6 / +5.8 ps
   * - T14 (E3 placement)
     - 350.7 to 395.2 ps (5.0)
     - 189.4 to 216.6 ps (3.4)
     - 40.8 / 60.0 ps
     - 4,034
     - +1.1 / +5.9 ps
   * - T14n (E7 placement)
     - 356.7 to 399.3 ps (4.4)
     - 194.0 to 214.9 ps (2.8)
     - 44.5 / 64.4 ps
     - 3,982
     - -47.3 / +5.7 ps

T14n's worst port register is 15.7 ps from the mean at SS, memory leads are 20.4 to 29.6 ps at FF, and the stage takes 13 to 16 minutes at 4 threads in 2.3 GB, against 34 minutes for E8. After a global route without repair no register clock pin exceeded 60 ps at TT, but a few clock nets (clkbuf_leaf_223, clkbuf_5_20) carried two to three times their estimated wire and brought some registers up to 92 ps late at FF. That is a routing-stage matter, such as the clock nets' layers or a non-default rule. The T14 script was in the flow from the commit after E8e until the rebuild E9 showed its setup cost after routing (runs/idwt_engine_rebuild.rst), and the flow then returned to the stage of commit 623f592. Before repair, 1,496 of the 1,907 hold misses at FF are scan shift hops between leaves under different cluster buffers, which stitching the chains along the clock leaves after the tree would remove. The setup miss at the output queue's gate enables from pix_ready (-47.3 ps) is not a tree matter: the clone's clock arrives one stage before its registers, so the enable needs registering or retiming, an RTL change. None of the T trials was routed in detail or signed off, and the equivalence of about 1,140 cloned gates and the scan shift with the new gate sizes were not run.
