Egress merge: reset drops and the window count
===============================================

Two faults of the egress merge were found at the ports of both revisions. An egress reset set the drop flag of every engine and cleared an engine's flag only at its next stripe-last pair, so an engine that had no stripe in flight, or had already ended its stripe of the current window, dropped the whole of its next stripe, which the egress had never held. With nothing in flight, an egress reset between frames lost the next frame's first window. The window count kept one done bit per engine, so a stripe end of an engine that was already a window ahead was not recorded, and every later window was counted one stripe off.

The merge now keeps, for each engine, whether it has begun a stripe. During the FIFO reset it takes pairs only from those engines, and afterwards it drops the rest of each stripe begun before the reset ended. It counts, for each engine, the stripes ended from the current window on (0 to 3) and keeps a loss mark for each of the three windows that pairs can belong to. A FIFO reset marks every window that has begun. The specification (Resets, Egress merge) and the interface (Resets at the ports) state the rule.

Runs
----

Three runs of the top-level testbench were added, one for each case (tests/cases/egress_idle, egress_ahead and tlast_skew, written by model/gen_cases.py). The bench holds twelve runs at most, so they stand in ``[[extra_bench]]`` of both top configurations. The bench's egress-reset model was rewritten from the interface's rule: a stripe with some beats transferred loses the rest, a stripe with none transferred is settled from the engine's next beat, and a stripe of a window that had not reached the ingress when the reset ended must come whole.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - RTL before (merge of commit b374274)
     - RTL after
   * - ``egress_idle``
     - Egress reset for 16 egress_clk cycles with nothing sent, then a one-window frame (NL 2, width 2 units, first window 1, height 8) 300 core_clk cycles later
     - BENCH FAIL, ``no transfer on any port for 20000 core_clk cycles ... checked 0 of 1024 beats; window 1 engine 0 (frame 0 of the case) has 0 of 256 beats``
     - BENCH PASS, 5,288 cycles
   * - ``egress_ahead``
     - NL 2, width 4 units, height 10, every port held at its first stripe of window 1 until the reset ends. The reset falls for 8 egress_clk cycles when engine 0 has 4 beats of window 0 left at the port (engine 0 at 316 of 320, engines 1 to 3 at 219, 220 and 198)
     - BENCH FAIL, ``checked 4474 of 5120 beats; window 1 engine 0 (frame 0 of the case) has 0 of 320 beats``
     - BENCH PASS, 18,900 cycles
   * - ``tlast_skew``
     - Frames NL 4 with 31 lines and NL 6 with 2 lines, width 1 unit, each stripe on its lowest engine's port, m_axis_tready 40% at random with rare stalls of 200 to 600 cycles and one stall of 3,000 cycles per window when an engine has ended its stripe and the others have at most 128 beats left. The run must see an engine two stripes ahead
     - BENCH FAIL, ``TLAST low on line 1 column 190, the beat that completes window 0`` (the 2-line frame)
     - BENCH PASS, 38,716 cycles

The "before" column comes from a build of the same bench with the earlier merge file in place of the new one (Verilator, as the sign-off command builds it). The "after" figures are from the same build with the new merge. On a copy of the RTL with eco/write_age.patch applied, the three runs pass too.

With the new merge, ``signoff run signoff/ijiraq_idwt.toml --only lock,design,bench,coverage,mutants`` (run F-M1, 14 minutes at 12 jobs) passes: the twelve design runs pass, coverage is 98.4% of lines and 97.4% of branches by the design's runs alone, and the mutants are caught 29 of 30 and 17 of 20, with the four survivors listed in the README. One mutant fell in the merge (``u_merge.engine[1]`` stuck at 0 in the window offset) and was caught by frame_order. The three extra runs pass in the coverage and mutant builds. The workload figure stays at 881. The same checks on the ECO revision's configuration (run F-M2, 14 minutes), whose stalled run now decodes worst_level6 as the base's does, pass with the same figures and survivors. The synthesized merge grows from 703 to 933 cells and from 116 to 125 flops (run US1, doc/unit_sizes.rst).

What was not checked
--------------------

* The command's bench and gatesim checks run only the twelve runs of design.json, so the three extra runs are not simulated on netlists. At a release they do not count for coverage and mutants either.
* The bench's paths for a stripe lost whole and for a stripe settled by an idle egress were reached only in trial runs that reset just as the first pairs entered the FIFO. No sign-off run reaches them.
* The bound of three stripes ahead rests on the argument in the specification (Egress merge) and is not proved. The bench's skew check watches it in every run, and tlast_skew reaches a skew of two. With random stalls alone, about one seed in six reached a skew of two, which is why the run stalls the egress once per window. Twenty-four trial runs (ST1) of the bench on two cases that were generated for the trial and not kept tried to drive the skew further: a 31-line four-level frame followed by two one-line three-level frames, twice, and a 64-line six-level frame followed by three one-line one-level frames, all one window wide with each stripe on its lowest engine's port, under the tlast_skew stalls, under 10% ready with stalls of up to 3,000 cycles, and under the long stalls of the backpressure run, six or three seeds each. No engine ended more than two stripes ahead of the oldest open window, and every run passed.
