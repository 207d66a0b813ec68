Interface of the vdec block
===========================

The block takes a command stream from the codec DSP, fetches reference samples over an AXI4 read port, and sends reconstructed samples to the loop filter. This document gives every port, the packet formats, the order of the sample stream, the behaviour after errors and resets, and the outcome wherever two requests meet on one resource. You can verify the block from it together with the bit-exact arithmetic in the specification.

Ports
-----

Every output is driven by a register, and no combinational path runs from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 118.8 MHz
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``clk_fab``
     - in
     -
     - Fabric clock, 133 MHz, asynchronous to ``clk_core``
   * - ``fab_rst_n``
     - in
     - async
     - Fabric reset, active low
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - Bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - both
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - both
     - Scan chain outputs
   * - ``cmd_valid``
     - in
     - core
     - Command word valid
   * - ``cmd_ready``
     - out
     - core
     - Command word accepted when ``cmd_valid`` and ``cmd_ready`` are high at a rising edge
   * - ``cmd_data[63:0]``
     - in
     - core
     - Command word
   * - ``cmd_err``
     - out
     - core
     - Recoverable error of the current picture, sticky
   * - ``cmd_fault``
     - out
     - core
     - Protocol error, sticky until the core reset
   * - ``pix_valid``
     - out
     - core
     - Sample word valid
   * - ``pix_ready``
     - in
     - core
     - Loop filter accepts the word
   * - ``pix_data[63:0]``
     - out
     - core
     - Eight samples, sample 0 in bits 7:0
   * - ``pix_last``
     - out
     - core
     - Last word of a macroblock group
   * - ``m_axi_araddr[31:0]``
     - out
     - fabric
     - Burst address, 16-byte aligned
   * - ``m_axi_arlen[7:0]``
     - out
     - fabric
     - Beats less one, 0 to 2
   * - ``m_axi_arvalid``
     - out
     - fabric
     - Read request valid
   * - ``m_axi_arready``
     - in
     - fabric
     - Read request accepted
   * - ``m_axi_rdata[127:0]``
     - in
     - fabric
     - Read data, byte 0 of the beat in bits 7:0
   * - ``m_axi_rresp[1:0]``
     - in
     - fabric
     - Read response
   * - ``m_axi_rlast``
     - in
     - fabric
     - Last beat of a burst
   * - ``m_axi_rvalid``
     - in
     - fabric
     - Read data valid
   * - ``m_axi_rready``
     - out
     - fabric
     - Read data accepted

The AXI signals that are not listed take the interconnect's defaults: ARID 0, ARSIZE 4 (16 bytes), ARBURST INCR, ARCACHE, ARPROT and ARLOCK 0.

Command stream
--------------

The DSP sends 64-bit words. A packet starts with a header word whose bits 63:60 give its type. Reserved fields must be 0, and the block ignores them.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Type
     - Packet
     - Words
   * - 1
     - Picture configuration
     - 5
   * - 2
     - Bitplane
     - 1 + ceil(NBITS / 64)
   * - 3
     - Macroblock header
     - 1 + 0 to 3 motion vector words
   * - 4
     - Coefficients
     - 1 + 16 for each coded block

Any other type is a protocol error.

``cmd_ready`` is low at the start of every packet. The block checks a header word while it is offered, so ``cmd_ready`` rises only after an edge at which ``cmd_valid`` is high with a header that can be taken, and the header is accepted at the following edge at the earliest. A macroblock header waits longer, until its flag bits have been read from the bitplanes. The DSP may withdraw a word that has not been accepted, but ``cmd_data`` must not change until that word is accepted, because the checks are made on the word first offered.

Inside a packet ``cmd_ready`` falls only when ``cmd_fault`` rises or the intake has no room, and the intake fills only while a bitplane or coefficient word waits for its unit. While ``cmd_fault`` is low, the DSP can rely on the following rules:

- Once ``cmd_ready`` is high, it stays high until a word is accepted. A word that is offered late, or withdrawn and offered again, is therefore accepted at the first edge at which ``cmd_valid`` is high.
- After the first word of a configuration packet or of a coefficient packet is accepted, ``cmd_ready`` is high at the next edge, because the intake does not store that word.
- The four words that follow the first word of a configuration packet are accepted at consecutive edges when the DSP offers them without a gap.

After any other word of a packet ``cmd_ready`` can be low for as long as the intake stays full, and the DSP must not rely on any other pattern of ``cmd_ready``.

