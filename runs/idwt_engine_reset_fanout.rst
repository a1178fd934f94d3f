Engine placement: reset fan-out
===============================

The first placement of idwt_engine (``make engine-place``, RTL of 23:50, four threads) met every register-to-register path but missed setup at SS by 80.8 ps on 332 endpoints, all of them starting at the core_rst_n input port.

.. code-block:: text

   cells 93580 (flops 19114, buffers and inverters 18690, SLVT 25.4%)
   setup WNS -80.8 ps, TNS -3793.5 ps, hold WNS -11.6 ps (SS, ideal clocks)
   START 332 core_rst_n
   END 45 u_loader/u_sequencer/jobs[*][*]$_DFFE_PP_/D
   END 26 g_lane[*].u_lane/g_group[*].u_gate/u_icg/ENA

The reset is synchronous and reaches every lane, the job sequencer and the clock-gate enables of the output queue. With the port budget at half the period, the buffer tree to about 19,000 flops did not fit in the rest of the cycle. Two changes followed. The engine now registers core_rst_n at its port (rtl/engine/idwt_engine.v), so the fan-out has a whole cycle, and the engine's input budget for the reset was cut from 50% to 40% of the period, since the top drives it from its reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Before (reset unregistered, 50% budget)
     - 93,580
     - -80.8
     - -3,793.5
     - -11.6
   * - Budget cut to 40%
     - 96,027
     - +2.1
     - 0.0
     - -11.6

Hold is judged with ideal clocks here and is not meaningful before the clock tree. The second run still used the RTL without the port register; the rerun on the final RTL is recorded in runs.csv. Scan was not inserted in either run: the swap to SDFH adds about 1,400 um2 and about 13 to 18 ps a path, which the second run's margin does not cover, so the scan-accounted estimate is about -16 ps.
