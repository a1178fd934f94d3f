Ijiraq-IDWT interface
=====================

Ijiraq-IDWT has four ingress ports that carry code-block stripes and configuration packets, one egress port that carries reconstructed pixels, two clocks with a reset each, and scan ports. All ports follow AXI4-Stream: a transfer takes place on a rising clock edge at which both TVALID and TREADY are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - core_clk
     - 1
     - in
     -
     - Core clock, 1.06 GHz (943 ps)
   * - core_rst_n
     - 1
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - egress_clk
     - 1
     - in
     -
     - Egress clock, 594 MHz (1684 ps), asynchronous to core_clk
   * - egress_rst_n
     - 1
     - in
     - async
     - Egress reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - s{p}_axis_tdata (p = 0..3)
     - 64
     - in
     - core_clk
     - Ingress data: a header beat, then 32 data beats
   * - s{p}_axis_tvalid
     - 1
     - in
     - core_clk
     - Ingress valid
   * - s{p}_axis_tready
     - 1
     - out
     - core_clk
     - Ingress ready, driven straight from a register
   * - s{p}_axis_tlast
     - 1
     - in
     - core_clk
     - High on the last data beat of a packet
   * - s{p}_axis_tuser
     - 1
     - in
     - core_clk
     - On the header beat: 1 for a configuration packet, 0 for a stripe packet. Ignored on data beats
   * - m_axis_tdata
     - 72
     - out
     - egress_clk
     - Two horizontally adjacent pixels of one line
   * - m_axis_tvalid
     - 1
     - out
     - egress_clk
     - Egress valid, driven straight from a register
   * - m_axis_tready
     - 1
     - in
     - egress_clk
     - Egress ready
   * - m_axis_tlast
     - 1
     - out
     - egress_clk
     - High on the beat that completes a window
   * - m_axis_tuser
     - 24
     - out
     - egress_clk
     - Position of the beat: [11:0] column of the left pixel, [23:12] line
   * - scan_en
     - 1
     - in
     - static
     - Scan enable; 0 in functional mode
   * - test_mode
     - 1
     - in
     - static
     - Test mode: bypasses the reset synchronizers; 0 in functional mode
   * - scan_in
     - 20
     - in
     - shift
     - Scan chain inputs
   * - scan_out
     - 20
     - out
     - shift
     - Scan chain outputs

Scan chains 0 to 15 run through the engines (four per engine, engine k holding chains 4k to 4k+3). Chains 16 to 18 hold the top level's core_clk registers and chain 19 its egress_clk registers. In functional mode scan_out is driven but carries no information.

Stripe packets
--------------

A stripe packet carries one stripe of a code-block: four rows by 32 columns of quantized coefficients of one subband. It is a header beat followed by 32 data beats, and TLAST is high on the last data beat. Data beat i (0 to 31) holds column i of the stripe, rows 0 to 3, as 16-bit two's complement integers.

.. list-table:: Stripe header beat (TUSER = 0)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - frame
     - Frame number, modulo 16
   * - 5:4
     - component
     - 0, 1 or 2
   * - 8:6
     - level
     - Decomposition level k, 1 to 6
   * - 10:9
     - band
     - 0 LL, 1 HL, 2 LH, 3 HH (LL only at the coarsest level)
   * - 17:11
     - block_row
     - Code-block row within the subband (32 subband rows each)
   * - 24:18
     - block_column
     - Code-block column within the subband (32 subband columns each)
   * - 27:25
     - stripe
     - Stripe within the code-block, 0 to 7 (rows 4s to 4s+3)
   * - 31:28
     - window
     - Window that this delivery is for, 0 to 15
   * - 63:32
     - reserved
     - Must be 0

.. list-table:: Data beat
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - Row 0 of column i
   * - 31:16
     - Row 1 of column i
   * - 47:32
     - Row 2 of column i
   * - 63:48
     - Row 3 of column i

Rows and columns that lie outside the subband carry 0 and are ignored. A stripe whose rows all lie outside the subband is never sent.

Configuration packets
---------------------

A configuration packet is a header beat with TUSER = 1 followed by 32 data beats, with TLAST on the last. It sets the geometry of one frame and writes the 64-entry step table.

.. list-table:: Configuration header beat (TUSER = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - frame
     - Frame number that this configuration applies to
   * - 6:4
     - levels
     - Decomposition levels NL of the codestream, 1 to 6
   * - 8:7
     - discard
     - Finest levels D to discard, 0 to 2, with D < NL
   * - 13:9
     - width
     - Frame width of the codestream in units of 256 columns, 1 to 16
   * - 25:14
     - height
     - Frame height of the codestream in lines, 1 to 4095
   * - 29:26
     - first_window
     - First window of the output image to reconstruct; windows before it are skipped and their stripes are not sent
   * - 63:30
     - reserved
     - Must be 0

The output image is the codestream's image reduced by 2^D in each direction, so its width (W >> D) must itself be a multiple of 256.

Data beat i of a configuration packet holds step-table entries 2i ([27:0]) and 2i+1 ([59:32]); bits 31:28 and 63:60 are reserved. A step is an unsigned number with 16 fractional bits: the quantizer step of the band multiplied by the band's synthesis gain (the 9/7 scaling factor K of each synthesis step that the band passes through, see the specification). The entry of component c, level k and band b is

* c x 20 + 3 x (k - 1) + (b - 1) for HL, LH and HH,
* c x 20 + 18 for the LL band of level NL.

Entries 19, 39, 59 and 60 to 63 are unused.

Egress beats
------------

.. list-table:: Egress beat
   :header-rows: 1

   * - Bits
     - Content
   * - 11:0
     - Left pixel (even column), component 0
   * - 23:12
     - Left pixel, component 1
   * - 35:24
     - Left pixel, component 2
   * - 47:36
     - Right pixel (odd column), component 0
   * - 59:48
     - Right pixel, component 1
   * - 71:60
     - Right pixel, component 2

Each component is an unsigned 12-bit sample after the inverse ICT, the DC level shift of 2048, rounding and the clamp to 0..4095. TUSER gives the line and the column of the left pixel in the output image. Within the stripe of one engine (64 columns of one window) the beats come in the order given in the specification (Output order). Beats of different stripes interleave in any order. TLAST is high on the one beat that completes a window, which is the last of the four stripes' last beats.
