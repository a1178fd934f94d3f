Ijiraq-IDWT specification
=========================

Ijiraq-IDWT reconstructs 12-bit XYZ pixels from the dequantization-ready code-block coefficients of a DCI 2K or 4K JPEG 2000 codestream coded with the irreversible 9/7 wavelet and up to six decomposition levels. Four ingress ports fill a staging memory, a scheduler reads the staged coefficients in the order that the engines consume them, and four identical engines each reconstruct a 64-column stripe of a 256-column window. The engines' pixels are merged onto one egress port in the egress clock domain. Port and packet formats are in the interface document.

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
     - Height of LL at effective level j: ceil(H / 2^(j+D)); h(0) is the output image height, ceil(H / 2^D)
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
     - 24-bit two's complement, 6 fractional bits; every result saturates to this range
   * - Lifting constants
     - 16-bit two's complement, 14 fractional bits: ALPHA = -25987, BETA = -868, GAMMA = 14466, DELTA = 7266
   * - Line memory field
     - 16-bit two's complement, the lane value shifted right by the field's storage shift with rounding
   * - ICT constants
     - 14 fractional bits: CR_R = 22970, CB_G = 5638, CR_G = 11700, CB_B = 29032
   * - Pixel
     - 12-bit unsigned

Rounding shift: rsh(v, s) = (v + 2^(s-1)) >> s with an arithmetic shift, and rsh(v, 0) = v. sat24 and sat16 clamp to the two's complement range of 24 and 16 bits.

Dequantizer: value = sat24(rsh(coefficient x step, 10)).

Lifting update with constant C: x' = sat24(x - rsh(C x (a + b), 14)), where a + b is formed exactly (25 bits).

Storage: a lane value v is stored as sat16(rsh(v, S)) and read back as the stored field shifted left by S. S is the storage shift of the memory, level and column type, given in the table Storage shifts. The shifts are chosen with the bit-true model (model/) so that the worst-case inputs neither saturate a field nor lose more accuracy than the error bound allows.

.. list-table:: Storage shifts
   :header-rows: 1

   * - Memory
     - Column type
     - Levels
     - S
   * - state
     - L (from LL, LH)
     - all
     - 4
   * - state
     - H (from HL, HH)
     - all
     - 6
   * - LL rows
     - -
     - all
     - 3

9/7 synthesis by lifting
------------------------

The K scaling of the standard's synthesis is folded into the step table (interface document), so the lanes run only the four lifting steps. One-dimensional synthesis of a signal with low samples Lo[n] (n < NLo) and high samples Hi[n] (n < NHi), NHi = NLo or NLo - 1, is a stream over pairs n = 0, 1, ..., NLo + 1. At pair n the four stages compute, in this order:

1. e1[n] = Lo[n] - DELTA x (Hm + Hn), if n < NLo. Hm = Hi[0] if n = 0, else Hi[n-1]. Hn = Hi[n] if n < NHi, else Hi[n-1].
2. o1[n-1] = Hi[n-1] - GAMMA x (e1[n-1] + En), if 1 <= n and n - 1 < NHi. En = e1[n] if n < NLo, else e1[n-1].
3. e2[n-1] = e1[n-1] - BETA x (Om + On), if 1 <= n and n - 1 < NLo. Om = o1[0] if n = 1, else o1[n-2]. On = o1[n-1] if n - 1 < NHi, else o1[n-2].
4. o2[n-2] = o1[n-2] - ALPHA x (e2[n-2] + Fn), if 2 <= n and n - 2 < NHi. Fn = e2[n-1] if n - 1 < NLo, else e2[n-2].

Each line "x - C x (a + b)" is the lifting update above. The outputs are y[2(n-2)] = e2[n-2] and y[2(n-2)+1] = o2[n-2], for the indices that exist (2(n-2) < NLo + NHi, 2(n-2)+1 < NLo + NHi). The boundary substitutions are the standard's whole-sample symmetric extension.

After pair n the stream keeps four values: Hi[n], e1[n], o1[n-1] and e2[n-1]. In the vertical direction these four values are the lifting state of one column, which is stored in the state memory between quad rows.

Vertical synthesis of level j runs down each column with NLo = hL(j) and NHi = hH(j). A column of the L type takes Lo from LL and Hi from LH; a column of the H type takes Lo from HL and Hi from HH. Its outputs are lines 0 to h(j-1) - 1 of the column.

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

