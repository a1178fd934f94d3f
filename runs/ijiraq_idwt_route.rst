Top clock tree and routing
==========================

These runs take the placement of run T3 (runs/ijiraq_idwt_place.rst) through the top's own back-end stages (flow/top_backend.mk: top-cts, top-grt, top-route, top-final). The routed engine's views did not exist yet. The engine therefore entered as views written in a scratch session from the engine's clock-tree database of 09:07 (build/flow/idwt_engine/4_cts.odb, with placement parasitics), which carry its insertion delay (416 ps late at SS, 267 ps at FF) and a 5 fF clock pin. Every figure here rests on those views and is an estimate.

Clock tree
----------

The placement abstract is timed with ideal clocks, and its clock pin shows the whole unbuffered clock net of the engine (768 fF, with a clock tree path of 3,360 ps). With it, the tree builder put the engines at 1.5 to 2.9 ns. It cannot be used for the tree.

With the scratch views, the tree builder put the engines, the 49 clock gates and the memories on one macro tree and balanced the registers to the engines with 31 delay buffers spread over the register tree:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 53 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   ungated 8660 regs: min 878 median 977 max 1148 (slow)
   before repair at slow, setup WNS -408.9 ps, hold WNS -238.6 ps

top_cts.tcl therefore takes the engines and the memories off the tree before it is built. The engines get a branch of their own (five BUFx12f along the crossing channel to the trunk, then one buffer for each pair of engines), and a chain of buffers at the root of the register tree or of that branch brings the engines' registers (pin arrival plus the view's insertion delay) to the mean of the top registers that talk to them. With the tree builder's own clustering (the fixed clusters of 40 within 80 um gave a deeper, less even tree), no chain was needed:

.. code-block:: text

   cts: engines' registers 2.9 ps after the registers that talk to them (slow)
   cts: tree built, 13881 registers from 616 to 880 ps, tenth 678, median 698, ninth tenth 716 (slow)

The memories are then hung on leaf nets of the register tree, aiming 25 ps ahead of the mean fast-corner arrival at the registers that launch into them. That aim is met only for some: the leads measured range from -100 to +60 ps, because a leaf's driver arrival does not predict the pin's arrival well enough at 120 um. Hold repair covers the rest.

The register tree is wire-dominated (about 700 ps at SS and 630 ps at FF), while the engines' branch and insertion delay are cell-dominated (734 ps at SS, 437 ps at FF). Balanced at SS, the top registers that capture from the engines are about 190 ps late at FF, which is most of the hold misses at u_merge/fifo_data.

Global route
------------

Global routing with layer adjustments of 0.40 on M2, 0.30 on M3 and 0.15 above cleared all overflow after 6 rip-up iterations (6 min 21 s). The staging bus between the trunk and the engines' west edges, which had 81,963 overflow without rip-up at placement, was spread over M7 above the engines.

.. code-block:: text

   Total         25290309       4029145           15.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2511927 um

Repair on the routed estimate did not fit the schedule: repair_design had not finished its first iteration over 100,418 nets after 11 minutes, and setup repair had not finished its first pass over 719 endpoints after 5 minutes. Both were stopped, and the stage was run with IDWT_ROUTE_REPAIR=0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Hold WNS, FF (ps)
     - Hold TNS, FF (ps)
     - Cells
     - Log
   * - T3c, clock tree, before repair
     - -225.6
     - -1,076.9
     - -139.8
     - -86,929.6
     - 108,702
     - logs/4_cts.log
   * - T3c, clock tree, repaired
     - -228.4
     - -8,241.9
     - -65.9
     - -4,698.7
     - 114,624
     - logs/4_cts.log (607 s)
   * - T3g, global route, not repaired
     - -397.2
     - -51,181.8
     - -124.0
     - -75,057.9
     - 114,624
     - logs/5_1_grt.log (517 s)

The worst setup endpoints after global routing are scan_out[7] and scan_out[6] (-397 and -376 ps) and the presence bits u_presence/main_block[*].bits[*] (-345 to -263 ps). The scan outputs of engines 0 and 1 cross engines 2 and 3 to the south edge, and the view's scan_out driver takes 838 ps into 59 fF. The presence bits were +12 ps at placement, where every signal was estimated on M6 and M7; the global router put their nets in the north field on M2 to M5, at up to 46 ohm/um. The worst hold endpoints are scan inputs of the pair 2 read registers (u_pair2/bank_data[*]/SI, -124 ps), whose chain neighbours hang on other branches of the tree.

Detailed route
--------------

The first detailed routing run (8 threads) was stopped by mistake after 20 minutes, 30% into its first pass with 9,549 markers (``Command terminated by signal 15``, 24.8 GB peak), while another run was being stopped. The second run (T3r) was started with IDWT_DRT_END_ITER=2, so that it stops after two passes with its markers written to reports/5_route_drc.rpt. Its first pass ended with 25,036 markers after about an hour, on 28.7 GB. The run stopped at 11:52, early in its second pass, without writing a database, so no routed top exists and the markers were not written out:

.. code-block:: text

   Completing 50% with 14793 violations.
   Completing 70% with 22013 violations.
   Completing 90% with 24762 violations.
   Completing 100% with 25036 violations.
   [INFO DRT-0195] Start 1st optimization iteration.

Not checked
-----------

The routed engine's views and GDS did not exist during these runs, so fill, the merged GDS, extraction and the sign-off run were not reached. The cause of the router's markers was not read.

Second pass on the frozen RTL (T4)
----------------------------------

The top was synthesized again from the RTL of 6ecf801, which adds the reset crossings into the egress FIFO, and taken through placement, clock tree, global route and detailed route with these changes:

* a BUFx4 beside each engine scan_out pin (flow/scripts/place.tcl), so that the engine's last scan flop no longer drives the wire across the engines below,
* repair at global route on the routed estimate read back from SPEF, which the engine's stage had shown to be fast (setup, then hold in rounds),
* the router's layers from set_routing_layers (M2 to M7), since this OpenROAD refuses detailed_route -bottom_routing_layer.

