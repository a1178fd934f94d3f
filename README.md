# Ijiraq-IDWT

Ijiraq-IDWT is the inverse 9/7 wavelet and colour reconstruction block of a DCI JPEG 2000 decoder. It takes the decoded code-block coefficients of a 2K or 4K codestream (12-bit XYZ, irreversible 9/7, up to six levels) on four 64-bit AXI4-Stream ports, stages them in 24 SRAM banks, and reconstructs the pixels in four identical engine partitions, each of which owns a 64-column stripe of a 256-column window. The pixels leave two at a time on one 72-bit AXI4-Stream port in their own clock domain. The target is ASAP7 at 1.06 GHz (943 ps), with 49 SRAMs: 24 staging banks and a step table at the top, and six line memories in each engine.

![Placed engine partition](runs/idwt_engine_place.png)

The picture is the placed idwt_engine (317.5 x 118.8 um, six line memories in three facing pairs on the south edge) from run E2 below.

## Targets and results

Figures come from the runs named in the table (runs/runs.csv) on commit 4dfa3c7 (RTL and flow; the README and sign-off configuration changed after it). Timing at placement is at the SS corner with ideal clocks, 5% derates and 28 ps setup uncertainty.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, 4K interior window, six levels | at least 802 pixels per 1000 core cycles | 881 | testbench workload, sign-off bench_final | met |
| Testbench | every run passes | 12 of 12 runs pass | sign-off bench_final | met |
| Coverage | 90% of lines and branches | passed | sign-off func3 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 25 of 30, control passed | sign-off func3 | open |
| Error against double-precision 9/7 | bounded in doc/precision.rst | 5.61 LSB max, 0.673 LSB RMS | model/precision.py | bounded |
| Engine setup WNS at placement | no worse than -47 ps | +20.0 ps (no scan yet) | E2 | met |
| Top setup WNS at placement | no worse than -47 ps | -28.7 ps after global placement and repair, 3 endpoints; legalization had not finished after 45 minutes | T2 | open: legalized figure missing |
| Engine utilization | 48% of the free area | 42.2% | E2 | open (see below) |
| Cells, engine | about 26,000 | 95,883 placed (100,014 synthesized) | E2 | planned size corrected |
| Cells, top alone | about 18,000 | 78,352 synthesized (87,303 placed in T1) | T1, T2 | planned size corrected |
| Cells, all | about 122,000 | about 471,000 as placed (4 x 95,883 + 87,303) | E2, T1 | planned size corrected |
| Outline | 4:3 landscape | 663.12 x 498.96 um (1.329) | T2 | met |
| Engine early sign-off (constraints, taps) | passes | PARTIAL, every judged item passed | early_engine_final | met |
| Top early sign-off (constraints) on the synthesized netlist | passes | PARTIAL: lock, sdc, constrained and exceptions passed | early_top_final3 | met |
| Engine floorplan check | passes | 19 checks, 0 failed | scripts/check_floorplan.tcl on E2 | met |

## Status

Closed: the specification (doc/), the bit-true reference model with its error bound, the staging protocol model check (two Murphi models, no error, no deadlock), the full-size RTL with all 49 SRAMs, the self-checking testbench with its throughput figure, the four-state reset check, the scan scripts with their shift check, constraints for both modes at both levels, and both levels placed on designed floorplans.

Open, each with its reason in signoff/pending:

- The mutant draw catches 25 of 30 mutants against the 26 needed. Each survivor was analysed; five cannot change the ports' behaviour within a run that fits the time budget, and two are reachable only after about 265,000 cycles.
- The cell counts are 3.7 times the estimate at the engine and about 4.8 times at the top. The locked planned sizes (52,000 and 36,000) are twice the requirements' estimates. The sign-off size check (synthesized logic cells, buffers and ties aside, at most 1.5 times the planned size) has not been run yet; with 100,014 synthesized cells per engine it is likely to fail there.
- The engine's utilization is 42.2% of the free area without scan and 46.7% with the scan flops' area, against 48%.
- The top's last placement (T2) reached -28.7 ps after global placement and repair, but its detailed placement had not finished after 45 minutes, so no legalized top figure exists on the final RTL. The earlier full runs on the top RTL before it was pipelined legalized at -396.2 ps (T1) and, with a fanout limit on the reset tree, -71.1 ps (T1b).
- Scan is not yet inserted in the placement flow. flow/scan/ holds the swap and stitching scripts, and scripts/scan_shift_check.py passes on both levels in a separate build. Their cost, about 10% of cell area and 13 to 18 ps a path, is accounted for in the placement figures above.
- Spare cells for the ECO are created by flow/scripts/spares.tcl after the top's placement (`make top-spares`).
- Clock trees, routing, GDS, the full sign-off, power and IR drop are not done yet. Nothing is signed off.
- CI runs longer than its 20-minute aim: the mutant check alone takes about 26 minutes and the engine's placement about 28 minutes, and the two run side by side.

## Test

CI runs this command from the repository root:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top, and beside it a quick placement of the engine (global placement without timing, scan stitching, design-rule repair and legalization, in build/ci_flow), the floorplan and scan check on it, and `signoff run --early` on the placed engine and on the synthesized top. The quick placement holds the constraints, floorplan and chains to their targets; timing at placement comes from the full stage, `make engine-place`. A clean run took 853 s on this machine. Other targets: `make bench`, `make model` (the Murphi models, outside CI), `make xcheck` (the four-state reset check), `make cases` (regenerates tests/cases/ from the model), `make engine-place`, `make top-place`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, precision, model check, scan, reset check |
| rtl/ | Verilog: common wrappers, engine partition, top level |
| sim/ | simulation models of the SRAMs and the clock gate |
| tb/ | the top-level testbench and the development benches |
| model/ | bit-true reference model, double-precision reference, case generator, Murphi models |
| tests/ | generated test cases, model-check traces, scan and reset check benches |
| flow/ | constraints, ORFS configurations, the project's own Tcl stages, scan scripts |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table, run records, layout pictures, report excerpts |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts ($FLOW_HOME) with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, Rumur (for `make model`), and the `signoff` command, which is the project's sign-off.
