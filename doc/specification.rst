Ijiraq-IDWT specification
=========================

Ijiraq-IDWT reconstructs 12-bit XYZ pixels from the dequantization-ready code-block coefficients of a DCI 2K or 4K JPEG 2000 codestream coded with the irreversible 9/7 wavelet and up to six decomposition levels. Four ingress ports fill a staging memory, a scheduler reads the staged coefficients in the order that the engines consume them, and four identical engines each reconstruct a 64-column stripe of a 256-column window. The engines' pixels are merged onto one egress port in the egress clock domain. You will find the port and packet formats, the arrival contract and the behaviour at the ports in the interface document.

Block diagram
-------------

Data flows from west to east through the units below. All of them run on core_clk except the read side of the egress FIFO and the egress port, which run on egress_clk.

.. list-table:: Units in data-flow order
   :header-rows: 1

   * - Unit
     - Placed in
     - Function
   * - Ingress
     - Top, west strip
     - Four AXI4-Stream ports. Each port decodes packet headers, assembles four data beats into one quad in a double buffer, drops the quads outside the window's range and requests one staging write for each quad it keeps. Configuration packets set the frame geometry and write the step table.
   * - Staging
     - Top, bank field
     - 24 banks that hold the ring regions, and the presence bits of every region, ring row and block column.
   * - Scheduler and arbiter
     - Top, read root
     - One stream for each engine, in the order in which that engine consumes its quads. At most one read and one write to another bank are granted in a cycle.
   * - Read path
     - Top and engine
     - Four register stages from the bank to the engine's input register.
   * - Engines
     - Four partitions
     - Input buffer of four words, dequantizer, three lifting lanes with their line memories, inverse ICT with rounding and clamp, output queue.
   * - Merge
     - Top, east strip
     - Takes pixel pairs from the four engines round-robin.
   * - Egress FIFO
     - Top, east strip
     - Carries beats from core_clk to egress_clk, with Gray-coded pointers and two-stage synchronizers.
   * - Egress
     - Top, east strip
     - Output register of the egress port, two pixels a beat.

The scheduler matches each read to the engine's capture by position, so the latency from the bank's clock edge to the engine's input register is fixed at four cycles.

.. list-table:: Read path
   :header-rows: 1

   * - Stage
     - Register
     - Placed in
   * - 1
     - 8:1 mux of the column pair's banks
     - Pair channel, at the crossing channel
   * - 2
     - 3:1 mux of the three column pairs
     - Read root
   * - 3
     - One register for each pair of engines
     - Trunk
   * - 4
     - Engine input register
     - Engine, west edge

The bus is physically broadcast to all four engines, and stg_tag names the one engine that captures the word. The step of the word's band is read from the step table in step with the staging read and travels with the word. Read and write grants leave the arbiter at the read root and reach the banks through pipelines of equal depth, so a bank conflict is decided once. The pair channels only decode the grants.

All levels share the lanes by interleaving, as in "Efficient VLSI Architecture for 2-D Inverse Discrete Wavelet Transforms" (Yu and Chen), section 2.2, and vertical filtering comes before horizontal filtering as in that section. The lanes use 9/7 lifting in place of that paper's filters, and the level order follows readiness (see Level selection) instead of a fixed schedule.

Notation
--------

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
   * - NL, D
     - Levels of the codestream and finest levels discarded (configuration)
   * - L = NL - D
     - Levels that the engines synthesize. Effective level j = 1..L is codestream level k = j + D
   * - W, H
     - Codestream width and height
   * - We = W >> D
     - Width of the output image, a multiple of 256
   * - h(j)
     - Height of LL at effective level j: ceil(H / 2^(j+D)). h(0) is the output image height, ceil(H / 2^D)
   * - hL(j), hH(j)
     - Heights of the vertically low (LL, HL) and high (LH, HH) bands of level j: hL(j) = h(j), hH(j) = h(j-1) - h(j)
   * - Wb(j)
     - Width of every band of level j: We >> j
   * - w, e
     - Window 0..We/256 - 1 and engine 0..3. Engine e of window w owns output columns 256w + 64e to 256w + 64e + 63

Windows are processed left to right, each over the full image height, from the configuration's first_window to the last.

Fixed-point formats
-------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Coefficient
     - 16-bit two's complement integer
   * - Step
     - 28-bit unsigned, 16 fractional bits
   * - Lane value
     - 25-bit two's complement, 6 fractional bits. Every result saturates to this range
   * - Lifting constants
     - 16-bit two's complement, 14 fractional bits: ALPHA = -25987, BETA = -868, GAMMA = 14466, DELTA = 7266
   * - Line memory field
     - 16-bit two's complement, the lane value shifted right by the field's storage shift with rounding
   * - ICT constants
     - 14 fractional bits: CR_R = 22970, CB_G = 5638, CR_G = 11700, CB_B = 29032
   * - Pixel
     - 12-bit unsigned

Rounding shift: rsh(v, s) = (v + 2^(s-1)) >> s with an arithmetic shift, and rsh(v, 0) = v. sat25 and sat16 clamp to the two's complement range of 25 and 16 bits.

Dequantizer: value = sat25(rsh(coefficient x step, 10)).

Lifting update with constant C: x' = sat25(x - rsh(C x (a + b), 14)), where a + b is formed exactly (26 bits).

Storage: a lane value v is stored as sat16(rsh(v, S)) and read back as the stored field shifted left by S. S depends on the memory, the effective level, the column type and the field, as the tables below give it. Because the K gains of every later synthesis step are folded into the step table, the lane values of level j are about K^(2(j-1)) times the true values (7.9 times at j = 6), so the coarser levels need larger shifts. Each shift is the smallest for which the worst 12-bit image uses at most 87.5% of the field. The precision document derives them and gives the error against a double-precision 9/7 synthesis.

.. list-table:: State memory shifts, fields Hi[n], e1[n], o1[n-1], e2[n-1]
   :header-rows: 1

   * - Column type
     - j = 1
     - j = 2
     - j = 3
     - j = 4
     - j = 5
     - j = 6
   * - L
     - 5 4 6 4
     - 5 5 6 4
     - 6 5 7 5
     - 6 6 7 6
     - 7 7 8 6
     - 7 7 9 7
   * - H
     - 5 5 6 4
     - 5 5 7 5
     - 6 6 7 5
     - 6 6 8 6
     - 7 7 8 6
     - 8 7 9 7

