Scan
====

Ijiraq-IDWT is full scan. Every register of both levels is a mux-D scan flop in a chain of its own clock domain, apart from the few synchronizer flops listed under Registers left out. The chains are inserted by the project's own OpenROAD scripts on the database, after synthesis, and are shifted at 10 ns on core_clk and egress_clk in shift mode (scan_en = 1, test_mode = 1).

Chains
------

The ports fix the number of chains. Each engine has four core_clk chains. The top has three chains of its own core_clk registers and one of its egress_clk registers, and passes chains 0 to 15 through the engines as the RTL connects them, with chain 4k + i of the top being chain i of u_engine{k}.

.. list-table:: Chains of the current RTL
   :header-rows: 1

   * - Top chain
     - Level
     - Clock
     - Flops
   * - 0 to 15
     - idwt_engine (chains 0 to 3 of each copy)
     - core_clk
     - 4,948 each
   * - 16, 17, 18
     - ijiraq_idwt
     - core_clk
     - 4,623, 4,624, 4,624
   * - 19
     - ijiraq_idwt
     - egress_clk
     - 109

The lengths come from the flow's placement of the current RTL (19,792 scan flops an engine, 13,980 at the top, the two spare flops included), as written to build/flow/LEVEL/scan_chains.txt. They follow the RTL, so the chain list that stitching writes is the reference for each build. A full load takes 4,948 shift cycles, 49.5 us at 10 ns.

The chains of one domain differ in length by one flop at most. The egress chain is much shorter than the others because the egress domain holds only the FIFO's read side and the egress port, and chains never mix clocks, so no lock-up latches are needed.

Inversion
---------

ASAP7 offers only one scan flop with a rising-edge clock, SDFHx1 to SDFHx4, and it has a QN output only. Each stage therefore inverts: a chain of n flops returns the bit shifted in n cycles earlier, inverted when n is odd. In functional mode the swap changes nothing, because SDFH with SE low stores D and drives QN exactly as DFFHQN does. Pattern generation must take the parity of each flop's position into account, using the order in the chain list.

Insertion
---------