Picture configuration
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 59:49
     - WIDTH
     - Luma width in samples, 1 to 1920
   * - 0
     - 48:38
     - HEIGHT
     - Luma height in samples, 1 to 1088
   * - 0
     - 37:36
     - PTYPE
     - 0 I, 1 P, 2 B, 3 BI
   * - 0
     - 35
     - BILINEAR
     - 1 selects bilinear luma interpolation (MVMODE 1-MV half-pel bilinear), 0 bicubic
   * - 0
     - 34
     - RND
     - Rounding control of the interpolation
   * - 0
     - 33:32
     - OVERLAP
     - 0 off, 1 on for every intra block, 2 per macroblock from plane 2 (3 is treated as 0)
   * - 0
     - 31:29
     - PRESENT
     - Bit k set: plane k of this picture is sent as a bitplane packet; clear: the flag comes from the macroblock header
   * - 0
     - 28
     - ICF
     - Intensity compensation of the forward reference
   * - 0
     - 27:22
     - LUMSCALE_F
     - Forward LUMSCALE
   * - 0
     - 21:16
     - LUMSHIFT_F
     - Forward LUMSHIFT
   * - 0
     - 15
     - ICB
     - Intensity compensation of the backward reference
   * - 0
     - 14:9
     - LUMSCALE_B
     - Backward LUMSCALE
   * - 0
     - 8:3
     - LUMSHIFT_B
     - Backward LUMSHIFT
   * - 1
     - 63:32, 31:0
     - FWD_Y, BWD_Y
     - Byte address of luma sample (0, 0) of the forward and backward reference
   * - 2
     - 63:32, 31:0
     - FWD_CB, BWD_CB
     - Byte address of Cb sample (0, 0)
   * - 3
     - 63:32, 31:0
     - FWD_CR, BWD_CR
     - Byte address of Cr sample (0, 0)
   * - 4
     - 24:16
     - STRIDE_Y
     - Luma line pitch in units of 16 bytes
   * - 4
     - 8:0
     - STRIDE_C
     - Chroma line pitch in units of 16 bytes

Plane base addresses must be 16-byte aligned; bits 3:0 are ignored. Luma sample (x, y) of a reference lies at ``Y + y * 16 * STRIDE_Y + x``, and chroma sample (x, y) at ``CB + y * 16 * STRIDE_C + x`` and likewise for Cr. The chroma planes are ``(WIDTH + 1) / 2`` by ``(HEIGHT + 1) / 2`` samples. The picture has ``MBW = ceil(WIDTH / 16)`` by ``MBH = ceil(HEIGHT / 16)`` macroblocks.

The configuration packet is a barrier. Its first word waits with ``cmd_ready`` low until every macroblock accepted before it has been sent east in full. The settings then load, ``cmd_err`` clears, and the remaining four words are accepted. A picture must be configured before its first bitplane or macroblock header.

Bitplane
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 59:58
     - PLANE
     - 0 SKIPMB, 1 MVTYPEMB in P and DIRECTMB in B pictures, 2 OVERFLAGS (3 is a protocol error)
   * - 57:55
     - IMODE
     - 0 raw, 1 Norm-2, 2 Diff-2, 3 Norm-6, 4 Diff-6, 5 row-skip, 6 column-skip (7 is a protocol error)
   * - 54
     - INVERT
     - The INVERT bit of the bitplane syntax
   * - 53:40
     - NBITS
     - Number of payload bits, 0 to 16383

The payload words follow, first bit in bit 63 of the first word. They hold the coded bitplane after the INVERT and IMODE elements, as the VC-1 standard (SMPTE 421M, section 8.7, Bitplane Coding) defines it for a plane of MBW by MBH flags. Raw mode carries one bit a macroblock in raster order with no further syntax, and the DSP applies no INVERT to it; INVERT then inverts every flag. If the decoder needs more than NBITS bits, the packet is a protocol error. Bits left over are ignored. Bitplane packets of a picture must come after its configuration and before its first macroblock header; a bitplane packet after a header of the same picture is a protocol error. A later packet of the same plane replaces the earlier one, and a plane whose PRESENT bit is clear is decoded but not used.

Macroblock header
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 59:53
     - MBX
     - Macroblock column
   * - 52:46
     - MBY
     - Macroblock row
   * - 45:40
     - INTRA
     - Bit b set: block b is intra (blocks 0 to 3 luma in raster order, 4 Cb, 5 Cr)
   * - 39
     - SKIP
     - Skipped macroblock, used when plane 0 is not present
   * - 38
     - FOURMV
     - Four luma vectors, used in P pictures when plane 1 is not present
   * - 37:36
     - BDIR
     - Direction in B pictures: 1 forward, 2 backward, 3 both
   * - 35
     - OVERFLAG
     - Overlap flag, used when OVERLAP is 2 and plane 2 is not present
   * - 34:29
     - CBP
     - Bit b set: block b has coefficients
   * - 28:17
     - TTYPE
     - Transform type of block b in bits 18+2b:17+2b: 0 8x8, 1 8x4, 2 4x8, 3 4x4