.. list-table:: LL row memory shifts, by the level j that writes LL(j-1)
   :header-rows: 1

   * - j = 2
     - j = 3
     - j = 4
     - j = 5
     - j = 6
   * - 4
     - 5
     - 5
     - 6
     - 6

The four lines of an LL word share one shift, and level j-1 reads the word back with the shift of the level that wrote it.

9/7 synthesis by lifting
------------------------

The K scaling of the standard's synthesis is folded into the step table (interface document), so the lanes run only the four lifting steps. One-dimensional synthesis of a signal with low samples Lo[n] (n < NLo) and high samples Hi[n] (n < NHi), NHi = NLo or NLo - 1, is a stream over pairs n = 0, 1, ..., NLo + 1. At pair n the four stages compute, in this order:

1. e1[n] = Lo[n] - DELTA x (Hm + Hn), if n < NLo. Hm = Hi[0] if n = 0, else Hi[n-1]. Hn = Hi[n] if n < NHi, else Hi[n-1].
2. o1[n-1] = Hi[n-1] - GAMMA x (e1[n-1] + En), if 1 <= n and n - 1 < NHi. En = e1[n] if n < NLo, else e1[n-1].
3. e2[n-1] = e1[n-1] - BETA x (Om + On), if 1 <= n and n - 1 < NLo. Om = o1[0] if n = 1, else o1[n-2]. On = o1[n-1] if n - 1 < NHi, else o1[n-2].
4. o2[n-2] = o1[n-2] - ALPHA x (e2[n-2] + Fn), if 2 <= n and n - 2 < NHi. Fn = e2[n-1] if n - 1 < NLo, else e2[n-2].

Each line "x - C x (a + b)" is the lifting update above. The outputs are y[2(n-2)] = e2[n-2] and y[2(n-2)+1] = o2[n-2], for the indices that exist (2(n-2) < NLo + NHi, 2(n-2)+1 < NLo + NHi). The boundary substitutions are the standard's whole-sample symmetric extension.

After pair n the stream keeps four values: Hi[n], e1[n], o1[n-1] and e2[n-1]. In the vertical direction these four values are the lifting state of one column, which is stored in the state memory between quad rows.

Vertical synthesis of level j runs down each column with NLo = hL(j) and NHi = hH(j). A column of the L type takes Lo from LL and Hi from LH. A column of the H type takes Lo from HL and Hi from HH. Its outputs are lines 0 to h(j-1) - 1 of the column.

Horizontal synthesis of level j runs along each output line of the vertical pass over the engine's band-column range [a, b) of level j (see Column ranges), as a signal of its own with Lo[n] = L-column value at column a + n, Hi[n] = H-column value at column a + n, and NLo = NHi = b - a. It gives LL(j-1) columns 2a to 2b - 1. Where the range is cut by the neighbouring stripe rather than by the frame edge, the symmetric extension at the cut makes the outermost columns differ from the full-frame result. The support columns keep those columns out of the columns that are used.

Column ranges
-------------

Engine e of window w synthesizes, at level j, the band columns

* a(j) = max(0, 4 x floor((c0 / 2^j - 4) / 4)),
* b(j) = min(Wb(j), 4 x ceil((c1 / 2^j + 4) / 4)),

where c0 = 256w + 64e and c1 = c0 + 64. The range covers the stripe's columns at that level with at least four support columns on each side, rounded outward to whole quads and cut at the frame edges. G(j) = (b(j) - a(j)) / 4 quad columns are processed, 10, 6, 4, 3, 3 and 3 in the interior for j = 1 to 6. Of the output of level j, the LL(j-1) columns a(j-1) to b(j-1) - 1 are kept for level j-1. Of the output of level 1, the stripe's own columns c0 to c1 - 1 are sent to the egress.

Jobs
----

The engine works in jobs. Job q of level j processes vertical pairs n = 4q to 4q + 3 of every column in [a(j), b(j)), which is quad row q of the level's bands, and produces output lines 8q - 4 to 8q + 3 of LL(j-1) (those in 0..h(j-1) - 1). Level j has P(j) = ceil((hL(j) + 2) / 4) jobs. The last one or two pairs of a level carry no input and only complete the stream. A quad of band b and quad row q exists if 4q is less than the band's height (hL for LL and HL, hH for LH and HH). Quads that do not exist are neither staged nor sent.

A job runs through the quad columns g = 0..G(j) - 1 from left to right, and within a quad column through its four band columns. For each band column the lane runs the vertical stream of the L column and of the H column for the job's four pairs, which gives eight output lines of each, and then one horizontal pair step for each of those eight lines. After the last band column the lane runs two more horizontal pair steps, with no input, for each of the eight lines.

The level's state is reset at the start of a window: the first job of each level starts the vertical stream at n = 0. Within a job a lane keeps every value at the full lane width. At the end of each job the four state values of every column are written to the state memory with the storage shift, and the next job of the level reads them back, so the stored precision is part of the result. The output of level j > 1 that is kept for level j-1 is stored in the LL row memory with its storage shift and read back by level j-1. The LL band of level L comes straight from the dequantizer, and the output of level 1 goes to the inverse ICT at full width.

Level selection
---------------

At the end of each job the engine selects the next job as the first job nq(j) of the coarsest level j that is ready. A level is ready when all of these hold:

* nq(j) < P(j).
* Its LL input exists: j = L, or level j+1 has finished (nq(j+1) = P(j+1)), or nq(j+1) > ceil(nq(j) / 2). Job q of level j+1 writes LL(j) quad rows 2q - 1 and 2q.
* Its LL output has room: j = 1, or nq(j-1) >= 2 nq(j) - 1. The LL row memory holds two quad rows of each level, so job q may only overwrite quad rows 2q - 3 and 2q - 2 once level j-1 has consumed them.

This order depends only on the geometry, never on the arrival times of data or on the egress. The scheduler at the top computes the same sequence for each engine and issues that engine's quads in exactly the order in which the engine consumes them: for each job, for g = 0..G(j) - 1, for component c = 0, 1, 2, for band LL (only when j = L), HL, LH, HH, each quad that exists. A window ends when every level has finished, and the next window starts with its first job. A frame ends after its last window.

Output order
------------

Each engine sends the pixel pairs of its stripe in the order of the level-1 jobs. Within a job the pairs come by column pair from left to right, and within a column pair by line from top to bottom. Only lines 0..h(0) - 1 are sent.

Inverse ICT
-----------

For each pixel, with Y0, Y1 and Y2 the level-1 outputs of components 0, 1 and 2 (lane values, 6 fractional bits):

