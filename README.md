# Ijiraq-IDWT

Ijiraq-IDWT is the inverse 9/7 wavelet and colour reconstruction block of a DCI JPEG 2000 decoder. It takes the decoded code-block coefficients of a 2K or 4K codestream (12-bit XYZ, irreversible 9/7, up to six levels) on four 64-bit AXI4-Stream ports, stages them in 24 SRAM banks, and reconstructs the pixels in four identical engine partitions, each of which owns a 64-column stripe of a 256-column window. The pixels leave two at a time on one 72-bit AXI4-Stream port in their own clock domain. The target is ASAP7 at 1.06 GHz (943 ps), with 49 SRAMs: 24 staging banks and a step table at the top, and six line memories in each engine.

![Placed top level](runs/ijiraq_idwt_place.png)

The picture is the placed top ijiraq_idwt from run T3 (663.12 x 498.96 um): the 24 staging banks in three column pairs west of the trunk, the read root and step table in the crossing channel, and the four engines stacked in the east column as hard blocks.

## Targets and results

Nothing is signed off yet. Neither level has a completed detailed route, so there is no GDS and no full sign-off run. Each figure below names its run, and runs/runs.csv gives the commit of each run (from 4f3d8cd to 751ed56 for the figures here). Timing is at SS (0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty, and hold at FF with 8 ps. Figures at placement use ideal clocks, and figures before detailed routing rest on estimated parasitics and on the memories' typical views, so they are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, 4K interior window, six levels | at least 802 pixels per 1000 core cycles | 881 | testbench workload, sign-off mutants_better | met |
| Testbench | every run passes | 12 of 12 runs pass in 27.7 s | sign-off mutants_better | met |
| Coverage | 90% of lines and branches | 98.1% of lines, 97.3% of branches | sign-off mutants_better | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 17 of 20 | sign-off mutants_better | met |
| Error against double-precision 9/7 | bounded in doc/precision.rst | 5.61 LSB max, 0.673 LSB RMS | model/precision.py | bounded |
| Engine setup, 943 ps | slack of at least 0 | +7.9 ps at placement with scan, -9.9 ps after the clock tree, -57.6 ps at global route | E3, E3d, E4c | open |
| Engine hold | slack of at least 0 at FF | +2.8 ps at global route (+6.5 ps at SS) | E4c | met at global route |
| Top setup, 943 ps | slack of at least 0 | +7.7 ps at placement, -228.4 ps after the clock tree, -397.2 ps at global route | T3, T3c, T3g | open |
| Top hold | slack of at least 0 at FF | -124.0 ps at global route | T3g | open |
| Global-route overflow | none before detailed routing | 0 at both levels | E4c, T3g | met |
| Routing markers | none | engine not routed in detail; top 25,036 after the first pass of a capped run that stopped without a database | T3r | open |
| Engine utilization | 48% of the free area | 48.7% at placement, 54.2% at global route after about 9,400 hold buffers | E3, E4c | open |
| Plain channels between engines | at most 12 um | 4.32 um | T3, floorplan check | met |
| SLVT | at most 35% of cells | 22.1% engine, 24.4% top | E4c, T3 | met so far |
| Outline | 4:3 landscape | 663.12 x 498.96 um (1.329) | T3 | met |
| Pin sides | ingress west, egress east | as placed, floorplan check passes | T3 | met |
| Layers | M1 to M5 in the engine, M1 to M7 at the top, M8 and M9 for power | set in the flow, floorplan check passes | E3, T3 | met so far |
| Static IR drop | at most 3% per rail (2.5% top, 0.5% engine) | not run | | open |
| Cells, all | about 122,000 | 475,464 placed (4 x 98,039 + 83,308) | E3, T3 | planned size corrected |
| Engine size check | at most 1.5 times the planned 52,000 | 92,836 synthesized, buffers and ties aside | sign-off engine_function | open |
| Scan | full scan, chains per clock domain | 4 engine chains of 4,948 flops, 20 top chains; shift simulation passes on the placed netlists | E3, T3 | met so far |
| Early sign-off (constraints, taps) | passes | PARTIAL, every judged item passed at both levels | CI on 751ed56, top rerun on 1d3a29b | met |

## Status

Closed: the specification (doc/), the bit-true reference model with its error bound, the staging protocol model check (two Murphi models, no error, no deadlock), the full-size RTL with all 49 SRAMs, the self-checking testbench with its throughput figure, coverage and mutants, the four-state reset check, scan inserted and stitched by the placement flow at both levels, constraints for both modes at both levels, both levels placed on designed floorplans and taken through their clock trees and global routes with no overflow, and CI.

Open, each with its reason in signoff/pending:

- Detailed routing has not been started at the engine, because setup at global route (run E4c) misses by 57.6 ps in lane 2's vertical multiplier. The routed clock wires of a gated subtree put the launch clock 78 ps after the capture clock there, so the fix belongs in the tree (runs/idwt_engine_route.rst).
- The top misses setup by 397.2 ps and hold by 124.0 ps at global route (run T3g), and its capped detailed route (run T3r) stopped with 25,036 markers after its first pass. The presence bits, which the placement's M6 and M7 wire estimate passed, were routed on M2 to M5; the engines' scan outputs are slow across the engine column; and the top's register tree, balanced at SS, lands about 190 ps late at FF (runs/ijiraq_idwt_route.rst).
- The engine's utilization grows from 48.7% at placement (E3) to 54.2% at global route (E4c), mainly from hold buffers.
- GDS, the engine's timing views from its routed layout, extracted parasitics, power, IR drop, the full sign-off runs, flat timing and the final-stage design checks have not been run. The project's own checks for them exist (doc/signoff.rst) and were tried on the placed and clock-tree databases (flat timing there: setup -716.0 ps at SS, hold -116.8 ps at FF, estimated parasitics).
- The cell counts are 3.8 times the estimate at the engine (98,039 in E3) and 4.6 times at the top (83,308 in T3), and the engine fails the sign-off size check (92,836 against 78,000, sign-off run engine_function). The locked planned sizes (52,000 and 36,000) are twice the requirements' estimates.
- The RTL is not frozen yet.

Known weaknesses: the 24-bit lane saturates at level 6 for the worst-case image (a 25-bit lane would fix it), isolated full-amplitude band impulses saturate some stored fields, frames so short that a level has one-sample columns deviate from the standard (not DCI sizes), the egress-reset drop rule is per engine, so an engine already in the next window loses that window's stripe, and five mutants survive that change nothing the ports can show (a store enable during a stall phase that never occurs, a reset value loaded before use, a clock gate enable whose register reloads the same value, a lookup register that is read only after a real pick, and job counts written a state later but before they are read).

## Test

CI runs this command from the repository root:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top, and beside it a quick placement of the engine (global placement without timing, scan stitching, design-rule repair and legalization, in build/ci_flow), the floorplan and scan check on it, and `signoff run --early` on the placed engine and on the synthesized top. The quick placement holds the constraints, floorplan and chains to their targets; timing at placement comes from the full stage, `make engine-place`. A clean run of .ci/run took 862 s on this machine (commit 751ed56). Other targets: `make bench`, `make model` (the Murphi models, outside CI), `make xcheck` (the four-state reset check), `make cases` (regenerates tests/cases/ from the model), `make engine-place`, `make top-place`, the back-end stages (`make engine-cts`, `engine-grt`, `engine-route`, `engine-final`, `engine-views`, `top-cts`, `top-grt`, `top-route`, `top-final`), and `make signoff`, which builds both levels to GDS and runs the sign-off and the project's own checks (doc/signoff.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, precision, model check, scan, reset check, sign-off |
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