The engine entered the clock tree and global route as views written in a scratch session from the engine's E5 database with its routed estimate. Their insertion delay is 571.6 ps at SS (late), against 506.1 ps in the views of the finished engine (E6), so the tree was balanced to an engine about 65 ps later than the one that was routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Hold WNS, FF (ps)
     - Cells
     - Log
   * - T4, placement (ideal clocks)
     - -4.5
     - -4.5
     - +0.8 (SS)
     - 84,617
     - logs/3_place.log (2,362 s)
   * - T4c, clock tree, repaired
     - -221.2
     - -12,762.1
     - -177.5
     - 115,263
     - logs/4_cts.log (636 s)
   * - T4g, global route, before repair (read-back estimate)
     - -362.4
     - -55,123.3
     - -96.8
     -
     - logs/5_1_grt.log
   * - T4g, global route, repaired
     - -267.6
     - -24,755.1
     - -13.6
     - 116,818
     - logs/5_1_grt.log (949 s)

Global routing left no overflow (17.4% of the derated capacity, 2,736,325 um). Setup repair on the read-back estimate added 129 cells and hold repair 1,426 buffers in one round, after which a second round added none. The worst setup endpoints after repair are the engines' scan inputs (u_engine3/scan_in[3], -267.6 ps, timed at the core period in the flow's mode), the merge's select and last registers (-189 ps), the ingress beat_valid and ready registers (-182 to -139 ps) and the presence bits (-179 to -150 ps). The worst hold endpoints after the tree were u_merge/fifo_data[*] (-177.5 ps at FF), where the top's wire-dominated register tree, balanced at SS, is late at FF against the engines' cell-dominated branch.

The memories were hung on the register tree between 96 ps behind and 17 ps ahead of their launching registers at SS, against the 25 ps lead that the plan sets, so the lead is not met for most banks.

The detailed route (T4r, 8 threads, IDWT_DRT_END_ITER=1) ran the router's first two passes in 1 hour 53 minutes at a peak of 34.1 GB and wrote the database with the markers left:

.. code-block:: text

   pass 0: 33,765 markers (51 min 9 s)
   pass 1:  5,133 markers (1 h 2 min 4 s)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       35     66      0    885      0    249      0     61      0     93      0     10
   Short                0    172      3     63      3    129      2     12      0     17      1     12
   eolKeepOut           0   1293      0    250      0    335      0     75      0      7      0      4

The engine's router, on a block of similar size, went from 27,632 to 3,643 markers in the same two passes and ended clean after eight, so the top should converge in further passes, which did not fit the schedule. After writing the database the stage stopped on its last progress line, where Tcl's clock format failed (bad field specifier "H"); that line no longer carries the time. The top was finished from this database with IDWT_ECO_REPAIR=0, so no timing repair was made after routing.

Pass on the second-pass engine (T5, T6)
---------------------------------------

The top was placed again on a placement abstract of the second-pass engine (E7) and taken through its tree and global route on the finished engine's views. Nothing was routed in detail, because global route still missed setup by 185.6 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Worst endpoints
   * - T5
     - placement
     - -73.1
     - +3.1 (SS)
     - scan_in into u_engine3/scan_in[*], 208 ps of slew at the pin against 80
   * - T6
     - placement, scan ports over the egress strip
     - +5.4
     - +0.9 (SS)
     - none failing; port nets to the channel buffers at up to 497 ps of slew
   * - T6c
     - tree and repair (first try)
     - -205.1
     - -64.1
     - scan_in into u_engine2, then the ingress beat_valid and ready registers
   * - T6g
     - global route and repair
     - -550.8
     - -1.9
     - scan_in into engines 1 to 3, u_pair1 bank_data, ingress beat_data
   * - T6bc
     - tree and repair with the fixes below
     - -71.2
     - -64.4
     -
   * - T6bg
     - global route and repair
     - -185.6
     - -6.7
     - u_pair1 bank_data from u_ingress3/release_half, scheduler sel_first_column, u_engine3/cfg_width[4]

Four causes were found and fixed between the runs:

* The engines' scan pins sit at the middle of their north edges, in the 4.32 um channels where no cell can stand, and their ports stood straight above them on the north edge. The wire from a port to u_engine3 ran 360 um over the engine column and reached the pin with 208 ps of slew. The engine chains' ports, scan_en and test_mode now stand over the egress strip, and placement puts a BUFx12f at the east end of each channel for the pins inside it (24 buffers).
* Placement's repair leaves nets that a port drives alone, so the wires from those ports down the egress strip kept up to 497 ps of slew. The tree stage now repairs slew and load right after it buffers the ports.
* In func and flow mode the setup check from the scan inputs is false. scripts/scan_input_check.py shows on both final netlists that every scan_in port reaches only scan multiplexer inputs whose select is scan_en, so the check is proven rather than assumed (flow/sdc/ijiraq_idwt.sdc).
* The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. The global-route stage read the SDC before any wire was estimated and picked u_progress/ring[0].pair01[6], which arrives at 810.8 ps with wires against a mean of 621.6 ps, so every input port lost about 145 ps. Read after the estimate, the SDC picks a register at 666.0 ps (late at SS, derated). Sign-off itself reads its parasitics before the SDC.

The tree also changed. A memory or register whose retap finds no free tree net nearby now looks half as far again on each attempt, so the two north banks of pair 2 that missed their lead by 40 to 56 ps in T6c get 4.7 to 29.1 ps ahead of their launching registers. A port register that a tap of its own leaves farther from the mean goes back to its leaf. u_pair2/column[1].enable moved from 101.8 to 26.7 ps from the mean and u_scheduler/stream[1]...next_job[3][0] from 51.4 to 36.2 ps (both at SS, against 47 ps).