* R0 = Y0 + rsh(CR_R x Y2, 14)
* R1 = Y0 - rsh(CB_G x Y1 + CR_G x Y2, 14)
* R2 = Y0 + rsh(CB_B x Y1, 14)
* pixel i = clamp(rsh(Ri, 6) + 2048, 0, 4095)

The sums and products are formed exactly.

Staging
-------

The staging memory is 24 banks of 256 words of 256 bits (fakeram7_256x256). A word holds one quad, four rows by four columns, in the order row 0 columns 0..3 in bits 63:0 (column 0 in bits 15:0), then rows 1, 2 and 3.

For each component, effective level and band there is a ring region of RQ(j) quad rows by QC(j) quad columns. QC(j) is the window's quad-column count at level j, the union of its engines' ranges: 34, 18, 10, 6, 4 and 3 for j = 1 to 6. RQ(j) is 9 for j = 1, 10 for j = 2 and 8 otherwise. Regions are laid out from word 0 in the order j = 1..L, component 0..2, band HL, LH, HH. The three LL regions of level L (components 0, 1, 2) follow the last region of level L. A region is always QC(j) quad columns wide, also in edge windows where fewer columns are used. The word with global address A lies in bank A mod 24 at row floor(A / 24).

A slot is 64 words, which is one 32 x 32 code-block, and the 24 banks hold 96 slots (6,144 words). Eight quad rows are one block row, so RQ(j) = 8 is the least depth with which a job can read its quad row while the upstream fills the rest of the block row. The spare slots deepen the level-1 rings by one quad row and the level-2 rings by two, so the upstream can run further ahead at the two busiest levels.

.. list-table:: Ring regions for L = 6
   :header-rows: 1

   * - j
     - QC
     - RQ
     - Regions
     - Words
     - Slots
     - Words with RQ = 8
     - Slots with RQ = 8
   * - 1
     - 34
     - 9
     - 9
     - 2754
     - 43.03
     - 2448
     - 38.25
   * - 2
     - 18
     - 10
     - 9
     - 1620
     - 25.31
     - 1296
     - 20.25
   * - 3
     - 10
     - 8
     - 9
     - 720
     - 11.25
     - 720
     - 11.25
   * - 4
     - 6
     - 8
     - 9
     - 432
     - 6.75
     - 432
     - 6.75
   * - 5
     - 4
     - 8
     - 9
     - 288
     - 4.50
     - 288
     - 4.50
   * - 6
     - 3
     - 8
     - 12
     - 288
     - 4.50
     - 288
     - 4.50
   * - Total
     -
     -
     - 57
     - 6102
     - 95.34
     - 5472
     - 85.50

Words are QC x RQ x Regions, and a level has nine regions (three components by HL, LH and HH) plus three LL regions at j = L. The total is 6,102 of the 6,144 words, or 95.3 of the 96 slots. Rings of one block row at every level would need 85.5 slots. For L < 6 the coarsest level also carries LL and the total is smaller.

Within a region, quad row q of window w lies in ring row q mod RQ(j), and absolute quad column x at column offset x - x0(j, w), where x0(j, w) is the window's first quad column at level j.

Presence is tracked for each region, ring row and block column (the eight quad columns of one code-block). A stripe is admitted at its header when its ring row is free, that is, when every engine has finished the job that read the row's previous quad row. At a window change the ring row is free once every engine has finished the old window at that level. The ingress writes the quads of the stripe that fall in the window's range and drops the rest. Once the last of them is written, the stripe's presence bit is set. A ring row's presence bits are cleared when every engine has finished the job that reads it. An engine counts as finished with a job on the edge on which its last read of the job issues. A read of quad row q passes the presence check only when the bit is set and every engine has finished the ring row's previous quad row (q - RQ(j)), the same condition that admits the stripe. Without the second condition an engine that runs RQ(j) quad rows ahead of another would read the previous quad row's data, which the staging message model showed. A frame change counts as a window change for releasing ring rows, and the scheduler starts a frame's reads only after its configuration is applied. A configuration is applied when the last beat of its packet has been transferred: the configuration unit writes the step table beat by beat, then sets the geometry and, a cycle later, the frame number, and from then on a stripe whose header carries that frame number can be admitted. Before that a stripe of the frame can have its header and at most its first eight data beats transferred into the port's quad buffers. A configuration packet is taken when it is the first after a reset, or when its frame number is the current frame plus one and the current frame's last read has issued.

The scheduler issues at most one read per cycle, round-robin among the engines that have a credit and whose next quad is present. The arbiter grants that read and at most one waiting write to a different bank in the same cycle. A read wins a bank over a write. The read data reaches the engine's input register four cycles after the bank's clock edge, and the step of the word's band is read from the step table in step with it.

Engine partition
----------------

The engine idwt_engine is hardened once and placed four times (u_engine0 to u_engine3). It has no parameters. Its position is the engine_id port, tied at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - core_clk
     - 1
     - in
     - Core clock
   * - core_rst_n
     - 1
     - in
     - Synchronous reset, active low, already synchronized at the top
   * - engine_id
     - 2
     - in
     - Engine number e
   * - stg_valid
     - 1
     - in
     - A staging word is on the bus
   * - stg_data
     - 256
     - in
     - Quad, in the staging word format
   * - stg_step
     - 28
     - in
     - Step of the word's band
   * - stg_tag
     - 3
     - in
     - [1:0] destination engine, [2] first word of a frame for this engine
   * - stg_credit
     - 1
     - out
     - One-cycle pulse for each input buffer entry freed
   * - cfg_levels
     - 3
     - in
     - NL
   * - cfg_discard
     - 2
     - in
     - D
   * - cfg_width
     - 5
     - in
     - W / 256
   * - cfg_height
     - 12
     - in
     - H
   * - cfg_first_window
     - 4
     - in
     - First window of the frame
   * - pix_valid
     - 1
     - out
     - A pixel pair is offered
   * - pix_data
     - 72
     - out
     - Pixel pair, in the egress beat format
   * - pix_tag
     - 25
     - out
     - [11:0] column of the left pixel, [23:12] line, [24] last pair of the engine's stripe in this window
   * - pix_ready
     - 1
     - in
     - The merge takes the pair
   * - scan_en
     - 1
     - in
     - Scan enable
   * - test_mode
     - 1
     - in
     - Test mode
   * - scan_in
     - 4
     - in
     - Scan chain inputs
   * - scan_out
     - 4
     - out
     - Scan chain outputs

