Engine rebuilt from the committed flow (run E9)
===============================================

The build folder was empty on a replaced machine, so the engine was built again from its RTL by ``make engine-views`` on commit 9d7b440, the first full run of the build chain as committed. The databases of the E8 chain, on which the sign-off runs S-E8f to S-E8h were made, no longer exist.

The chain differs from E8's in one stage. E8 was built with the clock tree stage of commit 623f592, and the flow has since held the stage's later version (trials T1 to T14n, runs/idwt_engine_clock_tree.rst). Every other stage up to detailed routing is the one that built E8, and E9's placement repeats E7's to the last figure (48.8% utilization, -2.2 ps setup, 102,359 cells). E9's tree repeats T14n's (3,982 hold buffers), so the stages repeat exactly at their fixed thread counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Minutes, peak GB
   * - E9
     - placement
     - -2.2 (ideal clocks)
     - +23.3 (SS, ideal clocks)
     - 102,359
     - 33.9, 2.2
   * - E9c
     - clock tree and repair
     - -47.3
     - +5.7
     - 112,767
     - 25.1, 2.3
   * - E9g
     - global route, repair and scan flop sizing
     - -46.3
     - +6.0
     - 114,404
     - 50.4, 3.7

The tree's register arrivals lie between 356.7 and 399.3 ps at SS (standard deviation 4.4 ps) and between 194.0 and 214.9 ps at FF (2.8 ps). The memories are 20.4 to 29.6 ps ahead of their launching registers at FF.

Setup at global route
---------------------

The setup miss after repair is the one that T14n found at the output queue's clock gates, and it is not a routing matter. The enable of each gate clone in u_queue depends on the pix_ready input, which arrives at the port 471.5 ps after the 404.7 ps reference arrival, its budget. The clone's own clock comes one stage before its registers' (312.0 ps), so the enable has a stage less than a register would have:

.. code-block:: text

   Startpoint: pix_ready (input port clocked by core_clk)
   Endpoint: u_queue/g_entry[9].u_gate/u_icg_leaf4 (rising clock gating-check end-point clocked by core_clk)
        1    1.1   80.0    0.0  876.2 v pix_ready (in)
        2   16.3   60.8   82.3  958.5 v input6558/Y (BUFx4_ASAP7_75t_R)
        ...  six repair buffers, NAND2x2, AO21x2, INVx4 ...
        5   11.0   57.6   54.4 1219.4 v u_queue/_8541_/Y (AO221x2_ASAP7_75t_SL)
                   59.2    5.4 1224.9 v u_queue/g_entry[9].u_gate/u_icg_leaf4/ENA (ICGx3_ASAP7_75t_L)
                         312.0 1255.0   clock network delay (propagated)
                         -47.4 1179.6   library setup time
                                -45.3   slack (VIOLATED)

E8, with the earlier tree, reached -27.0 ps at the same stage, with u_control's vertical_level into lane 0 as its worst path. The chain sends the block to detailed routing regardless, as it did for E8.

Detailed routing
----------------

The router converged without a marker after seven passes (25,347 markers after the first, 41 after the fourth), at 8 threads and a peak of 36.1 GB in the router. It took 115 minutes against 58 for E8r, with the same settings and a netlist of like size. The machine showed up to 31% of CPU time stolen during the first pass, and the router used 6.7 cores on average, so part of the difference is the host. The extraction of the routed block (5_2_extract) gives, as the first ECO round reads it:

.. code-block:: text

   eco: extracted at slow, setup WNS -28.9 ps, TNS -1483.1 ps, hold WNS 3.9 ps, TNS 0.0 ps
   eco: extracted at fast, setup WNS 152.9 ps, TNS 0.0 ps, hold WNS 1.1 ps, TNS 0.0 ps

E8r read -4.8 ps setup and +1.3 ps hold at the same point.
