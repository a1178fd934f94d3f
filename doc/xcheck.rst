Reset X check
=============

The reset X check is a short four-state simulation in Icarus Verilog. It shows that every control output of idwt_engine and ijiraq_idwt is a known 0 or 1 once the resets have been applied, whatever state the registers power up in. A register that misses its reset, a reset behind a clock gate that stays closed in reset, or a valid bit that follows unreset data will show up here, while a two-state simulator hides all of them. You can run the check on the RTL or on a synthesized netlist of either level.

What is checked
---------------

On RTL, Icarus starts every register and every memory word at X. A netlist runs twice instead, from known power-up states, as described under Gate-level netlists. The SRAM contents stay X for the whole run, which is legal because a word is only used after it has been written. For the same reason the script refuses RTL or a model in ``sim/`` that contains an ``initial`` block or a memory load, since either would preset state and hide an X.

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
   * - ``--power-up LIST``
     - Power-up states of a netlist's flops and latches, from ``x``, ``0`` and ``1``, separated by commas. The default is ``0,1``
   * - ``--case DIR``
     - Case whose packets are sent, ``tests/cases/small_frame`` by default
   * - ``--out DIR``
     - Work folder, ``build/xcheck/rtl`` or ``build/xcheck/netlist_LEVEL`` by default

Gate-level netlists
~~~~~~~~~~~~~~~~~~~

With ``--netlist`` the script takes the cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell/`` and compiles with ``-g2012``. The PDK ships RVT models only, so the script writes copies renamed to the LVT (``_L``) and SLVT (``_SL``) names into the work folder, beside copies of the RVT models, in one folder for each power-up state (``cells_0``, ``cells_1``). The three flavours have the same logic. ``empty.v`` supplies the tap, filler and decap cells of a placed netlist, and ``dff.v`` is left out because it repeats cells of the sequential library. The memories use the models in ``sim/``, and the clock gates use the PDK's ICG model.

The top netlist holds the engine as a black box. Give the engine netlist with ``--engine-netlist``, or the script adds the engine RTL and leaves out every RTL module that the netlist already defines. Modules that both netlists define (idwt_clock_gate, idwt_job_sequencer) are taken from the top netlist. For example::

   scripts/reset_xcheck.sh --level top --netlist build/flow/ijiraq_idwt/1_synth.v \
       --engine-netlist build/flow/idwt_engine/1_synth.v

Power-up states
~~~~~~~~~~~~~~~

A netlist is simulated once with every flop and latch starting in state 0 and once with every one starting in state 1. The script writes these states into its copies of the kit's flop and latch primitives. Most ASAP7 flops have only an inverted output (QN), so state 0 reads as a register value of 1 for them. The memory words and the memory models' output registers still start at X. Each run must pass on its own, with no unknown control output. The script also records the control outputs of every checked sample in ``LEVEL_xcheck_power0.trace`` and ``LEVEL_xcheck_power1.trace`` in the work folder, and the two files must be equal. A control output that follows the power-up state of a register without a reset therefore fails the comparison even when both runs keep it known.

A netlist is not started at X, because synthesis can build a register's load from logic that also reads the register's own output. In a zero-delay simulation such a register cannot leave X, although it holds 0 or 1 in silicon. The second-pass engine has such registers, as described under Netlist X in the job sequencer. ``--power-up x`` gives the run from X, which is useful to trace an unknown back to its source, but on such a netlist it fails for that reason alone.

Icarus prints ``sorry: ifnone with an edge-sensitive path is not supported`` for three lines of the asynchronous flop model, once for each flavour. Those lines are path delays, which a zero-delay run does not use.

Limits
~~~~~~

In RTL an ``if`` or ``case`` whose condition is X takes the ``else`` or ``default`` branch, so an unknown state can come out as a known output. The egress merge does this with an unknown pix_valid, and the top RTL then passes while an engine is X inside. A netlist propagates the X to the port. A pass on the RTL is therefore necessary but not enough, and you should also run the check on every new synthesis of both levels.

The two power-up runs of a netlist find an output that depends on one register without a reset. They can miss an output that depends on several such registers in a way that gives the same result when all of them start at 0 and when all of them start at 1, for example through the parity of two bits. The RTL run, which starts every register at X, covers that case for the logic as written.

