Top placement: broadcast nets and the reset tree
================================================

The first placement of ijiraq_idwt (``make top-place``, top RTL of 01:08, the engine as a hard block from its placed abstract) missed setup at SS by 396 ps after timing-driven placement and repair, with 4,337 violating endpoints before repair.

.. code-block:: text

   cells 87303 (flops 12812, buffers and inverters 26636, SLVT 21.2%)
   cell area 11951.4 um2, free area 107863.5 um2, utilization 11.1%
   setup WNS -396.2 ps, TNS -348270.7 ps, hold WNS 17.8 ps (SS, ideal clocks)

The worst endpoints were the presence bits (u_presence/main[*].present[*]) and the job sequencers' registers in the scheduler streams. Their paths were not deep: they were single nets from one register to between one and two thousand loads across the bank field, the write-done and release events that every presence bit decodes, and the synchronized core reset, which went from the reset synchronizer to every register of the top in one cycle through about 40 buffers. The die is about 650 um wide, so a net that crosses the field costs 150 to 250 ps of wire and buffering before any logic.

The top RTL was changed at the causes (rtl/top/): the write-done and release events are registered next to the presence table and decoded into registered one-hot enables per region and ring row, the reset is registered again in each unit, registers that drive large fan-outs are duplicated, and the ingress ready registers stay at the ports. Each added stage keeps the staging rules: presence is still set only after the stripe's last write has reached its bank, and a ring row is cleared before the next stripe for it can complete a write, because that stripe needs at least eight beats after admission. The testbench passes all its runs on the changed RTL.

A quick check without timing-driven placement (fast global placement, placement parasitics, SS) was used to judge each change before a full run:

.. list-table::
   :header-rows: 1

   * - Check
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Violating endpoints
   * - Top RTL of 01:08
     - -1,187.6
     - -3,343,355.3
     - 9,088
   * - Events registered at the presence table
     - -139.3
     - -1,008.4
     - 20
   * - Reset registered per unit, fan-out duplicated
     - -88.7
     - -500.7
     - 26
   * - Stream address adder split
     - -91.1
     - -680.5
     - 12
   * - Last change
     - +18.9
     - 0.0
     - 0

The full timing-driven run on the changed RTL is recorded in runs.csv.