Macroblocks must arrive in raster order, starting at (0, 0) after each configuration; an MBX or MBY that differs from the expected position is a protocol error. The block resolves each header with the plane flags of its position:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Result
     - Rule
   * - skip
     - P and B: plane 0 if present, else SKIP. I and BI: 0
   * - intra
     - I and BI: all six blocks. P and B: 0 if skip, else INTRA
   * - fourmv
     - P: plane 1 if present, else FOURMV. Other types: 0
   * - direction
     - No blocks inter: none. P: forward. B: both if plane 1 is present and set, else BDIR (0 is a protocol error)
   * - coded blocks
     - 0 if skip, else CBP
   * - transform type
     - 8x8 for intra blocks, else TTYPE
   * - smooth(b)
     - intra(b), and OVERLAP is 1, or OVERLAP is 2 and the overflag is set (plane 2 if present, else OVERFLAG)

Motion vector words follow the header word. A vector is 32 bits, x in bits 31:16 and y in bits 15:0, each signed in quarter samples of its plane. The first vector of a word is in bits 63:32.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Macroblock
     - Words
     - Vectors
   * - no inter block
     - 0, also when fourmv is set
     -
   * - fourmv
     - 3
     - luma 0, luma 1; luma 2, luma 3; chroma, unused
   * - both directions
     - 2
     - forward luma, forward chroma; backward luma, backward chroma
   * - one direction
     - 1
     - luma, chroma

The DSP derives every vector, chroma vectors included, as the VC-1 standard prescribes. A vector of an intra block is ignored.

Coefficients
~~~~~~~~~~~~

Bits 6:0 of the header word give the number of coefficient words, which must equal 16 times the number of coded blocks of the header that the packet belongs to. Each coded block follows in block order as 16 words. Word k holds coefficients 4k to 4k+3 of the block in raster order, coefficient 4k in bits 15:0. Coefficients are dequantized, signed, and must lie in -2048 to 2047; bits 15:12 are ignored. An 8x4, 4x8 or 4x4 block places its sub-blocks at their positions in the 8x8 array.

Pairing and outstanding headers
-------------------------------

Coefficient packets pair with headers in order, skipping headers with no coded block. A header is outstanding from its acceptance until its coefficient packet has been accepted. A header with no coded block has no coefficient packet, and stops being outstanding when every earlier header has stopped being outstanding.

To sustain the throughput, send the header of each macroblock, with its vector words, before the coefficient packet of the macroblock ahead of it (the throughput chapter, section Look-ahead).

Protocol errors:

- a header word while six headers are outstanding,
- a coefficient packet while no header with coded blocks is outstanding,
- a coefficient count that differs from the header's,
- a header or bitplane packet before the first configuration after the core reset,
- a configuration packet while a header is outstanding, which would otherwise wait at the barrier for ever,
- an unknown packet type, plane or IMODE, a bitplane packet after a header of the same picture, a B macroblock with no direction, or an MBX or MBY out of order,
- a bitplane payload that is exhausted before the plane is complete, or a Norm-6 code word that the code table does not hold.

On a protocol error ``cmd_fault`` rises in the cycle after the offending word is presented, ``cmd_ready`` stays low until the core reset, and the word is not accepted. A B macroblock with no direction is found only after its plane flags have been read, so for it ``cmd_fault`` rises 14 cycles later. A word behind a bitplane packet is checked once the plane is decoded, and ``cmd_fault`` rises in the cycle after that. A fault in the bitplane packet itself raises ``cmd_fault`` when the decoder finds it. No word is accepted after the edge at which ``cmd_fault`` rises, so a code fault found before the last payload word has been accepted refuses the rest of the packet. Packets accepted before the fault complete normally, except that a macroblock whose header still waits for its coefficients can send part of its group east. Only the core reset clears ``cmd_fault``.

Errors of the picture
---------------------

``cmd_err`` is set by a read response other than OKAY, whose data is used as returned, and by a fabric reset (section Resets). It stays set until a configuration packet loads, or the core reset. Decoding goes on in both cases.

Sample stream
-------------

Every accepted macroblock (x, y) produces one group of words on the east port, in macroblock order. A group carries the samples that became final with that macroblock. The luma part of the window spans columns ``16x - 2`` to ``16x + 13`` and rows ``16y - 2`` to ``16y + 13``. In the first macroblock column and row the window starts at 0, and in the last it ends at the last sample of the macroblock grid (``16 MBW - 1``, ``16 MBH - 1``). The chroma parts span ``8x - 2`` to ``8x + 5`` in both directions, narrowed and widened alike. The samples of a group are sent in the order below, packed eight to a word with no gap, sample i in byte ``i mod 8`` of word ``i / 8``. Bytes after the last sample of a group are 0. ``pix_last`` marks the last word. ``pix_valid``, ``pix_data`` and ``pix_last`` hold while ``pix_valid`` is high and ``pix_ready`` is low.

