Ijiraq-IDWT design review
=========================

The findings below come from a review of the plan against the requirements by reviewers who had no part in the plan. Each finding was shown with a concrete failing case, and the plan was fixed as listed before design work started. A later change to the architecture gets the same review and adds rows here.

Severity is high where the plan would miss a requirement or deadlock, medium where it fails in a mode, a corner or a special case, and low where it costs area or run time but still meets the targets. The testbench runs are named by their test plusarg, and the staging message and pipeline models are described in the model-checking document.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - An interior 4K window with six levels needs about 5.5 lane samples a pixel once the four support columns are counted, 37% more vertical work than planned. Two lanes per engine then give 0.73 pixels per cycle against the 0.801 needed.
     - high
     - Three lanes per engine, one per component. The job rules of the specification give 1.016 pixels per cycle, under the egress limit of 1.121. The engines and the die are sized for three lanes, and the planned size is corrected from the trial synthesis count.
     - ``workload`` (FIGURE pixels_per_kcycle at least 802), engine trial synthesis
   * - DR2
     - No storage for the LL rows that a coarser level hands to the finer one. Level 1's vertical pass of quad row q needs LL1 rows 4q to 4q + 3 of every column, about 6.5 kbit per component over levels 1 to 5, more than the engine could hold in flops.
     - high
     - A second line memory per component holds two quad rows of LL(j) for every level below L. Each single-port memory is read and written on alternate cycles, once per quad column.
     - ``k4_edge``, ``k2_edge`` and ``workload``, exact match to the bit-true model, engine trial synthesis
   * - DR3
     - 16-bit lines cannot hold the lifting state. A 12-bit full-scale checkerboard gives HH1 = 8,192 and an H-column state of 17,067.
     - high
     - Bit-true model first, 25-bit lane values and a storage shift for each memory and column type. The precision document derives the widths and bounds the error against a double-precision synthesis. The lane was first 24 bits wide and was widened when the worst level-6 image was found to saturate it.
     - Model cases with the checkerboard and full-scale inputs, exact match in every testbench run, the worst level-6 image in ``backpressure``
   * - DR4
     - A fixed level-interleave order starves the coarse levels. With support columns a level takes 0.31 to 0.51 of the next finer level's time, so a 1 : 1/4 : 1/16 slot order gives level 6 one slot in 1,024 where it needs about one in 135.
     - high
     - The engine selects the coarsest level whose LL input exists and whose LL output has room.
     - ``workload``, ``k4_edge``, ``k4_discard1``, ``k4_discard2``
   * - DR5
     - A broadcast line order with shared support words and credits makes the engines take turns, each busy about 45% of the time with four-entry input buffers.
     - medium
     - One stream per engine, round-robin issue among the engines with a credit, support words read once for each engine that needs them, and a ring row freed after its last reader.
     - ``workload``, staging pipeline model
   * - DR6
     - Rings of exactly one block row, filled by whole-block packets, stall at every block-row boundary. Each port finishes only one block of the next row during a row, so about 50 blocks arrive after the boundary, 15 to 18% of the level-1 time.
     - high
     - Packets of one stripe (4 x 32), each port delivering in order of first use. The spare slots deepen the level-1 rings by one quad row and the level-2 rings by two (95.3 slots).
     - Staging message model (boundary, deadlock), ``out_of_order``, ``workload`` over two level-1 block-row boundaries
   * - DR7
     - A configuration change deadlocks or corrupts. A configuration packet held on port 0 does not hold ports 1 to 3, whose frame N+1 stripes are then cut with frame N's geometry and never sent again. Two held packets are released together onto the single-port step table.
     - high
     - Frame number in every header. Every port holds frame N+1 stripes at the header until frame N's last read has issued and frame N+1's configuration is applied. One configuration packet at a time, lowest port first. Nothing waits on the egress.
     - ``config_change`` (4K six levels, then reduced resolution), staging message model
   * - DR8
     - The arrival contract asks the entropy decoders to deliver each block once per window that it meets (1.69 times the codestream's blocks for a 4K six-level frame, up to 9 at level 6), at rates that the requirements do not state.
     - high
     - The interface document states the contract, the multiplicities and the sustained and peak rates. Stripe packets smooth the boundary bursts. The multiplicity is inherent in full-height windows of 256 columns, so nothing else changes.
     - Interface document, ``out_of_order``, ``workload``
   * - DR9
     - A reset of one domain alone. An egress reset drops frame N's last beats, so a configuration change that waits on the egress never proceeds. A core reset moves the FIFO write pointer by two Gray bits at once, and the egress side can read stale beats.
     - medium
     - One FIFO reset, asserted on both sides by either reset port and released on each side only when both are released. m_axis_tvalid stays low meanwhile, the cut window ends without TLAST, and the configuration never waits on the egress.
     - ``core_reset`` and ``egress_reset`` in mid-traffic with an access in the first cycle after the reset, ``backpressure``
   * - DR10
     - The ECO's block term, planned in the pair channels, acts a stage and up to 250 um after the read issue. A read issued at cycle t meets a write that reaches age 3 at t + 1, the bank goes to the write, and four cycles later the engine captures stale data by position.
     - medium
     - Arbiter at the read root beside the issue and the presence hold, pair channels that only decode pipelined grants, and spare gates and two spare flops beside the arbiter's candidate and grant registers (the bank grant) on an ungated clock leaf in a scan chain. The ECO patch is checked in the staging pipeline model before RTL freeze.
     - Staging pipeline model with the write-age rule, ECO equivalence, signoff of the eco variant
   * - DR11
     - A 2.0% top share of the IR drop fails over the engine column. At about 1.6 W/mm2, one source point per 50 um bump reads about 2.7%.
     - medium
     - Split of 2.5% at the top and 0.5% in the engine at first, moved to 2.0% and 1.0% at RTL freeze after the first sign-off runs (engine 0.75%, top 2.69%). Each bump is modelled as a 16 um pad of source points on the M9 straps, and the top's grid gets M6 and M7 straps under the mesh.
     - ``signoff`` ir at both levels
   * - DR12
     - Ready outputs behind a balanced tree. With about 400 ps of tree latency at the top, a ready output would miss its 613 ps budget by about 250 ps.
     - none
     - No change. Port budgets count from the mean clock arrival at the block's registers, and the port registers are kept within 5% of the period of that mean. The ready registers still sit within a few rows of their pins.
     - ``signoff`` timing (port budgets, skew at port registers)
   * - DR13
     - Memory input hold at the fast corner. 50 ps of hold with the 10% derate and 8 ps of uncertainty is 63 ps, against about 43 ps from a local register, so about 900 hold buffers would land in the memory channels.
     - low
     - The memories are clocked about 25 ps ahead of the registers that drive them.
     - ``signoff`` timing, hold at the fast corner, hold buffer count in the run table in runs/
   * - DR14
     - The scheduler cannot see an engine's LL row room. If level-1 stripes arrive late while level-2 stripes are staged, four credits spent on level-2 words whose LL output is full would leave no credit for the level-1 words, and the engine would hang.
     - none
     - No change. The scheduler's streams run the same job sequencer as the engines, with the LL room rule, and issue quads in exactly the engines' consumption order, so every issued word is consumed and returns its credit. The top-level testbench does not look inside the design, so the issue order is compared in the development bench (tb/top_dev), which checks every word on the staging bus against the model's input sequence of its engine.
     - ``out_of_order``: port 0 carries all level-1 stripes and pauses before level-1 quad row 2, and the port with level-2 quad row 2 pauses there, each until the egress is quiet. It passed before and after the reset changes below, with the scoreboard and the watchdog. ``tb/top_dev/run.sh real out_of_order`` checked all 4,194 words in that order, without the pauses, with 0 errors
   * - DR15
     - A reset of one domain alone reached the other domain's side of the egress FIFO asynchronously. An egress reset could fall at any point of a core_clk cycle into the write pointer, the merge and pix_ready, which have synchronous resets, and a core reset likewise into the read side.
     - medium
     - Each domain's own reset stays asynchronous on assertion. The other domain's reset enters through a two-stage synchronizer of both edges (idwt_reset_cross). A core reset stops the egress side's reads before the write pointer is cleared, and each reset port must stay low for eight egress_clk cycles.
     - ``make xcheck`` checks that each FIFO side's reset changes only on its own clock edge, over three egress and three core resets at spread phases: 6 errors before, none after. ``egress_reset`` (three egress resets at spread phases over three windows, the output of every engine resuming after the first two) and ``core_reset`` pass
   * - DR16
     - A core reset alone withdrew m_axis_tvalid while a beat was offered with m_axis_tready low, because the egress output register was reset with the FIFO. AXI4-Stream keeps TVALID and the payload until the transfer.
     - medium
     - The output register is reset only by egress_rst_n. A FIFO reset from the core side stops the refill, so an offered beat stays until it is taken and TVALID is low afterwards until the FIFO's egress side leaves reset.
     - ``core_reset`` resets the core under an offered beat with m_axis_tready low and the FIFO full, and takes the beat three egress_clk cycles later. Every run checks that an offered beat stays, with its payload, unless egress_rst_n falls, and that no new beat comes after the first five egress_clk cycles of a core reset. It failed before ("m_axis_tvalid dropped without a transfer") and passes after. With the refill not stopped by the FIFO reset it fails ("new egress beat ... offered 5 egress_clk cycles into a core reset")

Both levels have now had a full sign-off run on routed GDS (runs/signoff_first_pass.rst), and neither passes, so DR10 to DR13 stay open, each with its items in signoff/pending. For DR10, the spare gates and flops sit at the bank grant on a register-tree leaf and in a scan chain (at the read root's centroid until placement T5), and their supplies are connected since run T4f. The ECO's RTL patch holds the reads at the issue, the staging pipeline model stops on the bank conflict when the aged write is applied at the banks instead (write_age_at_bank), and the bench, coverage and mutants pass on the patched RTL, while the ECO's layout has run only as a trial on the first-pass top (runs/eco_layout.rst), without an equivalence pass. For DR11, the top's drop is 2.69% on VSS against 2.5% at the step table's SRAM with the bumps as modelled, and the engine's 0.75% on VDD against 0.5%. For DR12, the port register skew passes everywhere but at one register of each level (92 ps in the engine, 104 ps at the top, against 47 ps). For DR13, the engine's clock tree (run E3d) clocks its memories 16.8 to 33.5 ps ahead of their drivers, and the top's tree (run T4) places its memories between 96 ps behind and 17 ps ahead, so the top's memory inputs still depend on hold buffers.
