Reset X check
=============

The reset X check is a short four-state simulation in Icarus Verilog. It shows that every control output of idwt_engine and ijiraq_idwt is a known 0 or 1 once the resets have been applied, although every register starts at X. A register that misses its reset, a reset behind a clock gate that stays closed in reset, or a valid bit that follows unreset data will show up here, while a two-state simulator hides all of them. You can run the check on the RTL or on a synthesized netlist of either level.

What is checked
---------------

Icarus starts every register and every memory word at X. The SRAM contents stay X for the whole run, which is legal because a word is only used after it has been written. For the same reason the script refuses RTL or a model in ``sim/`` that contains an ``initial`` block or a memory load, since either would preset state and hide an X.

The testbench holds the inputs at their idle values, asserts the resets, runs the clocks, releases the resets and then checks the control outputs at the falling edge of their own clock in every cycle. It starts checking four cycles before the release, so an output must already be known while its logic is still in reset.

.. list-table:: Outputs
   :header-rows: 1

   * - Level
     - Control outputs, which must be 0 or 1
     - Data outputs, whose unknown bits are only counted
   * - ijiraq_idwt
     - s0_axis_tready to s3_axis_tready, m_axis_tvalid, m_axis_tlast
     - m_axis_tdata, m_axis_tuser
   * - idwt_engine
     - stg_credit, pix_valid
     - pix_data, pix_tag

.. list-table:: Phases (core_clk cycles)
   :header-rows: 1

   * - Phase
     - Cycles
     - Stimulus
   * - Reset
     - 0 to 15, checked from 12
     - ijiraq_idwt: core_rst_n and egress_rst_n low. idwt_engine: its synchronous core_rst_n low
   * - Idle
     - 16 to 314
     - Resets released together, inputs idle
   * - Traffic
     - From 315 until the last beat is taken, then 300 more
     - ijiraq_idwt: each port of ``tests/cases/small_frame`` sends its packets up to its fourth stripe packet, which is the configuration packet and four stripes on port 0 and four stripes on the others. idwt_engine: 16 staging words against credit, built from the first two stripe packets of port 0, the first word with stg_tag[2] set
   * - Lone resets
     - About 340 cycles after the traffic, top only
     - Three egress resets and then three core resets, each alone, 16 core_clk cycles long and 40 apart, falling 200, 450 and 700 ps after an egress_clk edge

core_clk runs at 943 ps and egress_clk at 1,684 ps, with its first edge 300 ps late so that the two clocks drift against each other. Inputs change 100 ps after a rising core_clk edge.

.. list-table:: Idle input values
   :header-rows: 1

   * - Input
     - Value
   * - s{p}_axis_tvalid, tlast, tuser, tdata
     - 0
   * - m_axis_tready, pix_ready
     - 1, a sink that is always ready
   * - scan_en, test_mode, scan_in
     - 0
   * - stg_valid, stg_tag, stg_data, stg_step
     - 0
   * - cfg_levels, cfg_discard, cfg_width, cfg_height, cfg_first_window
     - The fields of the case's configuration header (6 levels, no discard, 512 x 48)
   * - engine_id
     - 0, or N with ``+engine=N``

FIFO reset timing
~~~~~~~~~~~~~~~~~

On RTL the top-level testbench also watches the reset of each side of the egress FIFO (``u_fifo.write_rst_n`` and ``u_fifo.read_rst_n``). While the port of a side's own domain is high, the reset of that side must change only in the time step of a rising edge of that side's clock. Any other change is an error. The script compiles this check with ``-DXCHECK_RTL`` on RTL only, because a netlist need not keep those names. The lone resets make the other domain's reset fall at spread phases of each clock.

Running it
----------

Run the check on the RTL at both levels from the top of the checkout::

   scripts/reset_xcheck.sh

It compiles ``rtl/`` with ``-g2005`` together with the memory and clock gate models in ``sim/``, runs the engine and then the top, and takes under a minute. Progress lines begin with ``xcheck:``. The last line is ``XCHECK PASS``, or ``XCHECK FAIL`` with a non-zero exit status. A missing tool, testbench, model or case file is a failure. Logs are written to ``build/xcheck/rtl/``.

.. list-table:: Options
   :header-rows: 1

   * - Option
     - Effect
   * - ``--level top|engine|both``
     - Levels to check, both by default
   * - ``--rtl DIR``
     - RTL tree to compile instead of ``rtl/``
   * - ``--netlist FILE``
     - Gate-level netlist of the level named by ``--level``
   * - ``--engine-netlist FILE``
     - Engine netlist under a top netlist. Without it, the engine RTL is used
   * - ``--case DIR``
     - Case whose packets are sent, ``tests/cases/small_frame`` by default
   * - ``--out DIR``
     - Work folder, ``build/xcheck/rtl`` or ``build/xcheck/netlist_LEVEL`` by default

Gate-level netlists
~~~~~~~~~~~~~~~~~~~