The check covers the functional mode only. It does not compare data, reset a domain in mid-traffic, or check scan shift. The testbench and the scan shift simulation cover those.

Failure examples
----------------

You can confirm that the check fails on a missing reset by removing one from a copy of the RTL. The commands below delete the reset of m_axis_tlast in the egress port::

   mkdir -p build/xcheck/bad
   cp -r rtl build/xcheck/bad/
   sed -i '/^      m_axis_tlast <= 1.b0;$/d' build/xcheck/bad/rtl/top/idwt_egress_port.v
   scripts/reset_xcheck.sh --level top --rtl build/xcheck/bad/rtl --out build/xcheck/bad/run

The run ends with ``XCHECK FAIL``. m_axis_tlast is X from the first checked cycle, still in reset, to the end of the run, which gives 683 errors in 1,904 samples.

For a netlist, the commands below tie every reset input of the engine's input buffer high in a copy of the synthesized engine::

   sed '/^module idwt_input_buffer(/,/^endmodule/ s/\.\([AB]\)(rst_n)/.\1(1'"'"'b1)/' \
       build/flow/idwt_engine/1_synth.v > build/xcheck/bad/engine_no_input_reset.v
   scripts/reset_xcheck.sh --level engine --netlist build/xcheck/bad/engine_no_input_reset.v \
       --out build/xcheck/bad/netlist

Both power-up runs fail, with stg_credit unknown in the idle phase from core cycle 24 at power-up 0 and from cycle 25 at power-up 1, and the control outputs of the two runs differ from cycle 24 on.

Last result
-----------

The runs below used the current script. The engine netlists are those of runs E7 (synthesis) and E8f (finished), and the top netlist is the synthesis of trial TP1.

.. list-table::
   :header-rows: 1

   * - Command
     - Source
     - Result
   * - ``scripts/reset_xcheck.sh``
     - RTL at both levels
     - XCHECK PASS. Engine 0 errors in 658 samples, top 0 errors in 1,904 samples, 23 s
   * - ``scripts/reset_xcheck.sh --level engine --netlist build/flow/idwt_engine/1_synth.v``
     - Synthesized engine with the register hook and 25-bit lanes
     - XCHECK PASS. 0 errors in 658 samples at each power-up state, outputs equal, 57 s
   * - ``scripts/reset_xcheck.sh --level engine --netlist build/flow/idwt_engine/final.v``
     - Finished engine
     - XCHECK PASS. 0 errors in 658 samples at each power-up state, outputs equal, 2 min
   * - ``scripts/reset_xcheck.sh --level top --netlist build/flow/ijiraq_idwt/1_synth.v --engine-netlist build/flow/idwt_engine/1_synth.v``
     - Synthesized top and engine
     - XCHECK PASS. 0 errors in 1,904 samples at each power-up state, outputs equal, 11 min and 5.1 GB. The FIFO reset timing check is not compiled for a netlist
   * - The netlist commands under Failure examples
     - Engine netlist with the input buffer's resets tied high
     - XCHECK FAIL, 5,182 errors at power-up 0 and 5,180 at power-up 1 in 2,606 samples, outputs differ, as intended
   * - ``scripts/reset_xcheck.sh --level engine --netlist FILE``
     - Engine netlist in which credit_r takes its own output (stg_credit) as its next state, so it holds its power-up state
     - XCHECK FAIL. Each run passes on its own, but stg_credit is 1 in every sample at power-up 0 and 0 at power-up 1, so the outputs differ from the first sample, as intended
   * - The commands under Failure examples
     - RTL with the m_axis_tlast reset removed
     - XCHECK FAIL, 683 errors, as intended

The control output traces of the three passing netlist runs were also compared by hand with the RTL run's, and each equals the RTL's at its level.

The data outputs of the engine netlists are unknown in all 97 bits at power-up 0 and known at power-up 1. At power-up 0 the output queue's write input is active in the first cycles, before the engine's registered reset arrives, so its entries capture unknown data and hold it. No pixel pair was sent in either run. The top's data outputs are known in both runs. On RTL the data outputs are X in all their bits (96 at the top, 97 at the engine), because their registers hold their power-up value.

