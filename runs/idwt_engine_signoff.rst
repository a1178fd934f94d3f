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

Second ECO round (E8e2)
-----------------------

Each finding is mended by a second ECO round on the first round's database (5_3_eco.odb to 5_4_eco.odb, ``IDWT_ECO_FROM`` and ``IDWT_ECO_TO`` in flow/scripts/eco.tcl), on the flow's own extraction:

* A clock step, in a session of its own, copies the driver of every clock net whose register pins exceed 68 ps at SS (about 57 ps at TT) and gives the copy the half of the registers farther from the driver.
* Every output port driven by a cell other than a buffer or an inverter gets a BUFx4 of its own.
* repair_design runs with a 10% slew margin, as in the first round.
* The nets that flow/eco/idwt_engine_reroute.txt names (the two at the M3.S.6 marker) are routed again.
* When the router leaves a marker against held wiring, the pass is routed again with the held nets at the marker, at most twice.

The first try (with a 66 ps threshold, 12 clock drivers copied) left one short between a copy's net and held wiring after 23 minutes in the router, because held wiring cannot move. That try led to the retry above.