The order follows the transform rows that complete the samples. In macroblock-local coordinates, let ``A`` be columns ``cL`` to 5 and ``B`` columns 6 to ``cR``, where ``cL`` is 0 in the first column and -2 otherwise, and ``cR`` is 15 in the last column and 13 otherwise. Let ``rT`` be 0 in the first row and -2 otherwise. Within a step, rows go top to bottom and each row left to right.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Step
     - Plane and block
     - Samples
   * - 1
     - Y, block 0
     - rows ``rT`` to 1 of A, then rows 2, 3, 4 and 5 of A
   * - 2
     - Y, block 1
     - rows ``rT`` to 1 of B, then rows 2 to 5 of B
   * - 3
     - Y, block 2
     - rows 6 to 9 of A, then rows 10 to 13 of A, then rows 14 and 15 of A in the last row only
   * - 4
     - Y, block 3
     - rows 6 to 9 of B, then rows 10 to 13 of B, then rows 14 and 15 of B in the last row only
   * - 5
     - Cb
     - with ``C`` the columns ``cL`` to 5 (to 7 in the last column): rows ``rT`` to 1 of C, rows 2 to 5 of C, then rows 6 and 7 of C in the last row only
   * - 6
     - Cr
     - as Cb

A group therefore holds 34 to 66 words. An interior macroblock sends 256 luma and 128 chroma samples in 48 words. Rows 14 and 15 of luma and rows 6 and 7 of chroma of a macroblock that is not in the last row are sent with the macroblock below, as its rows -2 and -1. Columns 14 and 15 are sent with the macroblock to the right as its columns -2 and -1.

Each sample is ``clamp(v + 128, 0, 255)``, where v is the value after overlap smoothing in the specification's arithmetic. A block whose prediction fetch failed is predicted as 128 in every sample.

Reference fetch
---------------

The block reads the forward and backward references with one AXI ID, so read data returns in order. Each burst reads part of one line of one plane. Bursts are INCR, 16 bytes a beat, 1 to 3 beats, 16-byte aligned, and never cross a 4 KB boundary; a line that would cross one is read as two bursts. The addresses read are those of the specification's window for each macroblock, with coordinates clamped to the plane, so a vector far outside the picture reads only lines and beats inside it. The number of bursts in flight is limited only by the block's queues, and the block accepts read data at one beat a fabric cycle while its read-data FIFO has room.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer of its own clock. Let edge n be the n-th rising edge of the clock after the reset port rises.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Behaviour
   * - ``core_rst_n`` low
     - All core logic resets: ``cmd_ready``, ``pix_valid``, ``cmd_err`` and ``cmd_fault`` go low, the settings, planes, headers, windows and row buffers are lost. Both halves of both FIFOs clear. The fabric side holds a request already presented on AR until ``m_axi_arready``, and accepts and discards the read data of every burst still outstanding.
   * - ``core_rst_n`` high
     - The intake checks words from edge 3 of ``clk_core``, so a configuration word offered then is accepted at edge 4. The block waits for a configuration packet.
   * - ``fab_rst_n`` low
     - ``m_axi_arvalid`` and ``m_axi_rready`` go low at once. Both FIFOs clear. Every window whose fetch has not completed is marked failed, ``cmd_err`` is set (the integration notes, section Resets, give the edge and the one exception), and the core goes on: the macroblocks of failed windows are sent east with a prediction of 128.
   * - ``fab_rst_n`` high
     - ``m_axi_rready`` is high from edge 3 of ``clk_fab``; requests are issued again as the core queues them.

A macroblock whose fetch was not yet started when the fabric reset ends is fetched normally.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - Window SRAMs
     - The interpolator's read wins. The fetch writes in cycles without a read, so the interpolator is never delayed by a write.
   * - Window slots
     - The fetch takes slots in order and waits while the next slot is busy. The interpolator frees a slot after the last block of its macroblock. A slot is never written while it is busy with another macroblock.
   * - Request FIFO
     - The fetch waits while it is full.
   * - Read-data FIFO
     - The fabric side drops ``m_axi_rready`` while it is full.
   * - Row SRAMs
     - Only the overlap unit uses them. The read of a column's old rows always comes before the write of its new ones.
   * - Plane SRAMs
     - Writes of a bitplane packet and flag reads never meet, because bitplane packets precede the headers of their picture.