For each component, effective level and band there is a ring region of RQ(j) quad rows by QC(j) quad columns. QC(j) is the window's quad-column count at level j, the union of its engines' ranges: 34, 18, 10, 6, 4 and 3 for j = 1 to 6. RQ(j) is 9 for j = 1, 10 for j = 2 and 8 otherwise. Regions are laid out from word 0 in the order j = 1..L, component 0..2, band HL, LH, HH, and LL for j = L last at its level. The word with global address A lies in bank A mod 24 at row floor(A / 24).

.. list-table:: Ring regions for L = 6
   :header-rows: 1

   * - j
     - QC
     - RQ
     - Regions
     - Words
   * - 1
     - 34
     - 9
     - 9
     - 2754
   * - 2
     - 18
     - 10
     - 9
     - 1620
   * - 3
     - 10
     - 8
     - 9
     - 720
   * - 4
     - 6
     - 8
     - 9
     - 432
   * - 5
     - 4
     - 8
     - 9
     - 288
   * - 6
     - 3
     - 8
     - 12
     - 288

The total is 6,102 of the 6,144 words. For L < 6 the coarsest level also carries LL and the total is smaller.

Within a region, quad row q of window w lies in ring row q mod RQ(j), and absolute quad column x at column offset x - x0(j, w), where x0(j, w) is the window's first quad column at level j.

Presence is tracked for each region, ring row and block column (the eight quad columns of one code-block). A stripe is admitted at its header when its ring row is free, that is, when every engine has finished the job that read the row's previous quad row; at a window change the ring row is free once every engine has finished the old window at that level. The ingress writes the quads of the stripe that fall in the window's range and drops the rest; once the last of them is written, the stripe's presence bit is set. A ring row's presence bits are cleared when every engine has finished the job that reads it.

The scheduler issues at most one read per cycle, round-robin among the engines that have a credit and whose next quad is present. The arbiter grants that read and at most one waiting write to a different bank in the same cycle; a read wins a bank over a write. The read data reaches the engine's input register four cycles after the bank's clock edge, and the step of the word's band is read from the step table in step with it.

Engine partition
----------------

The engine idwt_engine is hardened once and placed four times (u_engine0 to u_engine3). It has no parameters; its position is the engine_id port, tied at the top.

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

The engine captures a word when stg_valid is high and stg_tag[1:0] equals engine_id. It holds at most four words in its input buffer; the top starts with four credits for each engine and never sends a word without one. The cfg ports are sampled when the first word of a frame (stg_tag[2]) is captured, and hold for the whole frame in the engine.

The engine has three lanes, one for each component, which run the same job in lockstep, so that the inverse ICT receives the three components of a pixel together. A lane holds a vertical and a horizontal lifting unit, each with one constant multiplier in a two-stage pipeline that is shared between two independent streams (the L and H columns in the vertical unit, pairs of lines in the horizontal unit), so each unit completes one pair step every four cycles. Each lane has two line memories (fakeram_256x64): the state memory holds the four state values of every column of every level (words of four 16-bit fields: Hi[n], e1[n], o1[n-1], e2[n-1] in bits 15:0 up to 63:48), and the LL row memory holds two quad rows of LL(j) for every level j < L (words of four lines of one column, line 0 in bits 15:0).

Resets
------

Each clock domain has an active-low reset port, asserted asynchronously and released through a two-stage synchronizer (idwt_reset_sync), so the logic behind it leaves reset on the second rising edge of its clock after the port rises. In test_mode the synchronizers are bypassed. All other registers have a synchronous reset or none. No port accepts a transfer while the logic behind it is in reset: s{p}_axis_tready and m_axis_tvalid are low.

The egress FIFO has a reset of its own. It is asserted on both sides while either reset port is low, and released on each side through that side's synchronizer once both ports are high, so neither Gray pointer moves while the other side samples it.

A core reset alone returns the ingress, the configuration, the staging presence, the scheduler, the engines and the merge to their reset state. The frame in flight is lost, and its current window ends without TLAST. The next configuration packet starts a new frame, whatever its frame number, and the upstream must send that frame's stripes again from its first window.

An egress reset alone leaves the core running. While the FIFO reset is asserted, and afterwards until each engine has passed the last pair of the window that it is working on, the merge takes the engines' pairs and drops them, so the window in flight ends without TLAST. Output resumes with the first pair of the next window. The frame state, the configuration and the staging are not affected.
