Top placement: repeaters over the macros and the ingress pins
==============================================================

These runs place ijiraq_idwt from the top netlist of 07:20 (``make top-synth``) with the engine as a hard block from its placement abstract (``make engine-abstract`` on the engine placement of 07:42), with scan inserted by place.tcl and the spare cells created before stitching. Figures are at SS with ideal clocks and wires estimated from placement, so paths inside the engines are not in them.

Legalization
------------

Run T2 had not finished detailed placement in 45 minutes. Its log was not kept, so its cause could not be read. On the current netlist, detailed placement took 4 s after a plain global placement and 14 to 17 s after the timing-driven flow, with every cell placed by the diamond search::

   Diamond Move Success:          92634 (100.00%)
   Total Placement Failures:          0
   max displacement          160.6 u

The long moves are the finding. After a plain global placement and repair_design, 5,195 cells stood over a macro or its halo, nearly all of them repeaters (wireN 3,638, load_slewN 1,455). Repair places repeaters along each net's Steiner tree, and over the banks and the engine column there are no rows. Legalization then pushed them up to 160 um, to the edges of the engine column (x = 323 and 645 um) and into the pin channels, where they drove 320 um of unbuffered wire at the placement's 32 ohm/um average. That gave the worst paths and most of the 67 slew violations of run T3a:

.. code-block:: text

   u_engine3/scan_in[1] (idwt_engine)    851.05 1214.40 -363.34 (VIOLATED)
   u_ingress3/beat_user$_DFFE_PP_/D      891.46 1040.91 -149.46 (VIOLATED)
   u_merge/u_reset/local_rst_n$_DFF_P_/D 892.06 1031.21 -139.15 (VIOLATED)
     1   58.0   30.7   41.8  658.0 v u_merge/u_reset/wire37647/Y (BUFx16f_ASAP7_75t_R)
     1    2.3   41.7  372.7 1030.7 v u_merge/u_reset/wire37646/Y (BUFx16f_ASAP7_75t_R)

The third path is the merge's reset crossing the engine column. The ingress path is different: the ports' pins were spread along the whole west edge, so s3_axis_tuser entered at y = 4 um while the logic of every ingress port had gathered at the mouth of the crossing channel (median y 219 to 261 um), 215 um away.

Fixes
-----

- place.tcl estimates the top's signal wires on M6 and M7 (12 ohm/um). Only these layers cross the engine column, where no repeater can stand, and the long nets of the top are routed on them. Repair then no longer puts repeaters over the engines.
- top_floorplan.tcl puts the ingress pins in one band around the middle of the west edge, 0.54 um apart (ports 0 and 1 north of core_clk, ports 2 and 3 south of it), next to the ingress logic. Each engine chain's scan ports stand straight above or below the engine's scan pins, so the wire runs north to south on M7 with no bend, and the top's own chains have their ports over the middle of their stripes.
- The flow mode of the constraints bounds test_mode by a 10 ns maximum delay, like scan_en, instead of holding it at 0, so that repair buffers it. Its unbuffered net had a 6.6 ns slew at the reset synchronizers.
- The spare gates and flops are created by spares.tcl inside place.tcl after global placement, before stitching, so the two flops are in chain 16 or 17.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Violating endpoints
     - Slew violations
     - Cells
     - Cell area (um2)
   * - T3a, placement flow as committed, scan and spares added
     - -363.3
     - -1,649.0
     - 5
     - 67
     - 92,634
     - 13,163.4
   * - T3, with the fixes above
     - +7.7
     - 0.0
     - 0
     - 19
     - 83,308
     - 11,733.1

T3 is build/flow/ijiraq_idwt/3_place.odb (log logs/3_place.log, 1,496 s on 4 threads, 4.5 GB). Utilization is 10.9% of the free area, hold WNS +0.1 ps with ideal clocks, and the worst endpoints are the arbiter's set_valid and presence bits at +7.7 to +16 ps. The 19 slew violations (up to 433 ps against 320) are on nets that cross the engine column and on scan_in[9] and scan_in[11], whose ports were not yet buffered. T3a ran in a scratch build with the same netlist, scripts and an abstract identical to the engine's (``diff`` showed no difference).

Congestion
----------

Global routing without rip-up left 81,963 overflow, nearly all vertical (M3 27,872, M5 33,699, M7 17,954) at x = 320 to 340 um, where the staging bus leaves the two trunk stages for the engines' west edges (stg_data_low and stg_data_high were 46,000 of the reported edges). The pass with 30 rip-up iterations did not finish: on its fourth iteration global_route stopped with

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (525, 303) usage=65535 limit=3300

and wrote its congestion report to a file with a garbled name, whose entry for the gcell at (300.4, 172.7) um read ``capacity:6 usage:65535``. The usage had wrapped below zero. This was the second global_route of the session, so place.tcl now runs only the pass with rip-up at the top. Whether rip-up clears the overflow was not seen here, and is left to the routing stage.

Not checked
-----------

The placement abstract has ideal clocks, so the engines' insertion delay is not in these figures. Hold is not meaningful before the tree. The picture is build/flow/ijiraq_idwt/3_place.png.