Synthesis maps every register to DFFHQNx1 to DFFHQNx3 (DFFHQx4, which has no scan twin, is a don't-use cell). Two scripts then build the chains on the database in memory. The flow sources them as hooks, and each prints what it did, with lines that start with ``scan:``.

.. list-table::
   :header-rows: 1

   * - Script
     - When
     - What it does
   * - flow/scan/replace_flops.tcl
     - After the floorplan, before global placement
     - Rebuilds each DFFHQNx{n} of drive n and threshold flavour L, R or SL as the SDFHx{n} of the same drive and flavour, under the same name, on the same nets. SE goes to the scan_en net. SI is held on the scan_en net as well until stitching, which needs no tie cells and adds no net that placement sees.
   * - flow/scan/stitch_chains.tcl
     - After global placement, before the first buffering or repair
     - Orders each chain by location, connects SI of each flop to the QN net of the one before, drives the first SI from scan_in and replaces the RTL's tie on scan_out with the last QN. It then walks every chain back from scan_out to check it and writes the chain list.

Both scripts expect a database linked flat, as the flow reads its netlist. In the flow's placement script the replacement goes right after the database and constraints are read, and the stitching right after ``global_placement``:

.. code-block:: tcl

   source $::env(IDWT_ROOT)/flow/scan/replace_flops.tcl
   global_placement ...
   set ::scan_chain_file $build/$level/scan_chains.txt
   source $::env(IDWT_ROOT)/flow/scan/stitch_chains.tcl

Any spare flops that the flow creates must exist before stitching, so that they join a chain. Output ports are not buffered by the scripts, so the flow's port buffering must follow stitching.

.. list-table:: Settings (Tcl global variables)
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - scan_enable_port
     - scan_en
     - Port that drives SE
   * - scan_keep_out
     - empty
     - Glob patterns of flops to leave unscanned, besides the synchronizer first stages
   * - scan_chains
     - ``core_clk {0 1 2 3}`` in the engine, ``core_clk {16 17 18} egress_clk {19}`` at the top
     - For each clock port, the chain numbers (scan port bits) of its chains, from west to east
   * - scan_in_port, scan_out_port
     - scan_in, scan_out
     - Scan port buses
   * - scan_chain_file
     - scan_chains.txt
     - Chain list, one line per chain: number, clock, length, first flop, last flop

The chain list is the input of the shift check below.

Order
-----

Each flop's clock is traced from its CLK pin back through clock gates, buffers and inverters to a clock port, and the flops are grouped by that port. A domain's flops are cut by x into as many stripes of equal count as the domain has chains, and the lowest listed chain takes the westmost stripe. Each stripe is walked as a serpentine of horizontal bands, starting with the band nearest the chain's scan_in pin (north at both levels) and running so that the last band ends on the side of its scan_out pin. The band height is sqrt(3A/n), rounded to whole rows, for n flops in a stripe of area A, which keeps both the runs along a band and the steps between bands short. In the current engine the bands are 1.9 to 2.7 um high and the chains measure 1.2 to 1.8 um from flop to flop.

A flop behind a clock gate is chained like any other, because every gate's test enable is scan_en and passes the clock in shift mode. Gated and free branches of the tree can have different insertion delays, so the flow must repair hold on the shift paths, which it sees because its constraints leave scan_en free.

Registers left out
------------------

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Reason
   * - Both flops of each reset synchronizer (idwt_reset_sync)
     - 6 at the top
     - They have an asynchronous reset (DFFASRHQNx1), and no ASAP7 scan flop has one. test_mode bypasses them, so the tester drives the resets directly.
   * - The first stage of each pointer synchronizer and reset crossing (idwt_sync2, stage1, also inside idwt_reset_cross)
     - 10 at the top
     - A scan path into or out of the first stage would add a source or a load to the clock-domain crossing, and a chain that ends there fails the crossing check.
   * - SRAMs
     - 49
     - Not scanned.

Stitching can never end a chain on a synchronizer's first stage, because those flops are in no chain. The replacement finds them by structure, as flops whose D comes through buffers and inverters only from a flop of the other clock, and lists each one it leaves out. Their second stages are scanned.

Cost
----

SDFHx1 takes 0.3645 um2 against 0.2916 um2 for DFFHQNx1. The swap adds 1,386 um2 to each engine and 929 um2 to the top, 10.4% and 9.6% of the synthesized standard-cell area, which the engine floorplan already allows for when it sizes the core. At the slow corner (SS, LVT) the setup time at D rises by about 12 ps (16.5 to 28.2 ps on the engine's worst path) and the mean clock-to-QN by 1.8 ps (53.6 to 55.4 ps), so a register-to-register path loses about 13 ps. On the engine's netlist before placement, with ideal clocks, the worst setup slack fell from 128.3 to 115.0 ps.

Shift check
-----------

scripts/scan_shift_check.py simulates a shift through every chain of a stitched netlist. It builds the cell models from the ASAP7 Liberty functions with Yosys, takes the clock gate model from tests/scan/scan_icg.v and the memory models from sim/, and runs the testbench tests/scan/scan_shift_tb.v in Verilator (or Icarus with ``--simulator icarus``). The testbench holds scan_en and test_mode at 1 and both resets released, clocks both domains at 10 ns, and shifts a different pseudo-random pattern into each chain for its length plus 256 cycles. It then checks that each chain returns its pattern exactly its listed length later, inverted when that length is odd. A chain that fails is reported with the delay and polarity that its output does show, or with none when no delay fits.

Run it on each level's flat netlist, written by ``write_verilog`` after stitching or at the end of the flow. At the top, each engine stands as a shift register of its four chains' lengths, with an inversion at every stage, built from the engine's chain list. The engine's own netlist is checked separately, so the top run checks the top's chains and the connections of chains 0 to 15 through it:

.. code-block:: sh

   python3 scripts/scan_shift_check.py --top idwt_engine \
     --netlist build/flow/idwt_engine/NETLIST.v --chains build/flow/idwt_engine/scan_chains.txt
   python3 scripts/scan_shift_check.py --top ijiraq_idwt \
     --netlist build/flow/ijiraq_idwt/NETLIST.v --chains build/flow/ijiraq_idwt/scan_chains.txt \
     --engine-chains build/flow/idwt_engine/scan_chains.txt

The check prints one line for each chain and ends with ``SCAN PASS`` or ``SCAN FAIL``, and its exit status is nonzero on a failure. Its work files are in build/scan_check/LEVEL unless ``--out`` names another folder. Each level takes 3 to 6 minutes in Verilator, most of it in the build. Icarus took 13 minutes on the top, and it also fails a chain whose output is still unknown after the flush.

.. list-table:: Results on the current RTL (plain global placement)
   :header-rows: 1

   * - Netlist
     - Result
   * - idwt_engine
     - SCAN PASS, 4 chains
   * - ijiraq_idwt
     - SCAN PASS, 20 chains, in Verilator and in Icarus
   * - idwt_engine with the SI of one flop of chain 1 tied low
     - SCAN FAIL: chain 1, no length fits its output
   * - ijiraq_idwt with scan_out[17] and scan_out[18] swapped
     - SCAN FAIL: chains 17 and 18, no length fits their outputs
