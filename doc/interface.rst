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
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer. At least eight egress_clk cycles (13.5 ns) low
   * - egress_clk
     - 1
     - in
     -
     - Egress clock, 594 MHz (1684 ps), asynchronous to core_clk
   * - egress_rst_n
     - 1
     - in
     - async
     - Egress reset, active low, asserted asynchronously, released through a two-stage synchronizer. At least eight egress_clk cycles (13.5 ns) low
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
     - Scan enable, 0 in functional mode
   * - test_mode
     - 1
     - in
     - static
     - Test mode, 0 in functional mode. Bypasses the reset synchronizers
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
     - Frame height of the codestream in lines, 1 to 2160
   * - 29:26
     - first_window
     - First window of the output image to reconstruct. Windows before it are skipped, and their stripes are not sent
   * - 63:30
     - reserved
     - Must be 0

The output image is the codestream's image reduced by 2^D in each direction, so its width (W >> D) must itself be a multiple of 256.

Data beat i of a configuration packet holds step-table entries 2i ([27:0]) and 2i+1 ([59:32]). Bits 31:28 and 63:60 are reserved. A step is an unsigned number with 16 fractional bits: the quantizer step of the band multiplied by the band's synthesis gain (the 9/7 scaling factor K of each synthesis step that the band passes through, see the specification). The entry of component c, level k and band b is

* c x 20 + 3 x (k - 1) + (b - 1) for HL, LH and HH,
* c x 20 + 18 for the LL band of level NL.

A level whose columns have one sample (a frame height of at most 2^(k - 1) lines) is reconstructed vertically by copying, as the JPEG 2000 core coding system specifies for a one-sample signal (Annex F), so that level contributes no vertical K to the steps of its own bands or of the coarser bands that pass through it.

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

Arrival contract
----------------

The staging holds only a few quad rows of each band of the window, so the upstream must deliver stripes close to the order in which the engines read them. The rules in this section are the contract. Under them the ingress may hold a packet for a while, but it never deadlocks.

Every delivery of a stripe has a sort key of five fields, compared in this order.

.. list-table:: Sort key
   :header-rows: 1

   * - Field
     - Value
   * - Job
     - Position, in the frame's job sequence, of the job that reads the stripe in the delivery's window. The sequence runs through the windows from first_window on, and within each window through the jobs in the order of the specification (Level selection), which is the same for all four engines. A stripe of effective level j = k - D and quad row q = 8 x block_row + stripe is read by job q of level j.
   * - Engine
     - The lowest engine whose range at level j meets the stripe's block column
   * - Quad column
     - The first quad column g of that engine's range that lies in the block column
   * - Component
     - 0, 1 or 2
   * - Band
     - LL 0, HL 1, LH 2, HH 3, as in the header

The upstream must keep these rules:

1. A stripe is sent once for each window whose range at its level it meets, with that window in the header. The range of window w at level j runs from the lowest a(j) to the highest b(j) of its four engines (specification, Column ranges), and a stripe meets it when any of its 32 columns lies in it. Stripes of windows before first_window, stripes of discarded levels and stripes whose rows all lie outside the band are not sent.
2. Each port sends its own stripes of a frame in increasing order of the sort key. Which port carries which stripe is free, and the four ports may interleave in any way.
3. Each frame has exactly one configuration packet, on any port. On that port it follows every stripe of earlier frames and comes before every stripe of its own frame.
4. A frame's configuration packet is presented only after the last beat of the previous frame's configuration packet has been transferred.
5. Every stripe carries the frame number of its frame's configuration packet. Each frame carries the previous frame's number plus one, modulo 16. The first frame after a core reset can carry any number.
6. After a core reset every port starts with a header beat.

The ingress holds a packet at its header in these cases:

* A stripe whose frame is not the current frame waits until the current frame's last staging read has issued and the last beat of its own frame's configuration packet has been transferred. Until the first configuration packet after a reset has been transferred to its last beat, there is no current frame and every stripe waits. In this document a configuration is applied when the last beat of its packet has been transferred: its frame then becomes the current frame, and its geometry and step table take effect.
* A stripe whose ring row is still in use waits until the row is free (specification, Staging).
* A configuration packet waits until the current frame's last staging read has issued, and while a lower port's configuration packet is being taken.

A held packet waits with TREADY low. A held stripe can have its header and its first eight data beats transferred into the port's two quad buffers before TREADY falls. While it waits for its ring row, the port drops the quads (four data beats each) that lie outside the window's range as they arrive, and these do not count among the eight. Whether the header beat of a held configuration packet is transferred before the hold starts is not specified. TREADY can also fall within a packet while the port's quad buffers wait for their staging writes. If you verify the ingress, accept a hold of any length within these rules, and do not rely on the beat at which TREADY falls.

Delivery multiplicities
-----------------------

