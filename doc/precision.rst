Ijiraq-IDWT precision
=====================

The engines run the 9/7 synthesis in fixed point. The bit-true model (``model/idwt_model.py``) computes exactly what the RTL computes: the dequantizer, the four lifting stages with saturation and rounding, the boundary substitutions, the per-engine column ranges, jobs of four pairs with the state stored between jobs, the LL rows stored between levels, the level selection and the inverse ICT. The RTL must match it bit for bit. This document gives the word widths and the storage shifts, the range analysis behind them, and the error of the model against a double-precision synthesis (``model/reference97.py``).

All magnitudes below are in output units, that is, the lane value divided by 64, so that one unit is one LSB of a 12-bit pixel.

Word formats
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Coefficient
     - 16-bit two's complement integer
   * - Step
     - 28-bit unsigned, 16 fractional bits, including the folded K gain
   * - Lane value
     - 25-bit two's complement, 6 fractional bits (262,144 units)
   * - Lifting constants
     - 16-bit two's complement, 14 fractional bits
   * - Line memory field
     - 16-bit two's complement, holding the lane value shifted right by S with rounding (512 x 2^S units)
   * - Pixel
     - 12-bit unsigned

Step scaling
------------

The lanes apply no K scaling, so the step of every band carries it. For a band of codestream level k, synthesized at effective level j = k - D, the step table entry is the quantizer step times

* K^(2j-2) x K^2 for LL,
* K^(2j-2) for HL and LH,
* K^(2j-2) x K^-2 for HH,

with K = 1.230174104914001. The LL row that level j hands to level j - 1 then carries the K^2 of the next level's L column in advance. As a consequence, a lane value of level j is K^(2j-2) times the true value of LL(j-1), which is 7.9 times at j = 6. The storage shifts grow with the level for this reason. Note that the entries depend on D.

The entries also depend on H, because the standard reconstructs a signal of one sample by copying it, with no K scaling (the 1D_SR procedure of Annex F of ITU-T T.800 | ISO/IEC 15444-1). Level j has columns of one sample when h(j-1) = 1, that is, when H is at most 2^(k-1). Such a level contributes no vertical K, so the folded gain of a band is built level by level:

* at the band's own level, K for a low and 1/K for a high band in each direction, with the vertical factor left out when that level has one-sample columns,
* for every finer level that the band passes through as LL, K^2, or K alone when that level has one-sample columns.

Without one-sample columns this gives the three products above. With them, the lanes need no change, because a one-sample column has no high band, its missing operands read as zero and the sample passes through the four lifting stages unchanged. Only frames of at most 2^(NL-1) lines have such levels, and no DCI frame does. ``frames.step_table`` in ``model/frames.py`` computes the entries, and the upstream must follow the same rule.

Storage shifts
--------------

Every stored value is a linear function of the image, and because the transform is separable, the function is a product of a vertical and a horizontal weight vector. The largest magnitude over all legal 12-bit images is therefore 2048 times the L1 norms of the two vectors, times the fold factor of the value: K^(2j-1) for an L column, K^(2j-3) for an H column and K^(2j-2) for an LL row. ``model/storage_range.py`` computes these bounds over D = 0 to 2 and derives the shifts. A shift is the smallest with the bound at most 87.5% of the field range, and the 12.5% of headroom covers the coefficient quantization error.

The o1 field is the largest, because its vertical gain is 1 + 2 x 1.586 = 4.17 (1.586 is the magnitude of ALPHA). The other three fields are two to four times smaller, so each field has a shift of its own. The state word holds Hi[n] in bits 15:0, e1[n] in 31:16, o1[n-1] in 47:32 and e2[n-1] in 63:48.

.. list-table:: State memory shifts (Hi, e1, o1, e2)
   :header-rows: 1

   * - Column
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

Level j - 1 reads the LL rows back with the shift of the level that wrote them. The largest bounds, which set the shifts, are listed below with the field range at the chosen shift.

