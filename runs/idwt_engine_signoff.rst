Engine sign-off on the second pass (runs S-E8f and S-E8g)
=========================================================

First run on the finished engine (S-E8f)
----------------------------------------

The engine of the second pass (finished in run E8f) was signed off alone with ``signoff run signoff/idwt_engine.toml -j 12 --record``, in 41 minutes. It ended SIGNOFF FAIL with 22 checks passed. Setup and hold passed at every corner (+0.5 ps setup at SS, +5.8 ps hold at FF), and so did the rtl check on the netlist synthesized with the register hook, so the pending rows for both were removed. What was left was small and local:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
   * - electrical
     - 2 pins at 0.3204 and 0.3202 ns slew against 0.32 at SS (g_lane[0].u_lane/_7014_/A2, _7395_/A2)
     - one placement buffer (place3643, BUFx5) drives 67 um of wire to six loads, lengthened by the first ECO round's hold buffers; the flow's own extraction gives the same 320.4 ps
   * - electrical
     - scan_out[2] meets logic with no buffer between
     - the chain ends on a flop whose QN also feeds logic, and stitching connects the port to that net
   * - clocks
     - 65.1 ps of clock slew at TT (limit 60) on 19 of 20,130 register clock pins
     - one clock gate, g_lane[0].u_lane/u_vertical/g_stream[0].u_boundary_gate/u_icg (ICGx5), drives 22 registers; the same pins read 73 to 78 ps at SS
   * - drc, routing
     - one M3.S.6 corner-to-corner spacing at (218.33, 79.28) um
     - between net10236 and g_lane[1].u_lane/net8363, both routed by the main detailed route, not by the ECO

The drc check ran its deck on 77 of the die's 384 windows, so the other windows have not been checked.

Second ECO round (E8e2 and E8e2c)
---------------------------------

Each finding is mended by a second ECO round on the first round's database (5_3_eco.odb to 5_4_eco.odb, ``IDWT_ECO_FROM`` and ``IDWT_ECO_TO`` in flow/scripts/eco.tcl), on the flow's own extraction. Its first complete version (E8e2) did the following:

* A clock step, in a session of its own, copied the driver of every clock net whose register pins exceed 68 ps at SS (about 57 ps at TT) and gave the copy the half of the registers farther from the driver (5 drivers).
* Every output port driven by a cell other than a buffer or an inverter got a BUFx4 of its own (scan_out[2]).
* repair_design ran with a 10% slew margin, as in the first round.
* The nets that flow/eco/idwt_engine_reroute.txt names (the two at the M3.S.6 marker) were routed again.
* When the router left a marker against held wiring, the pass was routed again with the held nets at the marker, at most twice. The first pass needed one retry with 9 held nets and then ended clean.

A try before it, with a 66 ps threshold and 12 drivers copied (E8e2b), left one short between a copy's net and held wiring after 23 minutes in the router, which led to the retry.

Sign-off on E8e2 (S-E8g) passed the clocks, drc, rtl and port-buffer items and failed three:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail shorts: 6 shorts: clknet_leaf_49_core_clk to net8483, clknet_leaf_34_core_clk to net6487, ...
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst g_lane[0].u_lane/_7014_/A2 0.3203 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -5e-06 ns (at least 0), g_lane[1].u_lane/u_quads/next_set[638]$_DFF_P_/QN to ... current_set[70]$_DFF_P_/SI
   SIGNOFF FAIL idwt_engine (not signed off): 24 passed; failed: routing, lvs, slack, electrical

The shorts are all on M2 between core_clk leaves and signal nets. Each leaf was a copied clock gate's input, which the copy had put into the router again, and the router's own check does not compare its wires with the held wiring that it cannot move. The slew pins were left because repair_design judges a net on its own estimate, which kept net3642 under its margin while the extraction gives 320.4 ps at the far loads. The hold miss is 0.005 ps on one scan path.

The round was changed accordingly (E8e2c):

* The clock step no longer copies the driver. It puts a BUFx8 on the clock leaf beside the half of the registers farther from the driver, so the driver's input net is not routed again.
* After repair_design, every load pin over 300 ps in the extraction gets a BUFx4 at the middle of its net's late loads (two nets, net3642 and net3601).
* The signal nets of up to 16 pins of the cells beside each inserted clock, port or far buffer are routed again (105 nets), since a neighbour's pin access can reach into a new cell's site.

On E8e2c (23 cells new, resized or moved, 161 nets routed in two passes with no marker, 23 minutes, 9.0 GB) the flow's extraction gave +2.3 ps setup at SS and -0.1 ps hold at FF. Its sign-off run (S-E8h) was stopped after the checks below, to start the next round sooner:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000143 ns (at least 0), g_lane[1].u_lane/u_quads/next_set[638]$_DFF_P_/QN to
              g_lane[1].u_lane/u_quads/current_set[70]$_DFF_P_/SI; 1 of 41782 endpoints miss

The shorts and the slew pins are gone. The hold miss is the same scan path as in S-E8g, lengthened by less than a picosecond once the round's changed nets were routed, after repair had met it with its 6 ps margin on estimated wires.

Third ECO round (E8e3)
----------------------

A third round (5_4_eco.odb to 5_5_eco.odb, no listed nets) ran the same steps on E8e2c's extraction: 20 cells new, resized or moved (one more far buffer, on g_lane[0].u_lane/net3740), 144 nets routed in two passes with no marker, in 14 minutes. The flow's extraction gives +2.2 ps setup at SS and +5.9 ps hold at FF.