Because a window reads four support columns on each side, a code-block is delivered for every window whose range it meets, and the upstream sends more than the codestream holds. The table gives the multiplicity for a 4K six-level frame (W = 4096, H = 2160, D = 0, 16 windows).

.. list-table:: Deliveries of a 4K six-level frame
   :header-rows: 1

   * - Level
     - Band width
     - Block columns
     - Windows meeting a block column, summed
     - Multiplicity
   * - 1
     - 2048
     - 64
     - 94
     - 1.47
   * - 2
     - 1024
     - 32
     - 62
     - 1.94
   * - 3
     - 512
     - 16
     - 46
     - 2.88
   * - 4
     - 256
     - 8
     - 30
     - 3.75
   * - 5
     - 128
     - 4
     - 22
     - 5.50
   * - 6
     - 64
     - 2
     - 18
     - 9.00

An interior window meets six block columns of a level-1 band, four at level 2 and three at level 3. At level 6 each block column is met by 9 of the 16 windows. Over the frame's 26,292 code-blocks there are 44,352 deliveries, 1.69 times the codestream. Counted in stripes the figure is 346,392 for 207,468, or 1.67. It is lower because the coarse levels, which have the highest multiplicity, have partly empty last block rows that carry fewer stripes.

Delivery rates
--------------

A 4K six-level frame is 346,392 stripe packets and one configuration packet, each 33 beats, which is 11,430,969 beats. The sustained rates below spread them over the frame time. The per-port figures assume that the upstream splits the stripes evenly over the four ports.

.. list-table:: Ingress rates for a 4K six-level frame
   :header-rows: 1

   * - Case
     - Frame time (core cycles)
     - Beats per cycle, all ports
     - Beats per cycle, per port
     - Mbeat/s per port
   * - Sustained at the need of 0.801 pixels per cycle
     - 11,041,667
     - 1.04
     - 0.26
     - 274
   * - Sustained at the engines' rate of 1.016 pixels per cycle
     - 8,709,120
     - 1.31
     - 0.33
     - 348
   * - Peak, heaviest single job (level 6 with LL, two block columns)
     -
     - 1.77
     - 0.44
     - 469
   * - Port limit
     -
     - 4
     - 1
     - 1,060

The peak is the rate that one job consumes when the upstream is not ahead of it. A job of level j reads one stripe row of every region for each block column that the window meets, in 32 (4G(j) + 2) cycles (specification, Throughput).

.. list-table:: Stripes consumed by one job, most over the windows of a 4K frame
   :header-rows: 1

   * - Level
     - Stripes a job
     - Cycles a job
     - Beats per cycle, all ports
   * - 1
     - 54
     - 1,344
     - 1.33
   * - 2
     - 36
     - 832
     - 1.43
   * - 3
     - 27
     - 576
     - 1.55
   * - 4
     - 18
     - 448
     - 1.33
   * - 5
     - 18
     - 448
     - 1.33
   * - 6
     - 24
     - 448
     - 1.77

The rings let the upstream run RQ(j) - 1 quad rows ahead of the engines (eight at level 1, nine at level 2, seven elsewhere), so it needs to reach a job's rate only while it is catching up. Each port takes at most one beat per cycle, and the staging takes at most one quad, four data beats, per cycle from all ports together.

Where requests meet
-------------------

The table lists every place where two requests can meet on one address or resource, with the outcome. Where the order is free, a testbench must accept any order.

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - A read and a write to the same bank in one cycle
     - Staging bank
     - The read wins. The write waits in its port's register and is granted in a later cycle. In the ECO revision, once the write candidate has lost its bank to a read in three cycles, the reads of that bank are held for one cycle and the write is granted in it (see ECO revision).
   * - Writes from several ports in one cycle
     - Staging write
     - One write per cycle. The arbiter chooses one candidate round-robin among the waiting ports, a cycle ahead, and holds it until it is granted, which happens in the first cycle in which its bank is not being read, and in the ECO revision at the latest in its fourth cycle as the candidate. The other ports wait, and their words do not age meanwhile. Two writes never target the same word, because a ring row is reused only once it is free, so the order between ports does not show at the outputs.
   * - Reads for several engines in one cycle
     - Staging read
     - One read per cycle, round-robin among the engines that have a credit and whose next quad is present. An engine whose next quad is missing waits, and the others go on. In the ECO revision an engine whose next quad lies in the bank of an aged write candidate also waits, for that one cycle.
   * - The read of a quad and the write of that quad
     - Staging word
     - The read always returns the new quad. The scheduler reads a quad only once its stripe's presence bit is set, which happens after the stripe's last quad is written.
   * - A word for an engine whose input buffer is full
     - Engine input buffer
     - Never issued. Each engine returns one credit for each entry it frees and starts with four, and the scheduler never issues without one. Words are issued in exactly the order in which the engine consumes them, so every issued word is consumed and returns its credit, whatever the order in which the stripes arrive.
   * - Configuration packets on several ports
     - Configuration and step table
     - Lowest port first, one at a time.
   * - A stripe of the next frame while the current frame is still read
     - Ingress admission
     - Held at its header until the current frame's last staging read has issued and the next frame's configuration has been applied, that is, its packet's last beat has been transferred.
   * - A stripe whose ring row is still in use
     - Ingress admission
     - Held at its header until every engine has finished the job that read the row's previous quad row, or the old window at that level.
   * - Step table write and read
     - Step table
     - They never meet. The table is written only between a frame's last staging read and the next frame's first.
   * - Pixel pairs of the four engines
     - Merge and egress FIFO
     - Round-robin among the engines that offer a pair. Within a stripe the order is fixed (specification, Output order), and between stripes it is free.
   * - m_axis_tready low for a long time
     - Egress FIFO
     - The FIFO fills, then the merge, the engines' output queues and the engines stop. The scheduler stops when the credits run out, and the ingress holds further stripes at their headers. Nothing is lost.