.. list-table::
   :header-rows: 1

   * - Field
     - Worst image
     - Range
     - Full-scale patterns
   * - state L, o1, j = 1
     - 15,395
     - 32,767
     - 6,231
   * - state H, o1, j = 1
     - 20,038
     - 32,767
     - 13,886
   * - state H, e2, j = 1
     - 6,033
     - 8,192
     - 3,328
   * - state H, o1, j = 6
     - 144,126
     - 262,136
     - 28,783
   * - LL rows, j = 2
     - 5,905
     - 8,192
     - 5,901
   * - LL rows, j = 6
     - 27,478
     - 32,767
     - 23,009

You can list every field with ``python3 model/storage_range.py``, which also fails if the model's table differs from the derived one.

The bound is reached by the bit-true model. ``python3 model/precision.py worst`` builds, for a chosen field, the image whose pixels are the signs of the weight vectors, and reads the stored value from the model.

.. list-table::
   :header-rows: 1

   * - Field
     - Bound
     - Model
     - Field range
   * - state H, o1, j = 1
     - 18,027
     - 18,029
     - 32,767
   * - state L, o1, j = 1
     - 14,510
     - 14,511
     - 32,767
   * - state H, o1, j = 2
     - 30,324
     - 30,315
     - 65,534
   * - state H, o1, j = 3
     - 44,649
     - 44,641
     - 65,534
   * - state H, o1, j = 6
     - 144,126
     - 144,090
     - 262,136

These bounds are computed for D = 0 over 1,024 samples, so they differ slightly from the table above, which takes the largest over D = 0 to 2.

The shifts first given in the specification (4 for state L, 6 for state H, 3 for LL rows, at every level) saturate in the bit-true model. The worst image drives the L-column o1 of level 1 to 14,511 units against 8,192 and the H-column o1 of level 3 to 44,641 against 32,767, and a full-scale checkerboard of 2-pixel squares drives the LL rows of level 2 to 5,901 against 4,096.

Lane width
----------

The 25-bit lane holds every value of legal images. The largest is the H-column o1 at j = 6, which the worst image drives to 144,126 units, 55% of the lane range of 262,144 units (``python3 model/storage_range.py`` prints the largest lane value against the range). Its field has the largest shift, 9, and a 16-bit field shifted left by 9 is exactly 25 bits wide, so every stored field reads back into the lane exactly. Of the stress inputs below, the full-scale patterns reach at most 47,303 units (18% of the range, the L-column o1 at j = 6), and none of the 86 runs saturates the lane.

The lane was first 24 bits wide (131,072 units). The worst image then drove that o1 10% above the range, and the saturated value spread into the coarse LL rows and from there into the pixels. The test case ``worst_level6`` decodes this image and is run by the testbench's ``backpressure`` run. Its frame of 512 x 317 is the smallest that holds the image without folding at an edge (lines 4 to 316 and columns 4 to 444, the support of o1 row 2 in band column 3 of level 6). The case takes the first six level-1 jobs of window 0, which come after both level-6 jobs. In the ``backpressure`` run the engine with the 24-bit lane (RTL of commit 6ecf801) fails it from line 5 on, with this first mismatch::

   ERROR at core cycle 11089: data mismatch at line 5 column 216, beat 225 of window 0 engine 3 (frame 0 of the case): expected ffffffffffffffffff (left 4095 4095 4095, right 4095 4095 4095), got ffeffeffefffffffff (left 4095 4095 4095, right 4094 4094 4094)

The same RTL passed a plain run of the case against expected pixels written by the model with a 24-bit lane, so the miss comes from the lane width alone.

Stress inputs
-------------

``python3 model/precision.py stress`` runs full-scale patterns and band impulses through the bit-true model at six levels and reports the largest magnitude before the shift of every field.

