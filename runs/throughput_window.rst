Throughput over a whole window
==============================

The specification's throughput target holds over a whole 4K interior window with six levels, from its first ingress transfer to the beat that completes the window. The workload run of the testbench measures only lines 64 to 191 of a case with 32 level-1 jobs, so nothing measured the whole window before run WR1.

``make window-rate`` writes one interior window (window 7) of a 4096 x 2160 six-level frame with the bit-true model, for each port that takes the first stripe (the stripes are dealt round robin, and the configuration packet stays on port 0), builds the testbench as the sign-off command builds it, and runs ``+test=window`` on each. The ports send one beat a cycle and m_axis_tready stays high. The case is about 20 MB and is written under build/window_rate, not into tests/cases. The testbench's port and expected-beat arrays were enlarged for it (262,144 and 524,288 entries). The twelve design runs and the three merge runs give the same cycle counts as before.

.. list-table:: Run WR1 (files of commit 3d6f704, 3 minutes 37 seconds in all)
   :header-rows: 1

   * - First stripe on
     - Core_clk cycles
     - Pixels per 1,000 cycles
   * - port 0
     - 568,598
     - 972
   * - port 1
     - 578,043
     - 956
   * - port 2
     - 575,548
     - 960
   * - port 3
     - 571,116
     - 968

Each run transfers 552,960 pixels (276,480 beats) and passes the limit of 802. The check was seen to fail with the limit raised to 973 in a copy of the testbench (ports 0 and 1 fail, "the window gives 972 ... short of the 973"), and on a case that is not a whole 4K window (egress_idle gives 547 and fails). The ECO revision's RTL (run WR2, ``make window-rate WINDOW_BUILD=build/window_rate_eco WINDOW_RTL=...`` with the files of build/eco/rtl) gives the same four figures and the same cycle counts. Both revisions were measured only at one beat a cycle on every port.