The engine captures a word when stg_valid is high and stg_tag[1:0] equals engine_id. It holds at most four words in its input buffer. The top starts with four credits for each engine and never sends a word without one. The cfg ports are sampled when the first word of a frame (stg_tag[2]) is captured, and hold for the whole frame in the engine.

The engine has three lanes, one for each component, which run the same job in lockstep, so that the inverse ICT receives the three components of a pixel together. A lane holds a vertical and a horizontal lifting unit, each with one constant multiplier in a two-stage pipeline that is shared between two independent streams (the L and H columns in the vertical unit, pairs of lines in the horizontal unit), so each unit completes one pair step every four cycles. Each lane has two line memories (fakeram_256x64). The state memory holds the four state values of every column of every level (words of four 16-bit fields: Hi[n], e1[n], o1[n-1], e2[n-1] in bits 15:0 up to 63:48). The LL row memory holds two quad rows of LL(j) for every level j < L (words of four lines of one column, line 0 in bits 15:0).

Egress merge
------------

The merge takes pixel pairs from the four engines round-robin. It chooses the next engine a cycle ahead, never the engine that it serves in the current cycle, and only while the FIFO has room for the pairs on their way, except for an engine whose pairs it drops after an egress reset (Resets). TLAST is set on the pair that completes a window, which is the last of the four engines' stripe-last pairs (pix_tag[24]) of that window.

Engines reach the merge at different times, so the merge counts, for each engine, the stripes that it has ended from the current window on (0 to 3). A pair of an engine that has ended n stripes belongs to the window n after the current one, and a pair that is lost marks that window, which then ends without TLAST. When an engine that has ended none takes its stripe's last pair while every other engine has ended at least one, the current window is complete, and every count falls by one.

An engine can begin the window three after the current one only when the engine that holds the current window open has issued every read of the two windows in between, because a window's ring rows are free only once every engine has finished the old window at that level (Staging). That engine would then hold both windows' pairs behind its unfinished stripe, at least 64 pairs since a stripe has at least one line of 32 pairs, but it holds at most its output queue (16 pairs) and the pairs of its current job that its lanes have not yet emitted. The merge therefore keeps loss marks for the windows zero, one and two after the current one. The bound rests on a lane holding fewer than 49 pairs of a job after the job's last read, which is not proved. The testbench checks it at the egress port, where the beats come in the merge's order, and in trial runs with one-line windows after long ones no engine ended more than two stripes ahead (run ST1, runs/egress_merge.rst).

Memories
--------

The design has 49 SRAM macros from the ASAP7 kit, each behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
     - Words used
   * - Staging bank
     - fakeram7_256x256
     - 24
     - Quads of the ring regions, four slots of 64 words a bank
     - 6,102 of 6,144 over all banks (rows 0 to 254)
   * - Step table
     - fakeram7_64x28
     - 1
     - Step of each component, level and band
     - 57 of 64
   * - State memory
     - fakeram_256x64
     - 12 (three an engine)
     - Lifting state of every column of every level, one lane
     - 232 of 256
   * - LL row memory
     - fakeram_256x64
     - 12 (three an engine)
     - Two quad rows of LL(j) for j < L, one lane
     - 208 of 256

A state memory needs one word for each L column and one for each H column, so a lane uses 2 x (sum of b(j) - a(j) over j = 1..L) words. In the interior that is 2 x (40 + 24 + 16 + 12 + 12 + 12) = 232. An LL row memory needs two words (two quad rows) for each kept column of LL(j), j = 1..L-1, which is 2 x (40 + 24 + 16 + 12 + 12) = 208. Ranges cut at a frame edge only need fewer words. Each line memory is read once and written once per quad column, on alternate cycles of its single port.

Throughput
----------