T6bg's worst paths start at u_ingress3/release_half, which reaches the pair write selects through a chain of four BUFx2 placement buffers of 11 to 16 loads each (286 ps at SS), and end at bank_data registers behind an HB4xp67 hold buffer that drives 19.5 fF of wire to its register (375 ps and 463 ps of slew at SS). In T6g the same path had seven such buffers. Both need fixing before detailed routing: a buffer tree or per-pair copies of release_half, and hold at the bank data registers met beside the register, or by skew, rather than by a delay cell at the far end of a wire. Global route left no overflow (17.7% of the derated capacity).

Copies of release_half (T7, T7b)
--------------------------------

Each ingress port now keeps 16 copies of release_half, one per 16-bit slice of the staging word, each driving only its slice's select (commit a77e2b5). The top was placed twice on the placement abstract of the rebuilt engine E9, once without the copies (T7, commit 9d7b440) and once with them (T7b). The paths from the release_half registers were then read by hand in OpenROAD on each placement, with the placement estimate and ideal clocks:

.. code-block:: text

   T7  Startpoint: u_ingress1/release_half$_SDFFE_PN0P_   Endpoint: u_pair1/bank_data[106]$_DFF_P_
        2    2.6   44.7   68.2   68.2 ^ u_ingress1/release_half$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       16   11.8   76.0   58.2  126.4 ^ fanout30531/Y (BUFx2_ASAP7_75t_L)
       12   11.9   77.8   64.1  190.5 ^ u_ingress1/place26008/Y (BUFx2_ASAP7_75t_L)
       ...  seven more BUFx2 of 10 to 16 loads in series ...
       14    8.7   57.6   54.7  602.2 ^ u_ingress1/place26001/Y (BUFx2_ASAP7_75t_L)
                                 122.6   slack (MET)
   T7b Startpoint: u_ingress3/release_half$_SDFFE_PN0P_   Endpoint: u_arbiter/candidate_ll[4]$_DFFE_PP_
                                 303.8   slack (MET)

Without the copies, placement's repair strings the select's 270 loads along a chain of nine BUFx2, each feeding the next beside its own loads, so the last slices see the select 534 ps after the register. With the copies the worst path from any release_half register is an arbiter path with 303.8 ps to spare, and no write-data path appears among the worst. The whole placement's worst moved from +14.5 ps (u_ingress3/ctx_level to ctx_region_bank) to +39.2 ps (a scheduler stream's state), with 797 fewer cells (runs/ijiraq_idwt_place_t7b.png). Neither placement went further: the tree trial on the abstract (T7bc) stopped on an error, and the top's tree needs the routed engine's views.

Tree and global route on the routed E9 views (T7c, T7g)
-------------------------------------------------------

The top's tree needs the routed engine's views, and no engine built by the current chain was finished when these runs were made. The views stage (flow/scripts/views.tcl, one corner a session) was therefore run on a copy of E9's routed block before its ECO rounds (E9r's 5_route.odb and 5_route.spef in place of final.odb and final.spef), and the top's tree and global-route stages ran on a copy of T7b's placement with those views, with the committed scripts of commit 72164e8. The engine's boundary is the same in every build from E7's placement on; its arcs are E9r's, so the figures show the top's own behaviour, not its final slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Hold buffers
   * - T7c, before repair
     - tree
     - -6.9
     - -88.2 (-116.1 at SS)
     -
     -
   * - T7c
     - tree and repair (45 min, 3.0 GB)
     - -13.8
     - -21.8
     - 114,509
     - 3,332
   * - T7g
     - global route and repair (23 min, 5.6 GB)
     - -63.2
     - -2.8
     - 116,260
     - 1,738