.. list-table::
   :header-rows: 1

   * - Input
     - Fullest field
     - Fill
     - Saturations
   * - Checkerboard of single pixels
     - state H, o1, j = 1
     - 42%
     - none
   * - Checkerboards of 2 to 64 pixels
     - LL rows, j = 2 (2 pixels)
     - 72%
     - none
   * - Vertical, horizontal and corner steps
     - LL rows, j = 6
     - 53%
     - none
   * - Impulses in HL, LH and HH of levels 1 and 2
     - LL rows, j = 2 (HH2)
     - 95%
     - none
   * - Impulses in every band of levels 3 to 6
     - state L, e2, j = 2 (HH4)
     - 151%
     - 52 of 52 runs

An impulse here is one coefficient, at each of the four row phases of a job, with the largest magnitude that a legal image gives in that band, and every other coefficient zero. Such a set of coefficients is not the transform of a legal image, because the image that gives the largest coefficient also gives large neighbours. The synthesized image leaves the 12-bit range, and the stored values exceed the field range by up to 51%. The shifts do not cover this case. Covering it would take one more shift on about half of the fields, at a cost in error that was not measured. A saturated field gives a local error in a picture that is clamped anyway, and no field wraps.

Measured error
--------------

The error study decodes synthetic frames with the bit-true model and with a double-precision synthesis of the same dequantized coefficients (whole-sample symmetric extension over the whole frame, the standard's K scaling, the exact inverse ICT), and compares the pixels of every stripe column. The frames contain gradients, full-scale checkerboards, steps, rectangles, discs, chirps and noise in 64 x 64 tiles, transformed with the forward 9/7 analysis and quantized by rounding with a step of 6 (component 0) or 10 (components 1 and 2) output units divided by the L2 norm of the band's synthesis basis. Every window of each frame is decoded, edge and interior. The pixel error is taken against the unrounded, clamped double-precision pixel, so it includes the final rounding. The component error compares the level-1 lane values before the ICT.

Command: ``python3 model/precision.py error --processes 2``

.. list-table::
   :header-rows: 1

   * - NL
     - D
     - Frame
     - Pixel max
     - Pixel RMS
     - Component max
     - Component RMS
   * - 1
     - 0
     - 1024 x 1080
     - 3.08
     - 0.313
     - 1.86
     - 0.146
   * - 2
     - 0
     - 1024 x 1080
     - 3.85
     - 0.407
     - 1.81
     - 0.208
   * - 3
     - 0
     - 1024 x 1080
     - 4.67
     - 0.496
     - 2.23
     - 0.267
   * - 4
     - 0
     - 1024 x 1080
     - 4.71
     - 0.565
     - 2.33
     - 0.328
   * - 5
     - 0
     - 1024 x 1080
     - 5.61
     - 0.621
     - 2.86
     - 0.367
   * - 6
     - 0
     - 1024 x 1080
     - 5.18
     - 0.673
     - 2.81
     - 0.406
   * - 6
     - 1
     - 2048 x 1080
     - 4.47
     - 0.635
     - 2.80
     - 0.354
   * - 6
     - 2
     - 4096 x 1080
     - 4.34
     - 0.570
     - 2.14
     - 0.308

Against the unrounded double-precision pixels, the study's frames stay within 7 LSB maximum and 0.8 LSB RMS, and ``model/precision.py error`` fails when a frame exceeds either figure. The generated test cases stay inside them (``model/gen_cases.py`` prints the error of each frame of each case, from 0.87 to 4.20 LSB maximum and 0.31 to 0.70 LSB RMS). Both figures are measured on these frames and are not bounds for every legal frame, because the error depends on the content. A 256 x 63 six-level frame of 64 x 64 tiles, each holding one rectangle of a random colour on a background of another, with each component at 0 or 4095 with a probability of 0.3 and uniform otherwise, reaches 0.90 LSB RMS and 4.0 LSB maximum (0.79 LSB RMS with unlimited fields, run PR1). That figure comes from ``frame_error`` of ``model/precision.py`` with such an image in place of the study's, and the image generator is not part of the study.

Most of the error comes from the line memories. The same study with one shift per state word (the largest of its four fields) and with unlimited fields gives:

.. list-table::
   :header-rows: 1

   * - Storage
     - Pixel max
     - Pixel RMS
     - Command option
   * - Shift per field (the design)
     - 5.61
     - 0.673
     -
   * - One shift per word
     - 9.88
     - 1.155
     - ``--storage word``
   * - Unlimited fields
     - 2.00
     - 0.427
     - ``--storage unlimited``

With unlimited fields the remaining error comes from the 14-bit lifting constants, the lane rounding, the ICT constants and the final rounding (0.29 LSB RMS alone).

Checks of the model
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Job order: the three readiness conditions at every step, the coarsest ready level chosen, the LL row slots read and overwritten only as allowed, every level finished
     - ``python3 model/check_order.py``
     - 32,400 configurations (NL 1 to 6, D 0 to 2, every height 1 to 2160, all legal widths), none failing, longest window 537 jobs
   * - Test cases: rebuild each case's staging words from its port files, run the engines and compare with expect.hex
     - ``python3 model/check_cases.py``
     - 12 of 12 cases match
   * - Error bound
     - ``python3 model/precision.py error``
     - pass, see above
   * - Broken model: DELTA changed from 7266 to 7366
     - ``python3 model/precision.py error --quick --mutate delta``
     - fails the bound, 93.7 LSB maximum, 20.3 LSB RMS
   * - Broken model: ALPHA changed from -25987 to -25897
     - ``python3 model/precision.py error --quick --mutate alpha``
     - fails the bound, 182 LSB maximum, 36.8 LSB RMS
   * - Short frames, every height up to 2^(NL+1)
     - ``python3 model/precision.py short``
     - pass, see Short frames
   * - Broken step table: K folded at one-sample levels
     - ``python3 model/precision.py short --mutate single``
     - fails the bound, 1,953 LSB maximum, 655 LSB RMS

The job order depends only on the heights and the level count, never on the width, so each height is checked once for all legal widths.

Short frames
------------

A frame of at most 2^(NL-1) lines has one-sample columns at its coarsest levels, and its step table leaves out their vertical K (see Step scaling). Before that rule, a trial frame of 1024 x 32 with six levels gave 459 LSB against the double-precision synthesis, against about 4 LSB at 48 lines. At 32 lines level 6 has one-sample columns, and the table folded a vertical K into LL6 and HL6 that the standard's synthesis never applies, so everything that level 6 hands down was K times too large. The model's lifting and boundary rules were not at fault, and neither was the reference, which reconstructs every length from 1 to 16 samples to within 1.2e-15 after its own analysis and copies a one-sample signal as the standard does.

The cause was found on the trial frame (seed 14, the seed that reproduces the 459 LSB) by a one-off computation on the model's trace, which is not kept in the repository. It compared the LL5 rows that level 6 hands down with the reference's LL5, and the pixels with the standard's synthesis and with one that scales one-sample signals by K.

.. list-table::
   :header-rows: 1

   * - Quantity
     - K folded at level 6
     - Vertical K left out
   * - LL6 entry of component 0
     - 69,584
     - 56,564
   * - LL5 rows from level 6 against the reference, least-squares ratio
     - 1.23015
     - 0.99998
   * - LL5 rows, largest difference (units)
     - 568.1
     - 0.1
   * - Pixels against the standard's synthesis, max and RMS (LSB)
     - 459.09 and 113.99
     - 3.77 and 0.599
   * - Pixels against a synthesis that scales one-sample signals by K
     - 3.76 and 0.524
     - 459.61 and 114.31

``python3 model/precision.py short`` repeats the trial frame and decodes every height from 1 to 2^(NL+1) at the narrowest width for every level count and discard, so that the coarse levels see columns of one to four samples. ``--mutate single`` folds K at every level as before.

Command: ``python3 model/precision.py short --processes 3`` and the same with ``--mutate single``

.. list-table::
   :header-rows: 1

   * - NL
     - D
     - Width
     - Pixel max (at H)
     - Pixel RMS (at H)
     - Pixel max, K folded
   * - 1
     - 0
     - 256
     - 0.99 (2)
     - 0.316 (4)
     - 376 (1)
   * - 2
     - 0
     - 256
     - 2.62 (6)
     - 0.411 (6)
     - 662 (1)
   * - 2
     - 1
     - 512
     - 0.86 (7)
     - 0.324 (7)
     - 368 (1)
   * - 3
     - 0
     - 256
     - 3.04 (14)
     - 0.523 (15)
     - 1,050 (1)
   * - 3
     - 1
     - 512
     - 2.58 (15)
     - 0.413 (16)
     - 688 (2)
   * - 3
     - 2
     - 1024
     - 0.90 (13)
     - 0.295 (8)
     - 380 (2)
   * - 4
     - 0
     - 256
     - 4.25 (22)
     - 0.601 (14)
     - 1,144 (1)
   * - 4
     - 1
     - 512
     - 3.24 (26)
     - 0.517 (29)
     - 979 (2)
   * - 4
     - 2
     - 1024
     - 2.91 (29)
     - 0.411 (29)
     - 765 (1)
   * - 5
     - 0
     - 256
     - 4.93 (63)
     - 0.678 (48)
     - 1,846 (1)
   * - 5
     - 1
     - 512
     - 3.99 (59)
     - 0.582 (48)
     - 1,402 (1)
   * - 5
     - 2
     - 1024
     - 3.52 (52)
     - 0.502 (54)
     - 1,093 (2)
   * - 6
     - 0
     - 256
     - 5.49 (120)
     - 0.759 (102)
     - 1,953 (1)
   * - 6
     - 1
     - 512
     - 5.04 (109)
     - 0.665 (95)
     - 1,727 (1)
   * - 6
     - 2
     - 1024
     - 4.76 (91)
     - 0.558 (92)
     - 1,528 (3)

The 741 frames pass the bound, the worst at 5.49 LSB and 0.759 LSB RMS, and the trial frame gives 3.77 LSB and 0.599 LSB RMS. With ``--mutate single`` the study fails, at 459.09 LSB on the trial frame and up to 1,953 LSB on a one-line frame. The step tables of the two rules are equal, entry for entry, for every height above 2^(NL-1) (every NL, D and H up to 2160), so the error study above and the other test cases are unchanged.

The RTL needs no change, because the step table is an input. The case ``tests/cases/one_sample`` holds the trial frame, a 512 x 16 frame with one-sample columns at levels 5 and 6, a 512 x 7 frame with four levels and one discarded, and a one-line frame with three levels. The top-level testbench, built with Verilator outside sign-off, passes it with 19,072 beats checked and no error, and it fails when one expected beat is changed::

   verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module ijiraq_idwt_tb \
     -Mdir build/top_bench/obj tb/ijiraq_idwt_tb.sv rtl/common/*.v rtl/engine/*.v rtl/top/*.v sim/*.v
   build/top_bench/obj/Vijiraq_idwt_tb +test=one_sample +case=tests/cases/one_sample +seed=5 \
     +gap_pct=10 +ready_pct=85 +period_ns=0.943

The engine development bench (tb/engine) passes the same case on each of the four engines, 4,768 pairs each. The sign-off bench already has twelve runs, the most that sign-off accepts, so it does not run this case.

Not measured
------------

* The error of whole 4K frames. The study decodes frames of 1080 lines and every window of a 1024-column output image. The 4K test cases cover the first jobs of windows 0, 3 and 7.
* Natural images. The frames are synthetic, with more full-scale detail than camera content.
* Coarse quantization. Only the steps above were used, so the headroom for larger quantization errors is argued, not measured.
* Short frames wider than the narrowest legal width. The short-frame study decodes one window for each height, and the trial frame four.