Each lifting unit of a lane completes one pair step every four cycles. In a job of level j, each of the 4G(j) band columns needs eight vertical pair steps (four pairs of the L column and four of the H column) and eight horizontal pair steps (one for each of the job's eight lines). The job then closes with two horizontal pair steps for each line. The horizontal unit therefore sets the pace at 8 (4G(j) + 2) pair steps, or 32 (4G(j) + 2) cycles a job, while the vertical unit needs 128 G(j) cycles. An interior level-1 job has 320 vertical and 336 horizontal pair steps and takes 1,344 cycles for eight lines of 64 pixels.

.. list-table:: Work of one engine over an interior window of a 4K six-level frame (H = 2160)
   :header-rows: 1

   * - j
     - G(j)
     - P(j)
     - Cycles a job
     - Cycles
     - Share
     - Ratio to level j-1
   * - 1
     - 10
     - 271
     - 1,344
     - 364,224
     - 66.9%
     -
   * - 2
     - 6
     - 136
     - 832
     - 113,152
     - 20.8%
     - 0.311
   * - 3
     - 4
     - 68
     - 576
     - 39,168
     - 7.2%
     - 0.346
   * - 4
     - 3
     - 35
     - 448
     - 15,680
     - 2.9%
     - 0.400
   * - 5
     - 3
     - 18
     - 448
     - 8,064
     - 1.5%
     - 0.514
   * - 6
     - 3
     - 9
     - 448
     - 4,032
     - 0.7%
     - 0.500
   * - Total
     -
     - 537
     -
     - 544,320
     - 100%
     -

Because of the support columns and the closing pair steps, a level takes 0.31 to 0.51 of the next finer level's time, not a quarter. For that reason the level order follows readiness and not a fixed schedule.

An engine delivers 64 x 2160 = 138,240 pixels in 544,320 cycles, which is 0.254 pixels per cycle, and the four engines together deliver 1.016. The table below sets this against the need and the egress limit.

.. list-table::
   :header-rows: 1

   * - Rate
     - Derivation
     - Pixels per core cycle
   * - Need
     - 4K stereo at 48 fps per eye: 4096 x 2160 x 96 = 849.3 Mpixel/s at 1.06 GHz
     - 0.801
   * - Engines
     - Four engines at 138,240 pixels per 544,320 cycles
     - 1.016
   * - Egress limit
     - 594 MHz x 2 pixels a beat = 1,188 Mpixel/s at 1.06 GHz
     - 1.121

The engines' rate is 27% above the need and 9% below the egress limit, so the egress port keeps up with the engines while m_axis_tready is high. The figure leaves out the pipeline fill at each job change. A fill of one band column (32 cycles) on every job would lower it to 0.985. The staging bus carries at most 35,937 reads per engine in such a window, nine quads per quad column and three more per quad column of level L for LL, which occupies 26% of its cycles.

The rate must be at least 802 pixels per 1,000 core_clk cycles over a whole 4K interior window with six levels, from its first ingress transfer to the beat that completes the window. Over a few block rows early in a window it depends on the arrival and can fall to about 770, so the figure of the workload's shorter interval (lines 64 to 191) holds for the arrival of its own case only. The testbench's workload run measures that interval and prints the result as ``FIGURE pixels_per_kcycle N``, the pixels sent per 1,000 core_clk cycles. ``make window-rate`` measures the whole window, once for each port that takes the first stripe, and fails below 802. It gives 956 to 972 (runs/throughput_window.rst).

Size
----

The requirements estimated about 26,000 cells per engine and 18,000 at the top, 122,000 in all. The synthesized design is about 4.6 times that. Most of the difference follows from decisions recorded above: three lanes per engine in place of two, one per component in lockstep; two full 25-bit lifting units per lane with their constant multipliers; quad registers that hold four 16-bit lines of state per band column beside the line memories; and at the top, four scheduler streams, four ingress ports with their write assembly, and per-slot presence tracking for 96 slots. The table lists the synthesized cells and flops of each unit at both levels, before scan insertion and placement, with the largest units broken down one level. It is generated from the synthesis reports by ``make unit-sizes``.

.. include:: unit_sizes.rst

Placement adds scan flops, buffers for fanout and slew, and the clock tree, and the routed engine had about 12% more cells than its synthesized netlist.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core_clk
     - core_clk
     - 943 ps (1.06 GHz)
     - Ingress, staging, scheduler, read path, engines, merge, FIFO write side
   * - egress_clk
     - egress_clk
     - 1,684 ps (594 MHz), asynchronous to core_clk
     - FIFO read side, egress port
   * - Shift
     - core_clk and egress_clk
     - 10 ns (100 MHz)
     - Both domains, with the chains kept per domain

The sign-off modes are func (scan_en = 0, test_mode = 0) and shift (scan_en = 1, test_mode = 1). The only crossings between the clocks are the egress FIFO's Gray pointers and the two domains' resets into the FIFO, each through a two-stage synchronizer (idwt_sync2, and idwt_reset_cross around it for the resets).

Clock gates are ICG cells behind the idwt_clock_gate wrapper. They gate each lane, each line memory pair (the state and LL row memories of one component) and each staging register group. The test enable of every gate is driven by scan_en, so every gated register shifts in shift mode.

The core clock enters at the middle of the west edge. A trunk of placed buffers runs east along the crossing channel and feeds one tree root for each column of the floorplan (the ingress strip, the three pair channels and the trunk strip), one buffer for each pair of engines, and a buffer that crosses the engine column to a root in the egress strip. Each column gets a tree of its own, so that no leaf hangs on a branch from another column. The trunk's nets are kept from the tree builder, and no repair buffer is put on a clock net, so every repeater of the tree is balanced. The top's registers that talk to an engine are balanced to the engine's insertion delay as its timing view gives it, by buffer chains at the column roots or at the engine pair buffers. Each SRAM clock pin is taken off the macro tree and driven by a buffer beside the pin, hung on an ungated tree net so that the lead measured at the pin is about 25 ps ahead of the registers that drive the memory. This is needed because the memories' hold time (50 ps, 55 ps with the derate) plus the 8 ps hold uncertainty exceeds a local register's fast-corner clock-to-output of about 43 ps. egress_clk enters at the east edge.

Port budgets count from the mean clock arrival at the block's registers, and the port registers are kept within 5% of the period of that mean (47 ps on core_clk, 84 ps on egress_clk), so tree latency does not consume the budgets. The ingress input delay of 613 ps leaves 943 - 613 - 28 = 302 ps for the wire and the setup of the first register, so the ingress registers sit within a few rows of their pins and TREADY comes straight from a register. The egress delays of 760 ps leave 896 ps.

Resets
------

Each clock domain has an active-low reset port, asserted asynchronously and released through a two-stage synchronizer (idwt_reset_sync), so the logic behind it leaves reset on the second rising edge of its clock after the port rises. In test_mode the synchronizers are bypassed. All other registers have a synchronous reset or none. No port accepts a transfer while the logic behind it is in reset: s{p}_axis_tready is low, and m_axis_tvalid is low except for a beat that was offered before a core reset (see below).

The egress FIFO has a reset on each side. A domain's own reset reaches only its own side directly. It reaches the other side through a two-stage synchronizer of both edges (idwt_reset_cross), so a side whose domain keeps running enters and leaves reset on its own clock edge. The core reset is registered, crosses to the egress side, which stops reading and clears the read pointer, and the egress side's reset state crosses back to clear the write pointer. An egress reset crosses to the core side once, where the write side stops writing and clears the write pointer. Each side leaves reset only after the other side's pointer has been cleared and synchronized, so neither Gray pointer moves while the other side uses it. In test_mode both crossings are bypassed, and each side of the FIFO is reset while either port is low.

.. list-table:: FIFO reset timing
   :header-rows: 1

   * - Event
     - Effect on the other domain
   * - core_rst_n falls
     - The egress side stops reading within five egress_clk cycles. A beat already in the output register stays until it is transferred.
   * - egress_rst_n falls
     - The merge sees the FIFO reset within three core_clk cycles after the next egress_clk edge. From then on it drops pairs and takes none from an engine that has begun no stripe.
   * - Both ports high
     - Each side leaves reset within ten cycles of the slower clock after the later port rises.

Each reset port must stay low for at least eight egress_clk cycles (13.5 ns). A shorter pulse can release a side before the other side's pointer is cleared.

A core reset alone returns the ingress, the configuration, the staging presence, the scheduler, the engines and the merge to their reset state. The frame in flight is lost, and its current window ends without TLAST. The beats left in the FIFO are lost, except a beat that the egress port was already offering, which stays until it is transferred. m_axis_tvalid is then low until the egress side of the FIFO leaves reset. The next configuration packet starts a new frame, whatever its frame number, and the upstream must send that frame's stripes again from its first window. The merge does not drop pairs after a core reset, because the FIFO reset that follows it belongs to the core reset and not to the egress.

An egress reset alone leaves the core running, and the frame state, the configuration and the staging are not affected. The pairs in the FIFO are lost. An engine has begun a stripe when the merge has taken a pair of it and not yet its last pair. While the FIFO reset is asserted on the core side, the merge takes pairs only from the engines that have begun a stripe, and drops them. Afterwards it drops the rest of each stripe that was begun before the FIFO reset ended, up to the stripe's last pair. An engine that had begun no stripe loses nothing, and its next stripe comes whole. A window of which the merge had taken a pair before the FIFO reset ended, but not the pair that completes it, ends without TLAST. Every other window gets its TLAST as usual, so the first window whose four stripes all begin after the reset comes whole with TLAST. A stripe of a window whose stripe packets reach the ingress only after egress_rst_n rises is never lost, because an engine's first pair of a window needs at least one whole stripe packet of 33 beats, which takes longer than the FIFO reset needs to end (ten egress_clk cycles).

Scan
----

The design is full scan. Every register is a scan flop except the flops of the reset synchronizers, which have an asynchronous reset that no ASAP7 scan flop offers, and the first stage of each synchronizer between the clocks, which scan insertion leaves out so that the crossing keeps one source and one load. The reset synchronizers and the reset crossings are bypassed in test_mode, so the tester drives the resets directly. SRAMs are not scanned.

Each engine has four core_clk chains of its own. The top has three chains of its core_clk registers, which include the spare flops at the bank grant, and one chain of its egress_clk registers. The interface document numbers the chains.

No chain mixes the two clocks, so no lock-up latches are needed, and the chains of one domain are balanced in length. A chain never ends on the first stage of a synchronizer. The engine's scan pins are on its north and south edges. At the top, scan_in, scan_en and test_mode are on the north edge and scan_out on the south edge. The ports of the top's three core_clk chains stand over the bank field, one over the middle of each third. The ports of the engine chains and of the egress chain, scan_en and test_mode stand over the egress strip, whose rows carry their repeaters.

No scan port stands over the engine column, because most of the engines' scan pins lie in the plain channels between engines, where no cell can stand. In placement T5, with the ports straight above the engine pins, the wire from the north edge to u_engine3/scan_in[0] had 208 ps of slew at the pin against the engine's 80 ps input budget. Each scan and test input of an engine is therefore driven by a BUFx12f at the east end of the channel above it, on the egress strip's rows, and the northernmost engine's inputs by a BUFx12f just above their pins. The wire from each port down the egress strip to these buffers is repeated by repair.

Floorplan
---------

Top level
~~~~~~~~~

The die is a 4:3 landscape rectangle of 663.12 x 498.96 um. Data flows from west to east through five strips, each the full height of the die.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (um)
     - Contents
   * - Ingress
     - 24
     - Ingress registers and the ingress pins on the west edge
   * - Bank field
     - 280
     - 24 staging banks in three column pairs, the pair channels and the crossing channel with the read root
   * - Trunk
     - 20
     - Two stage 3 registers and the credit returns
   * - Engine column
     - 317.52
     - u_engine0 to u_engine3, stacked north to south
   * - Egress
     - 16
     - Merge, egress FIFO, egress registers, the egress pins on the east edge and the repeaters of the scan ports
   * - Total
     - 663.12
     - Including a 2.16 um margin at each edge, rounded up to the 2.16 um grid

The height is set by the engine column. Four engines of 118.80 um and three plain channels of 4.32 um make 488.16 um, which leaves about 3 um at the north and south edges inside the 2.16 um margins. The plain channels may widen to 12 um at most. Four rows of banks (84 um each) and the 30 um crossing channel make 366 um, so the bank field has room to spare in height. The width follows from the strips, and the height is three quarters of it, rounded up to the grid. The engine's width and height were first found together, because the engine's height is a quarter of the stack that fits the die and its width gives 48% utilization. The outlines were then fixed at RTL freeze, the engine at 317.52 x 118.80 um (37,722 um2) and the top at 663.12 x 498.96 um (330,871 um2), and a later netlist is fitted into them. The floorplan stage reports the utilization that the synthesized logic gives in the fixed engine, and utilization is recovered inside the outline rather than by growing the block.

Each column pair is two columns of four banks facing a 24 um channel. The left column is mirrored (MY) and the right column is R0, so the M4 pins of both columns face the channel. A pair is 33.25 + 24 + 33.25 = 90.5 um wide, and the three pairs with two gaps of 4.25 um fill the 280 um of the field. The crossing channel runs east to west between the second and third bank rows. The first and second rows, and the third and fourth, stand 2.16 um apart under a placement blockage, because a bank's rd_out[0] pin lies 0.048 um above its lower edge on M4 and two abutting banks leave that pin within M4 spacing of the lower bank (12 routing markers in run T13r); the gaps open outwards, so the crossing channel keeps its place. Stage 1 of the read mux, the grant decoders and the write repeater registers sit in each pair channel where it meets the crossing channel. The read root sits at the middle of the crossing channel and holds stage 2, the scheduler, the arbiter, presence tracking and the step table. The spare cells for the ECO are placed at the bank grant, which is the centroid of the arbiter's candidate and grant registers after global placement, because the write-age change lands beside those registers. In placement T5 that point was at (138.2, 253.4) um.

.. list-table:: Longest wire of each read path stage
   :header-rows: 1

   * - Stage
     - From
     - To
     - Length (um)
   * - 1
     - Pin of the farthest bank in its column
     - Stage 1 register in the pair channel
     - 185
   * - 2
     - Stage 1 register of an outer pair
     - Read root
     - 95
   * - 3
     - Read root
     - Stage 3 register on the trunk
     - 200
   * - 4
     - Stage 3 register
     - Input register of the farther engine of its pair
     - 110

Stage 1 also carries the bank's clock-to-output of 218 ps (240 ps with the 10% derate of a macro with only a typical view), which makes it the tightest stage by this estimate.

The west edge holds 274 pins (four ports of 68 and the core clock and reset), and the east edge 101 (the egress port with its clock and reset). Top-level signals cross the engines on M6 and M7.

Engine
~~~~~~

The engine is 317.52 x 118.80 um, with a core of 313.20 x 114.48 um inside a 2.16 um margin. The six line memories (16.72 x 42 um each) form three facing pairs along the south edge, one pair per component. In each pair the left memory is mirrored (MY) and the right one is R0, so their pins face a 14 um channel between them, through which the pair's 278 signal pins escape north on M3 and M5. The pairs stand with equal gaps across the width, component 0 to the west. The input buffer and dequantizer sit at the west edge, the lanes above the memories, and the inverse ICT and output buffer at the east edge.

The height of 118.80 um is a quarter of the engine stack that fits the top's die. The width follows from the cell area at the 48% utilization target, which is counted as standard-cell area over the core area less the macros, with the area that scan flops add over plain flops counted in from the start.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core area
     - 313.20 x 114.48 = 35,855 um2
   * - Line memories
     - 6 x 16.72 x 42 = 4,213 um2
   * - Free area
     - 31,642 um2
   * - Logic at synthesis
     - 13,744 um2, and 1,443 um2 more once 19,792 flops become scan flops
   * - Cell area at 48%
     - 15,188 um2

The trial synthesis planned 52,000 cells at about 6,000 um2. The synthesized engine had about 100,000 cells, so the core was sized from the measured area as (cell area / 0.48 + 4,213 um2) / core height, rounded up to the 2.16 um grid. That outline is now fixed.

.. list-table:: Engine pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - 319: core_clk (at the middle of the edge), core_rst_n, engine_id, the staging bus, stg_credit and the cfg ports
   * - East
     - M4
     - 99: pix_valid, pix_data, pix_tag and pix_ready
   * - North and south
     - M5
     - scan_in, scan_out, scan_en and test_mode

The 319 west pins along the 114.48 um core edge give an average pitch of 0.36 um, seven M4 tracks.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - idwt_engine
     - M1 to M5
     - M1 and M2 rails, M5 straps, which are the engine's supply pins and also strap the memories' M4 supply pins
   * - ijiraq_idwt
     - M1 to M7
     - M8 and M9 mesh

Power grid
----------

The top's M8 and M9 mesh reaches the engines' M5 pins and the banks through via stacks. The top is fed at points that stand for a flip-chip bump array, with each rail's bumps 50 um apart. Each bump is a 16 um pad, given as source points on the M9 straps under it, because a single point per bump reads about twice the drop.

The static IR-drop limit of 3% of the supply on each rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Path
   * - ijiraq_idwt
     - 2.0%
     - Bumps, M8 and M9 mesh, via stacks to the engines and banks
   * - idwt_engine
     - 1.0%
     - M5 straps down to the rails and the memories' supply pins
   * - Total
     - 3.0%
     -

The top takes the larger share because the drop through the bumps and the mesh over the engine column dominates. The shares were first set at 2.5% and 0.5%. The first sign-off runs read 0.75% in the engine, at its clock tree's delay buffers, and 2.69% at the top, at the step table in the crossing channel, so the split was moved to 2.0% and 1.0% at RTL freeze. The top's share is then met by its own grid (M6 and M7 straps under the M8 and M9 mesh), not by the engine's. For IR analysis the memories are taken at 4 mW for each fakeram7_256x256, 1.5 mW for each fakeram_256x64 and 0.3 mW for the fakeram7_64x28, which is 96.3 mW at the top and 9 mW in each engine.

ECO revision: write-age rule
----------------------------

The ECO revision adds one rule to the staging arbiter: a coefficient word that has waited three cycles for its bank holds further reads of that bank until it is written. Everything else in this document applies to both revisions. The base revision is built from rtl/ as it stands, and the ECO revision from a copy with eco/write_age.patch applied (``make eco-rtl``, in build/eco/rtl).

Rule
~~~~

In both revisions the arbiter holds one write candidate, chosen round-robin among the ports' waiting writes a cycle ahead, and grants it in the first cycle in which the granted read does not take its bank. In the ECO revision the candidate also has an age, which counts the cycles in which a read was granted on its bank and the candidate was refused. The first cycle of the wait is therefore the first cycle in which the word is the candidate and loses its bank to a read. The cycle in which the candidate is chosen and the cycles in which the word waits in its port behind another port's candidate do not count.

In a cycle that starts with the age at three, the arbiter holds every read whose quad lies in the candidate's bank, in its issue cycle, beside the presence hold. The write is then granted in that cycle, and a read of another bank can be granted beside it. The age is cleared whenever the candidate register loads, so a hold lasts exactly one cycle and the age never passes three.

The table shows the shortest case, in which engines 0 to 2 read bank 5 in every cycle, engine 3 has a read of bank 9 from cycle s + 4, and port 0 requests a write to bank 5 in cycle s.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Candidate and age
     - Read granted
     - Write
   * - s
     - none
     - engine 0, bank 5
     - requested, chosen as the candidate
   * - s + 1
     - port 0, age 0
     - engine 1, bank 5
     - refused
   * - s + 2
     - port 0, age 1
     - engine 2, bank 5
     - refused
   * - s + 3
     - port 0, age 2
     - engine 0, bank 5
     - refused
   * - s + 4
     - port 0, age 3
     - engine 3, bank 9. Engines 0 to 2 are held
     - granted
   * - s + 5
     - none
     - engine 0, bank 5
     -

Held reads
~~~~~~~~~~

A read that the rule holds sees what a read that loses the round robin sees. Its grant is low, its stream keeps the request and its credit, and it takes part in the round robin again in the next cycle. The round-robin pointer moves only with a grant. Because the aged write is granted in the cycle of the hold, the held read can be granted from the next cycle on, and its bank access comes after the write's, since the grant pipelines have equal depth.

The hold acts at the issue, so a read that has been granted always gets its bank. No read is lost or reordered, and every word reaches its engine's input register four cycles after its bank edge, in the stream's order. A rule that let the aged write take the bank at the pair channels, after the read had been granted, would make the engine capture a wrong word by position. The staging pipeline model shows this case (model-checking document, write_age_at_bank).

Two waiting words for one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the candidate ages. A second word for the same bank waits in its port until the first has been granted, and it becomes the candidate at the earliest in the next cycle, with its age at zero. A word that is not the candidate never holds a read. The reads of one bank are therefore held in at most one cycle of every four. With ports 1 and 2 both writing bank 12 while all four engines read it from cycle s, port 1's word is granted in cycle s + 4 and port 2's in s + 8, and the reads of bank 12 are held in those two cycles only.

With four ports, a write is granted at most 15 cycles after the first cycle of its request, because up to three other candidates of four cycles each can come before its own candidacy of four cycles. In the base revision the wait has no bound of its own and ends only when the reads of its bank pause. At the ports the rule changes timing alone. The pixels, their order within a stripe, TLAST and the handshake rules are the same in both revisions.

Implementation
~~~~~~~~~~~~~~

.. list-table:: Registers added
   :header-rows: 1

   * - Register
     - Width
     - Clock
     - Reset
     - Function
   * - u_arbiter.candidate_age
     - 2
     - core_clk, ungated
     - none
     - Cycles in which the candidate lost its bank to a read

The age is cleared in every cycle in which the candidate register loads, which includes every idle cycle and every cycle of a core reset after the first, so it needs no reset of its own. Its two flops are plain flops that can take the place of the two spare flops at the bank grant, which sit on an ungated core_clk leaf and in a top scan chain. The bank comparison of each engine with the candidate already exists for the write grant. The patch adds the hold and the age's next-state logic and puts the comparison in front of the read round robin, which lengthens the read grant path by about three gate levels. That path has been timed only in the layout trial on the first-pass top (see Layout). A trial synthesis of the arbiter alone (Yosys 0.69 with ABC, ASAP7 LVT cells at TT, not part of the flow) gave 392 gates and 100 flops for the ECO revision against 369 and 98 for the base.

Verification
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Directed arbiter bench: the cases above, a write whose bank is read only twice, and random traffic over two and four banks with checks of order, bank conflicts, holds and the 15-cycle write bound
     - ``make eco-arbiter``
     - passes on the ECO revision. ``make eco-arbiter ECO_ARBITER_RTL=rtl`` fails on the base, with the read of bank 5 granted in cycle s + 4, the write granted in s + 6, and a write wait of 27 cycles in the random traffic
   * - Staging pipeline model with the held candidate and the rule
     - ``model/run_models.sh``
     - no error and no deadlock (model-checking document)
   * - Whole testbench on the ECO revision
     - ``make eco-bench``
     - all 12 runs pass with the same pixels as the base. The workload gives 881 pixels per 1,000 core_clk cycles in both revisions
   * - Coverage and mutants on the ECO revision
     - ``make eco-function``
     - 98.4% of lines and 97.4% of branches (run F-M2, with the merge of commit 3a0244f). 29 of 30 mutants and 17 of 20 in control logic caught. None of the four survivors lies in the arbiter, and none of the drawn mutants lies in the rule's lines
   * - Four-state reset check on the ECO revision
     - ``scripts/reset_xcheck.sh --rtl build/eco/rtl``
     - passes at both levels

The top-level testbench cannot see the rule itself, because the rule changes only timing. A probe build of the ECO revision, which is not kept, counted 51 cycles in which the rule held a present read, in 10 of the 12 runs and twice in the workload, and 7 runs end in a different cycle than on the base. A mutant in the rule's lines would therefore survive the top-level testbench. Another probe build, also not kept, counted the longest run of cycles with TREADY low while a port was in an admitted stripe, over the twelve runs and the three merge runs: 13 cycles in the ECO revision, within its bound of 15, and 32 cycles in the base revision (run TR1). The arbiter bench catches each of six changes that were tried on the patched arbiter: the age compared with two, the age never counting, the age loaded with one, the age kept from one candidate to the next, the hold applied to every bank, and the hold joined to the presence hold by AND instead of OR.

Layout
~~~~~~

The ECO revision is laid out as a patch on the base's finished top, so the engines, the memories and the clock tree stay exactly as in the base. ``make eco-synth`` synthesizes the patched RTL with the base's settings. ``make eco-layout`` then runs flow/scripts/eco_write_age.tcl on the base's final database and parasitics, which writes 5_3_eco.odb in build/eco/flow/ijiraq_idwt, and finishes that database with top_finish.tcl as the base is finished. The scan chains are the base's, because the new registers are spare flops that already sit in a chain.

The stage finds the change points by simulation, not by name. It flattens the ECO netlist's arbiter into library cells and traces the base's arbiter logic back from its registers and outputs. Both sides are then run on 16,384 random patterns, with equal words on their inputs and registers. A change point is a base net that, when it takes an ECO net or its inverse, puts right some of the patterns in which a next state or an output differs and makes none wrong. Points are chosen one at a time, the one that puts right the most patterns first, until every next state and output agrees. The logic behind each point is copied from the ECO netlist, and wherever a base net already carries the word that a gate needs, that net is used in place of the gate. The two bits of candidate_age take the spare flops nearest the loads of the change points.

Each gate of the patch is settled at the mean place of its neighbours, which are the cells that drive its inputs, the loads that its change point hands over or the spare flop that it feeds, and the other gates of the patch that it is wired to. A spare gate of the same function serves as it is, and one with the same pins takes the gate's master. A spare is used only when its wires to the gate's neighbours are at most ``IDWT_ECO_SPARE_DETOUR`` um (10 by default) longer than from the gate's settled place, because the changed logic lies on the read grant path. Any other gate becomes a new cell on the free site nearest its place. Repair then sizes and buffers the patch alone, with every other cell and net held. The changed nets are routed alone by eco_route.tcl, as in the flow's timing ECO, in a cut of the block that reaches 30 um beyond their pins. The stage fails when a changed net is unrouted, when a wire comes within 5 um of the edge of the cut, or when the router leaves a marker. A last session extracts the result as the flow does and times the changed paths. reports/eco_summary.txt gives the cells added, resized and moved, which the specification limits to 150 added or moved.

The stage has so far run only on a scratch copy of the first-pass top (T4f). That base was synthesized before the register hook and carries 5,133 router markers and a setup WNS of -200.7 ps at SS. Its spare cells were placed at the centroid of the whole arbiter, about 100 um west of the change points' gates, which is why most of the gates became new cells. In run EL2 (runs/eco_layout.rst) the stage found four change points, the nets read_request[0] to read_request[3] in the arbiter. It built 21 gates, one of them on a spare NAND2x2 that took the AND2x2 master, and used both spare flops. It added 21 cells (one of them a repair buffer), moved none, and routed 54 nets with no new marker.

.. list-table:: Changed paths in run EL2, on the flow's extraction
   :header-rows: 1

   * - Point in the stage
     - Setup at SS
     - Hold at FF
   * - Base, before the patch
     - +114.8 ps (0 of 92 endpoints miss)
     - +78.3 ps
   * - Patched, changed nets estimated
     - -207.8 ps (68 of 96 miss)
     - +74.4 ps
   * - Repaired, changed nets estimated
     - -117.0 ps (60 of 96 miss)
     - +74.3 ps
   * - Routed and extracted
     - -131.2 ps (62 of 96 miss)
     - +71.9 ps

After routing, the changed paths miss setup by 131.2 ps. The patch hands the loads of each read_request to a NAND2 of the request and read_present, followed by an AOI21 with the hold term, so read_present now passes through the request's logic. The worst path runs from a scheduler stream's read_region through read_present[2] to u_arbiter/candidate_region[0]. A choice of change points that keeps read_present off that path has not been tried. EL2 was neither finished nor signed off, and sign-off's equiv check would fail on T4f for registers outside the patch, as it did in the earlier trial EL1. None of these figures stands for the ECO revision, which must be laid out again on the rebuilt base with its spares at the bank grant.