At the tree (before repair, placement estimate) the core_clk registers arrive between 637.3 and 741.2 ps at SS (mean 682.4, std 21.1) and between 338.3 and 420.6 ps at FF (std 16.4); no repair cell is on a clock net, the 286 port registers are within 39.7 ps of the mean at SS, and the 25 top memories lead their launching registers by 5.8 to 41.1 ps at FF (mean 27.2). The engines' registers arrive at 663 ps at SS and 427.5 ps at FF, and the top's registers that meet them 3.7 ps later at SS but 61 ps earlier at FF. Against T6bc (the same stage on E8's views, before the release_half copies), setup after repair went from -71.2 to -13.8 ps and hold from -64.4 to -21.8 ps.

The tree's hold repair stopped with 275 endpoints about 20 ps short at FF (RSZ-0064), all of them input ports into the ingress beat registers, whose setup slack at SS was 46 ps or more. Global route's hold rounds then met them with HB4xp67 cells of about 106 ps at SS, and those paths now miss setup. Global route left no overflow (14.8% of the derated capacity).

The 66 failing endpoints of T7g, grouped by start and end (read by hand in OpenROAD on the global-route estimate at SS; skew is capture minus launch clock arrival):

.. code-block:: text

   count  worst  skew    in series on the path                       start -> end
    28   -63.2  -132.8  6 BUFx2 of 11-16 loads (450 ps), 1 HB4 (148)  u_arbiter/grant_write_port -> u_pair2/bank_data
    23   -63.2  -132.2  6 BUFx2 (450 ps), 1 HB4 (148)                 u_arbiter/grant_write_port -> u_pair1/bank_data
     1   -47.1  +357.2                                                u_engine0 -> scan_out (flow mode)
     2   -42.2  -121.6  1 HB4 (106)                                   s1_axis_tdata -> u_ingress1/beat_data
     1   -35.9  -133.8  1 HB4 (119)                                   s2_axis_tvalid -> u_ingress2/accepted
     3   -26.7    -6.4  5 HB4 (639 ps)                                u_ingress1/ctx_block_start -> ctx_column_offset
     3   -26.6  -149.2  5 BUFx2 (376 ps), 1 HB4 (200)                 u_arbiter/grant_write_port -> u_pair0/bank_data
     1   -19.9  -179.6                                                u_merge/fifo_data -> u_trunk_high/stg_data
     1   -16.4  -154.8  2 BUFx2 (127 ps)                              scheduler sequencer state -> stream state
     1    -7.4   -12.7  4 HB4 (485 ps)                                u_ingress3/ctx_high -> ctx_admitted
     1    -6.5   -38.6  1 BUFx2 (55 ps), 5 HB4 (563 ps)              u_progress pair01 -> slow_done
     1    -5.3  -104.4  1 BUFx2 (77 ps), 2 HB4 (196 ps)             u_config/start -> pending

Two causes stand out.

* The select of the 256-bit write data, u_arbiter/grant_write_port, drives 256 four-way selects spread over the three pair channels, and placement's repair strings it through six BUFx2 in series, as it did release_half before its copies. It carries 54 of the 66 failing endpoints.
* The tree balances the top's registers to the engines' insertion at SS with long chains of delay buffers on each column branch (19 to 21 BUFx12f in series, delaybuf_69 to 87 and 97 to 117), and branches that agree at SS part at FF. u_ingress1/ctx_block_start and ctx_column_offset, in the same unit, hang on the branches of clock_column_0 and clock_column_1: their clocks arrive at 670.3 and 663.9 ps at SS but at 358.7 and 486.3 ps at FF, so hold repair pads the path with five HB4xp67 (639 ps at SS) and it misses setup by 26.7 ps. Across all registers, the arrival at FF departs from the SS arrival scaled by the corners' mean ratio by -15.3 to +33.6 ps (std 9.5); the merge and FIFO registers that meet the engines' outputs are the latest at FF (+33 ps) and the ingress quad registers the earliest (-12 to -14 ps).

The first is fixed in the RTL below. The second needs the tree stage to put the delay that the engines' insertion asks for into one chain that all the top's registers share, ahead of the column split, or to balance the columns at both corners as the engine's tree does; that is not done yet.

A probe of a generic fix for the first cause (run FT1) was read and not taken into the flow: removing the placement repair buffers of the 234 nets whose repair buffers lay three or more deep (3,786 buffers) and building a bisection tree of BUFx4f for each, with groups of at most 12 loads, took 11 minutes and left placement's worst slack at +9.0 ps against +39.2 ps, because repair's chains drive the most critical loads first and a geometric tree does not.

Copies of grant_write_port (T8) and a shared west delay (T9)
------------------------------------------------------------

Commit baa1273 gives each 16-bit slice of the write data select its own copy of grant_write_port. The top was placed again on the same engine abstract (T8: +17.4 ps at placement with ideal clocks, worst u_progress into u_presence) and taken through its tree and global route on the same E9r views as T7c and T7g, with the committed scripts (T8c, T8g). A second tree and global route on T8's placement (T9c, T9g) tried one change in the tree stage, not committed: 14 BUFx12f in series at the clock port, ahead of a trunk of the west columns' own, so that the delay the tree builder adds for the engines' insertion is shared by the columns, with the engines and the egress crossing on a second trunk from the first buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Failing endpoints
     - Hold buffers
   * - T8c, tree and repair (34 min, 3.0 GB)
     - -1.4
     - -35.5
     -
     - 4,490
   * - T8g, global route and repair (15 min, 5.6 GB)
     - -143.5
     - -4.8
     - 306
     - 1,743
   * - T9c, tree and repair with the shared delay (35 min, 3.0 GB)
     - -24.6
     - -34.8
     -
     - 3,495
   * - T9g, global route and repair (14 min, 5.6 GB)
     - -113.8
     - -9.6
     -
     - 1,185

The copies did what they were for: no path from grant_write_port or into the pair bank data registers remains among T8g's or T9g's failing endpoints, against 54 of T7g's 66.

The shared delay cut the tree builder's delay buffers from 123 to 64, but the branch balance after it then delayed the engines' branch, and the top's registers came out at a mean of 754.6 ps at SS (std 30.3) against 722.9 ps for the engines' registers, where T8c has 684.9 against 663.0 (std 21 ps at FF). It was not adopted.

In both global routes the failing endpoints are now the input ports into the ingress registers (290 of T8g's 306: beat_data, beat_valid, beat_last, beat_user, accepted and the ready registers of all four ports). Each path holds one HB3 or HB4 hold buffer (104 to 162 ps at SS) that the global route's hold rounds added, and its capture clock arrives 120 to 140 ps before the clock of the port budget's reference register at SS (for s0_axis_tdata[5] in T8g: reference 720.0 ps, u_ingress0/beat_data[5] 583.9 ps, with the derates). The reference is the register that the sign-off SDC helper picks as nearest the mean clock arrival at every corner. At T8c's tree the helper's mean at SS was 642.8 ps, and the top's registers averaged 687.8 ps at SS and 372.6 ps at FF; the engine views place the engines' registers at their latest register's arrival (max_clock_tree_path 360.9 ps at SS and 252.8 ps at FF in the E9r views, whose FF latency report spans 148.6 to 265.4 ps). How the helper's mean and its pick move from the tree's estimate to the global route's was not traced. What is measured is that the ingress port registers, which the tree stage keeps within 47 ps of the helper's mean at SS, end up well before the reference at SS after global route, while hold at FF still asks for delay on the same paths. This is the next thing to fix at the top, together with the tree's column balance at FF; neither is fixed yet.

Trees and global routes on the finished engine's views (T10, T11)
------------------------------------------------------------------

From here on the top is built on the views of the signed-off engine E10f (max_clock_tree_path 346.4 ps at SS and 235.0 ps at FF), on T8's placement. The tree stage and the global route now print the midway clock arrival of each column's registers (the register counts with the column root nearest it in x, and those east of the engines with the egress strip) and the port registers' worst distance from the mean at both corners.

T10c ran the tree stage with each west column balanced as a branch of its own, against a target taken afresh in each pass. It stopped in its clock figures: the port-register step had taken a register back "onto its leaf", but the leaf's name was read after the register had left it, so the register (engine_reset[3].u_reset/local_rst_n) was left on a deleted net with no clock. The same step had done this to five registers in T8c (u_ingress3/beat_valid, both u_ingress3 ready registers and two u_presence registers), whose paths were therefore untimed in T8c and T8g. The leaf is now named before the move, every move is checked, and the stage stops if any register clock pin is left without a clock (commit 1cd5587). T10c also showed the moving target ratchet: each pass overshot one branch by a buffer and raised the target, and four passes moved every branch 20 to 40 ps later. The target is now the latest branch of the first pass, and a branch gets a buffer only once it is more than 0.6 of a buffer early.

T10b (the same scripts, then T10b's global route with the scripts of T10c's start) gave these column figures, midway arrival at SS / FF in ps:

.. list-table::
   :header-rows: 1

   * - Branch
     - registers moved (before the column balance)
     - before repair
     - global route (T10b's 5_1_grt)
   * - column 0 (ingress strip)
     - 597.9 / 368.0
     - 604.4 / 372.7
     - 612.4 / 363.9
   * - column 1
     - 602.3 / 368.9
     - 622.2 / 381.7
     - 643.5 / 382.6
   * - column 2
     - 600.3 / 375.1
     - 629.1 / 389.0
     - 650.5 / 389.9
   * - column 3
     - 602.7 / 375.6
     - 655.8 / 410.4
     - 690.6 / 422.9
   * - column 4 (trunk strip)
     - 598.9 / 368.4
     - 616.8 / 378.3
     - 654.5 / 393.9
   * - east (egress strip)
     - 591.2 / 393.7
     - 607.5 / 403.7
     - 730.2 / 497.0

The tree builder leaves the columns within 5 ps of each other, and the column balance found nothing to do among them. Between the balance and repair, column 3 moved 53 ps later and the others 6 to 29 ps: the memories' clock buffers, each placed beside its memory, had been tapped from tree nets up to 100 um away, among them column 3's root net (two banks of pair 2) and the upper nets of columns 1 and 2, so the taps hung long wires on those nets. A probe on T10b's saved tree (4_cts_tree.odb) showed that reading the SDC again does not move any arrival. The memory buffers now stand beside the driver of the net they are tapped from, so that the long wire is the buffer's own (commit 1cd5587).

At global route two more things move. The columns in the pair channels come later than the ingress column (column 0 is 41 ps before the mean at SS in T10b), and the egress strip 123 ps later than in the tree stage: its clock crosses the engine column on one 330 um wire, which the global route put on M4 in the plain channel between the middle engines. The global route stage now measures the branches on its parasitics and puts BUFx12f chains at the roots of the early ones before the port budgets' reference register is picked (flow/scripts/top_clock_balance.tcl). T10g2 tried that on T10b's tree with the egress strip setting the target, like the others: it moved every west register 70 to 120 ps later (column 0 to 728.2 ps at SS), and after repair setup was -91.8 ps at SS, no better than T10b's -90.6 ps without it, with 1,452 hold buffers against 1,293. The egress strip no longer sets the target; its registers talk only to the engines and through the bounded crossing of the egress FIFO.

In both T10b and T10g2 the failing endpoints are still the input ports into the ingress registers, and each such path holds one HB4 hold buffer of 140 to 168 ps at SS, placed after the tree when the ingress registers were later at FF than the reference. At the global route's clocks hold at FF needs about 30 ps there. Setup repair cannot remove them (the HB cells are barred outside hold repair, and buffer removal is off), so the global route stage now swaps each HB cell on a path that misses setup for the smallest of BUFx2 and HB1 to HB4 that keeps hold on its output at least 5 ps (flow/scripts/hold_trim.tcl).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
   * - T10b tree (33 min, 3.0 GB)
     - -16.4
     - -20.1
     - 4,090
   * - T10b global route (14 min, 5.8 GB)
     - -90.6
     - -1.8
     - 1,293
   * - T10g2 global route with the branch balance to the egress strip (18 min, 5.8 GB)
     - -91.8
     - -7.3
     - 1,452

T11c ran the tree stage with the memory buffers beside their tap drivers (commit 1cd5587). The columns stayed within 10 ps of each other through repair (598.4 to 608.2 ps at SS, 368.4 to 378.4 ps at FF, midway), where T10b had spread them over 51 ps; all registers' late arrival at SS has a standard deviation of 15.3 ps against 29.0 ps, the port registers lie within 35.3 ps of the mean at SS and 15.0 ps at FF, and the memories lead their launching registers by 10.1 to 44.3 ps at FF (mean 26.5). After repair: setup -12.6 ps, hold -28.2 ps at SS and -25.4 ps at FF on the placement estimate, with 3,866 hold buffers (4,090 in T10b).

T11g, its global route with the scripts of commit 4877ed1, found the columns 609 to 640 ps at SS (midway) and the egress strip at 723.8 ps, balanced the west columns and the engines with 10 BUFx12f in two passes to within 10 ps of each other (656.6 to 665.8 ps at SS, 404.9 to 415.7 ps at FF) and the port registers to within 31.4 ps of the mean at SS and 30.7 ps at FF, and left the egress strip late. Repair took setup from -123.1 to -132.4 ps and hold at FF from -83.1 to -1.8 ps (1,323 hold buffers); the hold trim then took setup to -77.2 ps (TNS -621.4 ps, against -9,763.4 ps in T10bg). The trim ran there inside the read-back estimate, where the timing right after the swaps read -1,148.9 ps; the stage's own estimate afterwards is consistent. T11g2 repeated the global route from T11c with the trim moved after the final estimate (the current script): the same figures, -77.2 ps setup, TNS -621.4 ps, hold -1.8 ps at FF.

The remaining misses at global route (T11g2): the ingress ports into their ready, beat_valid and accepted registers (-77.2 ps), still through an HB4 shared by several loads; two scan outputs (-20.8 ps); cfg_levels into the engines (-15.8 ps); a scheduler job register and u_presence clear registers (about -14 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
   * - T11c tree (28 min, 3.0 GB)
     - -12.6
     - -25.4
     - 3,866
   * - T11g global route (15 min, 5.8 GB)
     - -77.2
     - -1.8
     - 1,323
   * - T11g2 the same with the trim after the final estimate (18 min, 5.5 GB)
     - -77.2
     - -1.8
     - 1,323

T11g's database went to detailed routing (T11r, 8 threads) at 05:54 UTC, beside T11g2.

Two probes on T11g2's database (5_1_grt.odb, its own global-route estimate) looked at what is left. With the trim's slack taken in the session's unit (the committed T11g and T11g2 read it scaled by 1e12, so every listed cell passed the hold test and took the smallest size, and hold at FF still ended at -1.8 ps), two passes made 37 of 46 cells smaller and kept 9; setup went from -85.7 to -70.3 ps before the changed cells were legalized and routed again, and to -75.6 ps (TNS -528 ps) after, with hold unchanged (probes TRIM3 and SPLIT). The second probe also tried moving each failing load of a kept cell ahead of the cell, onto its input net: none of the four such loads kept 5 ps of hold there, so nothing moved, and the step was not taken into the flow.

What is left at the ingress ports is a budget conflict rather than a tree fault. An ingress register at the mean clock arrival loses about 70 ps at SS to the derates, since its capture edge is early and the reference register's launch edge late and a reference pin gets no reconvergence credit; the 613 ps outside budget and 28 ps of uncertainty then leave about 210 ps for the input driver, the port buffer, the logic and any hold cell. At FF the same derates (about 42 ps on 418 ps), the 8 ps of hold uncertainty and the minimum input delay of 0 ask for 30 ps or more of path delay, which the paths with little logic to some of their loads must get from a hold cell; where that cell also serves the long branch into the ready, beat_valid or accepted register, setup fails. Less clock insertion would shrink both derate terms: the engines' clock pins arrive 365 ps after the port at SS through the trunk's column buffers, and the top's registers must follow them by the views' 346 ps.

Where the top's clock insertion goes, read on T11g2's database with its global-route estimate (probe TRUNK, late arrival at SS / early at FF, ps): the trunk's five BUFx16f from the port reach the trunk strip at 224.6 / 130.1 (about 45 ps a stage, each stage also driving a column root and the tree builder's delay chains), the engine pair buffers at 298.8 / 180.2, and the engines' pins at about 326 / 192 behind one balance buffer; the tree builder's delay chains ahead of the near columns' roots (delaybuf, 8 to 17 BUFx12f each at about 17 ps) bring every column root to 318 to 506 ps, and the column trees below the roots take about 200 to 340 ps more, to registers at 656 to 666 ps midway. The engines do not set the level: before the tree stage's balance the engines' registers (630 ps late) were already earlier than the columns' (640 to 646 ps). Less insertion therefore needs a faster trunk to the far columns and shallower column trees, not only a faster feed to the engines.

The detailed route T11r (T11g's database, top_route.tcl's detail step on 8 threads, scripts of commit 3fc5812) started at 05:54 UTC. Its first pass took 97 minutes and left 35,344 markers (T4r's first pass: 33,765 in 51 minutes), at a peak of 34.6 GB; its second pass had 11,036 markers at 80% after 109 minutes (T4r's second pass ended at 5,133). The router slows most in the crossing channel (the second pass took 23 minutes from 60% to 70%). The run was still going when the session's records were written; its end, the ECO round and the finish are not recorded here.

Third pass: rebuild and hold-cell choice (S1 to S5)
---------------------------------------------------

The ninth session started on a replaced machine with an empty build folder, so the engine was rebuilt from synthesis (E11, commit 6a0f9b1, make engine-views from a snapshot of the checkout) with the top's synthesis and placement beside it (T12). Synthesis, placement, the tree and global route of E11 give exactly E10's figures (and E7's at placement), and T12 exactly T8's: the stages repeat at their fixed thread counts. The engine routed with no marker in 90 minutes (E11r) and went on to its ECO rounds.

While the engine was in its back end, the top's tree and global route were tried on engine views written from E11's tree stage with placement parasitics (make engine-trial-views, flow/scripts/trial_views.tcl; max_clock_tree_path 312.6 ps at SS, against 346.4 ps in the routed E10f views), in trial folders. These figures are estimates on trial views and do not stand for the top's build.

S1 (tree and global route) ended at -72.2 ps setup and -0.9 ps hold at FF, with the hold trim of the time. A probe on its database listed the HB cells left on failing paths and swapped each through BUFx2 and HB1 to HB4 in all three threshold voltages. The threshold mattered more than the size. One HB4 into ``u_ingress3/accepted`` kept, at its output:

.. list-table::
   :header-rows: 1

   * - Cell
     - Hold slack at FF (ps)
     - Setup slack at SS (ps)
   * - HB4xp67 R (as repaired)
     - 31.4
     - -17.0
   * - HB4xp67 L
     - 23.4
     - 5.0
   * - HB4xp67 SL
     - 18.7
     - 16.7
   * - HB3xp67 SL
     - 10.6
     - 29.5
   * - HB2xp67 R
     - 9.8
     - 21.6

The super-low-threshold cells lose less delay from SS to FF, so for the same hold at FF they cost less setup at SS. The trim now tries all fifteen cells and keeps, for each HB cell on a failing setup path, the one that leaves its output the most setup slack with hold at the margin (commit aaa410d). On S1's tree (S2) it changed 255 of 264 cells; setup TNS went from -1,087 to -391 ps, every ingress tdata path passes, and the worst ingress path (beat_valid of ingress 2) went from -55.7 to -28.4 ps.

What remains at that path is an HB3 that serves beat_valid's gate and both ready registers, whose hold keeps any cell that serves them from being small. A step that moved a kept cell's failing loads to a new cell of their own was tried (S2, S3) and dropped: the new nets have no parasitics until they are routed, so the step chose on wrong readings (in a probe on S3 a trim with one split read setup TNS -339 ps in the session, and -464 ps once routed, against -421 ps before). The same probe showed that a swap also leaves its nets' parasitics a little off the route's: a swap and its reversal moved one output by 1.4 ps of hold and 5 ps of setup. The global-route stage therefore runs the trim again on a renewed estimate, up to three rounds, until a round changes nothing. On S1's tree (S4) the second round changed two more cells (TNS -369.7 ps) and the third none.

On these trial views the worst top path is scan_out[2] from engine 0 (-72.2 ps), whose view arc from the tree-stage block is 497.6 ps into 23.9 fF; on the routed E10f views the same output missed by 20.8 ps (T11g2). Then come u_presence registers behind a placement-buffer tree from u_scheduler's lookup_group register (-31.8 ps), the ingress beat_valid and accepted registers (-28 to -5 ps), a pair 2 column enable (-21 ps) and scheduler job registers (-17 ps).

The eco.tcl round at the top runs the same trim on the routed extraction that it reads from SPEF. Whether a swap keeps those parasitics consistent was not checked, because the top's ECO round has not run.

Cell density in the crossing channel (probe DENS on S4's global-route database): in 20 um tiles outside the macros, the cells' own area reaches 65% of the tile in the crossing channel (x 40 to 260 um, y 220 to 280 um; 7,300 to 8,800 cell pins a tile, supply pins included), where the router's markers gathered in T4r and where T11r's second pass slowed most, while 84 of the 167 free tiles hold under 10% and 116 under 20%. Placement's density target is 0.55, and the tree's and repair's buffers are added on top of it there. Spreading the crossing channel at placement is the next candidate for the router's markers and run time; it was not tried, since only a detailed route can judge it and none fitted beside the engine's rebuild.

S5 ran the tree and global route again on views written from E11's global route (max_clock_tree_path 369.5 ps at SS and 254.0 ps at FF, nearer the routed E10f views' 346.4 and 235.0 ps than the tree stage's), with the current scripts. Global route ended at -38.9 ps setup (TNS -1,217 ps) and -7.0 ps hold at FF, the hold miss into a pair 2 bank's data pins. With the engines' insertion 57 ps higher than in S1 to S4 the whole top sits later, so the ingress ports lose more to the derates: beat_valid misses by 24 to 36 ps and ingress 3's beat_data registers by 18 to 22 ps, with 57 HB cells left on failing paths that no size or threshold serves. Next on the list are scan_out[2] and [3] (-38.9 and -24.3 ps), u_presence clear registers (-25 ps) and cfg_levels into engines 0 and 1 (-20.6 ps). The trim does not settle the ingress conflict on these views; less clock insertion at the ingress registers, or a register at each ingress input, remains the fix at its cause.

E11 then finished its three ECO rounds, the finish and the views with E10f's figures in every summary line (+2.2 ps setup at SS, +1.5 ps hold at FF on the flow's extraction, 0 markers, 110,557 cells, views at 346.4 ps and 235.0 ps), 5 hours 11 minutes after its synthesis began. No sign-off run was made on E11f, and the top's tree was not started on its views before the session's landing.

Fourth pass: the top on the final engine views (T13)
----------------------------------------------------

The tenth session found the build folder intact, so E11f's final views (346.4 ps insertion at SS, 235.0 ps at FF, each corner written in a session of its own) were used as they stood. E11f first passed its own sign-off run (S-E11, 55 minutes at 10 jobs, SIGNOFF PASS with every figure equal to S-E10b's).

The top's tree on T12 with these views (T13c, commit e8a2d2c, 30 minutes) gives every figure of T11c again, since E10f's and E11f's views are the same: -12.6 ps setup and 3,866 hold buffers after repair. Global route (T13g, 18 minutes) runs the branch balance, repair and the hold trim in rounds. Before the trim, setup is -132.4 ps (TNS -8,019 ps) with 1,323 hold buffers; the trim changes 273 of 277 HB cells on failing setup paths in its first pass and ends at -27.8 ps (TNS -309 ps) with hold at -1.8 ps at FF, no overflow and 117,210 cells. T11g, with the trim of commit 4877ed1 on the same tree, ended at -77.2 ps (TNS -621 ps). The 20 worst endpoints are the ingress beat_valid registers (-27.8, -23.3 and -12.3 ps), u_ingress2's ctx_row (-26.9 ps), scan_out[0] and scan_out[3] (-20.8 and -13.9 ps), cfg_levels into engines 0, 1 and 3 (-15.8 to -12.8 ps), two scheduler sel_jobs registers (-14.7 and -11.8 ps), u_presence clear_now registers (-14.2 to -7.8 ps) and four ingress beat_data registers (about -10 ps).

Ingress port paths, read on S5's database (probe on 5_1_grt.odb with a fresh global-route estimate; it reads u_ingress2 beat_valid at -11.5 ps where the stage's report, on its read-back estimate, reads -35.6 ps): the port budget's reference register is u_progress/ring[1].stream[0].done[9] on west column 2, and the ingress register hangs on column 0. The two clock paths share only the first trunk buffer, and each passes about 18 BUFx12f delay buffers ahead of its column, so each clock path is about 700 ps long at SS. OpenSTA gives an input path no reconvergence credit against its reference pin (the reports show 0.0), so the 5% derates act on both full paths: the setup check sees the reference 48 ps late and the capture register 49 ps early at SS, and the hold check the reverse at FF. Without its hold cell the beat_valid path would meet setup by about 60 ps and miss hold at FF by about 19 ps; its HB3xp67 SL adds 72 ps at SS and 35 ps at FF, which is more than hold needs. The conflict is therefore one of a narrow window, not of an impossible budget: a hold cell of about 20 ps at FF, or the ingress registers clocked about 20 ps earlier than the mean, would meet both on this path. Both figures rest on estimated parasitics; the ECO round on the routed extraction decides.

T13g's database went into detailed routing (T13r) at 20:24 UTC with the chain script that then extracts the routed top, runs the ECO round and finishes it.

The detailed route T13r (8 threads) left 35,072 markers after its first pass (75 minutes; T11r left 35,344 after 97), 4,715 after the second (105 minutes; T11r still had 11,036 at 80% of its second pass) 2,943 after the third (46 minutes), 101 after the fourth and 15 after the fifth, and then held 12 through its stubborn-tile passes (seven to ten, seconds each), at a peak of 36.4 GB. It ended after its 64th pass, at 01:49 UTC (326 minutes, 37.3 GB), with the same 12 markers and no antenna violation. All 12 are M4 spacing at one pin, rd_out[0], of the upper bank of each vertically abutting pair of staging banks, for example::

   violation type: Metal Spacing
           srcs: inst:u_pair1/column\[3\].u_bank/u_ram net:u_pair1/bank_out\[2\]\[0\]
           bbox = (154.2060, 132.0000) - (154.2300, 132.0480) on Layer M4

The floorplan (flow/scripts/top_floorplan.tcl) stacks rows 0 and 1 north of the crossing channel and rows 2 and 3 south of it at exactly one bank height apart, so the banks abut. The memory's rd_out[0] pin lies 0.048 um above its lower edge on M4 (fakeram7_256x256.lef), so its pin access is within M4 spacing of the bank below at every abutment: 3 pairs, 2 columns and 2 abutments give the 12 markers. No router setting can clear them; the fix is a gap between the abutting rows, which changes the floorplan and every top stage after it. The markers elsewhere, in the crossing channel where T4r and T11r had gathered theirs, were all cleared by the fifth pass.

The chain script's next step, the extraction, failed at once because the script named the target by a relative path that the Makefile does not define (its TOP_BUILD is absolute); the flow was not at fault. The extraction (2 minutes) and the ECO round (T13e) were started by hand at 01:53 UTC. On the routed extraction the top reads -81.6 ps setup at SS (TNS -1,134 ps), 54 ps worse than at global route, and -5.8 ps hold at SS and -23.1 ps at FF. The repair session's far-load step then put a BUFx4 on clock_cross_net29416, the tree's crossing to the egress strip, and the round's own estimate read -136.7 ps setup and -180.1 ps hold at FF, with 3,084 cells changed and 5,872 nets to route. A repair buffer on a clock net is what the top's tree stage rules out, so the round was stopped in its first routing pass, and eco.tcl now skips nets whose type is CLOCK in that step. Whether the buffer alone made the hold figure was not separated. The engine's ECO rounds put far buffers on three lane signal nets only, so the change leaves their content as built. No 5_3_eco.odb was written.

Two candidates for the next top pass come out of T13g and P1, neither tried:

* The ingress port window. If the ECO round on the routed extraction leaves the ingress ports short, the fix at the cause is a register at each ingress pin with no logic ahead of it, so that the pin's path is its input buffer and a hold cell only. The pins now reach the beat register through its load multiplexer, beat_valid through two gates (accept and the drain term) and the two ready registers through their transfer multiplexer, which together cost about 100 ps at SS; the ready choice must then be made a cycle earlier from the registered pins, which takes a deeper beat buffer and changes what the ports see, so the interface and its tests change with it.
* The scan outputs in func mode. scan_out[0] and scan_out[3] miss by 20.8 and 13.9 ps at T13g against the test ports' 40% budget; the chains of the northern engines leave at the south edge over the engines, where no buffer can stand. The interface specifies that scan_out carries no information in functional mode, so a func-mode false path on those outputs, with a structural check that each scan_out port is reached only from its chain's last flop, would be the written reason; the shift mode keeps checking them. It changes the top's constraints and so every top stage from the tree on.


Trial P1: placement at a density of 0.45
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell density probe on T13's own databases reads 52% in the densest 20 um tile of the crossing channel at placement (T12) and 66% after the tree and global route (T13g): the tree's delay chains, the hold buffers and repair add about 14 points there. Trial P1 placed the top again at a global placement density of 0.45 instead of 0.55, so that the channel keeps room for them, and took it through the tree and global route on E11f's views in a trial folder beside T13r's detailed route (4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - T12 / T13 (density 0.55)
     - P1 (density 0.45)
   * - Densest tile at placement
     - 52%
     - 46%
   * - Placement setup (ideal clocks)
     - +17.4 ps
     - +66.6 ps
   * - Hold buffers after the tree
     - 3,866
     - 2,595
   * - Global route setup WNS / TNS
     - -27.8 / -309 ps
     - -33.3 / -99 ps
   * - Global route hold at FF
     - -1.8 ps
     - -34.9 ps (TNS -5,805 ps)
   * - Wirelength at global route
     - 2.50 m
     - 2.21 m

The spread placement shortens the wires and the setup total, but hold repair stops with RSZ-0064 ("Unable to repair all hold checks within margin") on the ingress port registers (u_ingress1 accepted, u_ingress0 beat_data), which stay 31 to 35 ps short of hold at FF and 56 ps at SS: their paths from the ports are now only an input buffer and one gate, and repair finds no hold cell that keeps setup. This is the ingress port window of the fourth pass seen from the other side, so P1 is not adopted, and the density stays at 0.55. The density change would also have to be judged by a detailed route, which did not fit beside T13r.