With ``--netlist`` the script takes the cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell/`` and compiles with ``-g2012``. The PDK ships RVT models only, so the script writes copies renamed to the LVT (``_L``) and SLVT (``_SL``) names into the work folder. The three flavours have the same logic. ``empty.v`` supplies the tap, filler and decap cells of a placed netlist, and ``dff.v`` is left out because it repeats cells of the sequential library. The memories use the models in ``sim/``, and the clock gates use the PDK's ICG model.

The top netlist holds the engine as a black box. Give the engine netlist with ``--engine-netlist``, or the script adds the engine RTL and leaves out every RTL module that the netlist already defines. Modules that both netlists define (idwt_clock_gate, idwt_job_sequencer) are taken from the top netlist. For example::

   scripts/reset_xcheck.sh --level top --netlist build/flow/ijiraq_idwt/1_synth.v \
       --engine-netlist build/flow/idwt_engine/1_synth.v

Icarus prints ``sorry: ifnone with an edge-sensitive path is not supported`` for three lines of the asynchronous flop model, once for each flavour. Those lines are path delays, which a zero-delay run does not use.

Limits
~~~~~~

In RTL an ``if`` or ``case`` whose condition is X takes the ``else`` or ``default`` branch, so an unknown state can come out as a known output. The egress merge does this with an unknown pix_valid, and the top RTL then passes while an engine is X inside. A netlist propagates the X to the port. A pass on the RTL is therefore necessary but not enough, and you should also run the check on every new synthesis of both levels.

The check covers the functional mode only. It does not compare data, reset a domain in mid-traffic, or check scan shift. The testbench and the scan shift simulation cover those.

Failure example
---------------

You can confirm that the check fails on a missing reset by removing one from a copy of the RTL. The commands below delete the reset of m_axis_tlast in the egress port::

   mkdir -p build/xcheck/bad
   cp -r rtl build/xcheck/bad/
   sed -i '/^      m_axis_tlast <= 1.b0;$/d' build/xcheck/bad/rtl/top/idwt_egress_port.v
   scripts/reset_xcheck.sh --level top --rtl build/xcheck/bad/rtl --out build/xcheck/bad/run

The run ends with ``XCHECK FAIL``. m_axis_tlast is X from the first checked cycle, still in reset, to the end of the run, which gives 490 errors in 1,365 samples.

Last result
-----------

.. list-table::
   :header-rows: 1

   * - Command
     - Source
     - Result
   * - ``scripts/reset_xcheck.sh --level top``
     - RTL with the FIFO reset crossings (idwt_reset_cross)
     - XCHECK PASS, 0 errors in 1,904 samples
   * - ``scripts/reset_xcheck.sh --level top --rtl DIR``, DIR holding the RTL before the reset crossings
     - RTL whose FIFO sides took the other domain's reset asynchronously
     - XCHECK FAIL, 6 errors, one for each lone reset. The first reads ``the FIFO write side's reset became 0 at 839974 ps, 232 ps after a core_clk edge``
   * - ``scripts/reset_xcheck.sh``
     - RTL before the lone resets were added
     - XCHECK PASS. Engine 0 errors in 658 samples, top 0 errors in 1,365 samples
   * - ``scripts/reset_xcheck.sh --level engine --netlist build/flow/idwt_engine/1_synth.v``
     - Synthesized engine
     - XCHECK PASS, 0 errors in 658 samples, under a minute
   * - ``scripts/reset_xcheck.sh --level top --netlist build/flow/ijiraq_idwt/1_synth.v --engine-netlist build/flow/idwt_engine/1_synth.v``
     - Synthesized top with the reset crossings, and engine
     - XCHECK PASS, 0 errors in 1,904 samples with the lone resets, about 8 minutes. The FIFO reset timing check is not compiled for a netlist
   * - The same command
     - Synthesized top and engine, before the reset crossings
     - XCHECK PASS, 0 errors in 1,365 samples, about 6 minutes
   * - The commands under Failure example
     - RTL with the m_axis_tlast reset removed
     - XCHECK FAIL, 490 errors, as intended

In every run the data outputs are X in all their bits (96 at the top, 97 at the engine). No beat and no pixel pair was sent, so their registers still hold their power-up value, which is allowed.

The first run of the check failed on an earlier engine RTL. pix_valid was X from core cycle 368, shortly after the lanes first started. The valid pipeline of the inverse ICT had no reset, and its clock gate stayed closed during reset, so the X reached the output queue's count when the lanes started. The top RTL passed because of the merge's X handling described under Limits, while the top netlist showed m_axis_tvalid and m_axis_tlast X from core cycle 527. The ICT valid bits now have a synchronous reset, and the lane enable is held high during reset so that the gated clock delivers it.

.. list-table:: Engine pix_valid before and after the ICT reset
   :header-rows: 1

   * - Source
     - Before
     - After
   * - Engine RTL
     - FAIL, 302 errors from core cycle 368
     - PASS
   * - Engine netlist
     - FAIL, 302 errors from core cycle 368
     - PASS
   * - Top netlist with engine
     - FAIL, 404 errors from core cycle 527
     - PASS