The runs below started every netlist register at X, either before the power-up states existed or with ``--power-up x``.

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
   * - ``scripts/reset_xcheck.sh --level engine --netlist build/flow/idwt_engine/1_synth.v``
     - Synthesized engine before the register hook and the 25-bit lanes
     - XCHECK PASS, 0 errors in 658 samples, under a minute
   * - ``scripts/reset_xcheck.sh --level top --netlist build/flow/ijiraq_idwt/1_synth.v --engine-netlist build/flow/idwt_engine/1_synth.v``
     - Synthesized top with the reset crossings, and engine
     - XCHECK PASS, 0 errors in 1,904 samples with the lone resets, about 8 minutes
   * - ``scripts/reset_xcheck.sh --level engine --netlist FILE``, with the script before the power-up states
     - Engine netlist that the CI flow synthesized before the register hook and the 25-bit lanes
     - XCHECK PASS, 0 errors in 658 samples
   * - ``scripts/reset_xcheck.sh --level engine --netlist build/flow/idwt_engine/1_synth.v --power-up x``
     - Synthesized engine with the register hook and 25-bit lanes (E7)
     - XCHECK FAIL, stg_credit X from core cycle 352, 4,527 errors in 2,606 samples. See Netlist X in the job sequencer
   * - ``scripts/reset_xcheck.sh --level engine --netlist build/flow/idwt_engine/final.v --power-up x``
     - Finished engine (E8f)
     - XCHECK FAIL, the same 4,527 errors from core cycle 352 as the synthesized netlist

Netlist X in the job sequencer
------------------------------

On the engine netlist of run E7, the run from X failed with stg_credit unknown from core cycle 352 and pix_valid from cycle 357. The engine then returned no credit, so the testbench sent 4 of its 16 words and the traffic phase ran to its 2,000-cycle limit. The same netlist passes from either power-up state, and its control outputs are then equal to the RTL's in every sample, so the netlist has no fault here. The X is pessimism of the zero-delay simulation.

The X was traced back from the port through a waveform of the run, one register stage at a time:

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Register
     - Cause of its X
   * - 352
     - u_input.credit_r (stg_credit)
     - Loaded from pop, which is the loader's take
   * - 351
     - u_loader.state
     - job_valid, which decodes the sequencer's state
   * - 350
     - u_loader.u_sequencer.state, bits 1 to 3, at the step out of S_PICK
     - pick, from ready bits 2 to 6, which S_READY loaded from ready_next at the end of cycle 348
   * - 330 to 349
     - u_loader.u_sequencer.next_job, 26 of its 60 bits (all of levels 1 and 5, three each of levels 3 and 4)
     - Never left their power-up X, although S_WINDOW clears every next_job at the end of cycle 329. In the RTL run they read 0 from cycle 330

For next_job[5] bit 9, synthesis built the next state from the flop's own output QN. Its D input is ``(QN | a) & !((b | c) & QN)``, from an OA21 cell whose inputs are QN and an OAI21 cell that reads QN again. In S_WINDOW, a is 0 and c is 1, so D is ``QN & !QN``. That is 0 for either value of QN, so the clear works in silicon, but the simulation computes X for a QN of X. The other 25 stuck bits also read their own output in their next-state logic. In the two power-up runs all 60 bits read 0 after the clear. An engine netlist that the CI flow synthesized before the register hook and the 25-bit lanes built this bit as ``!QN & a | b & c`` with a and c at 0 in S_WINDOW, so the clear did not depend on QN and the run from X passed. The sequencer's RTL is the same in both, so the difference comes from synthesis.

.. list-table:: Engine and top netlists before and after the power-up states
   :header-rows: 1

   * - Netlist
     - From X
     - From power-up 0 and 1, compared
   * - Engine, synthesized (E7)
     - FAIL, 4,527 errors from core cycle 352
     - PASS, outputs equal
   * - Engine, finished (E8f)
     - FAIL, 4,527 errors from core cycle 352
     - PASS, outputs equal
   * - Top (TP1) with the E7 engine
     - Not run
     - PASS, outputs equal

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