ECO revision
------------

The ECO revision adds the write-age rule of the specification (ECO revision: write-age rule) to the staging arbiter. It changes nothing that the ports carry. The pixels, their order within each stripe, the interleaving rules between stripes, TLAST, the arrival contract and the reset behaviour are those of the base revision, and no staging read is lost or reordered.

Only timing differs. Once a port requests a staging write for a quad, the write is granted within 15 core_clk cycles. Within an admitted stripe, TREADY therefore stays low for at most 15 core_clk cycles in a row in the ECO revision. The port requests a quad's write three cycles after the quad's last beat is transferred, TREADY can fall two cycles after the request at the earliest, and it rises two cycles after the grant. In the base revision the time has no bound when the engines keep reading one bank. The reads that the rule holds are delayed by one cycle each, which can move egress beats by a few cycles. A testbench must accept the timing of either revision, as the arrival contract already asks for the ingress.

Resets at the ports
-------------------

Each reset port can be asserted alone, at any time and in mid-traffic. The specification (Resets) gives the internal effect, and the table gives what is seen at the ports.

.. list-table::
   :header-rows: 1

   * - Effect
     - Core reset alone (core_rst_n)
     - Egress reset alone (egress_rst_n)
   * - Ingress ports
     - s{p}_axis_tready is low while the core logic is in reset. It can still be high at the first core_clk edge after core_rst_n falls, and a beat transferred there is lost with its packet. Any packet in progress is lost, whatever part of it was transferred.
     - Not affected.
   * - Egress port
     - A new beat can be offered at each of the first five egress_clk edges after core_rst_n falls, and at none from the sixth. An offered beat then stays, with its payload, until it is transferred, and m_axis_tvalid is low afterwards until the egress side of the FIFO leaves reset. The other beats in the FIFO are lost, and the window in flight ends without TLAST.
     - m_axis_tvalid falls at the first egress_clk edge after egress_rst_n falls, which withdraws a beat that was offered and not yet taken. A beat offered when egress_rst_n falls is still transferred if m_axis_tready is high at the first egress_clk edge after the fall. The beats in the FIFO are lost. m_axis_tready is ignored afterwards until the reset ends.
   * - State afterwards
     - No current frame and no configuration. Staging, engines and merge are empty.
     - Frame, configuration and staging are kept. A stripe of which some but not all beats were transferred up to the first egress_clk edge after the fall loses the rest. A stripe of which no beat was transferred is lost whole if the merge had begun it before the reset ended (specification, Resets), and comes whole otherwise. No stripe of a window whose stripe packets are all transferred at the ingress after egress_rst_n rises is lost.
   * - First transfer after the reset ends
     - No transfer takes place on or before the second rising edge of core_clk after core_rst_n rises. A packet presented from the next cycle on must begin with a header. A configuration packet is taken whatever its frame number. A stripe is held at its header until that packet's last beat has been transferred (Arrival contract). On the egress port the first beat belongs to the new frame's first window.
     - m_axis_tvalid stays low until the FIFO reset has been released on the egress side, which takes at most ten egress_clk cycles after both reset ports are high. A window ends without TLAST when a beat of it was transferred up to the first egress_clk edge after the fall and its last beat was not, or when it loses a stripe whole. Every other window gets its TLAST as usual, so the first window whose four stripes all begin after the reset comes whole with TLAST. m_axis_tready may be high or low in the first cycle.

After a core reset the upstream must send the lost frame's stripes again from its first window, behind a new configuration packet. A core reset never withdraws an offered beat. Only the egress reset takes m_axis_tvalid low where a beat was offered and not yet taken, as AXI4-Stream allows for the reset of the port's own domain.
