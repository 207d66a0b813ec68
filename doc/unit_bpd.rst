Bitplane decoder unit
=====================

The unit ``vdec_bpd`` decodes the bitplane packets of a picture into the three plane SRAMs and serves the three flags of a macroblock to the command intake. Plane k is held in SRAM ``bp``\ k, 512 words of 16 bits. The flag of macroblock (x, y) is bit (y MBW + x) mod 16 of word (y MBW + x) / 16, so a 1080p plane of 120x68 macroblocks fills 510 words. The bitplane syntax is that of SMPTE 421M, section 8.7 (Bitplane Coding).

A packet flows through four stages. A bit buffer (``vdec_bpd_bits``) holds the current payload word and a window of up to 22 bits, and shows the decoder the next six bits. The decoder takes one step a cycle, consuming up to six bits, and turns each code word into a group of flags with a start address and a shape. An emitter walks the group and writes one flag a cycle through a write combiner, which collects the flags of one SRAM word and writes them with the bit mask when the next flag falls into another word. The differential modes then run a second pass over the plane in raster order. Every flag of the plane is written in every mode, so no flag of an earlier picture survives.

Ports
-----

The ports are those of the ``u_bpd`` instance in the top level.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronized core reset, active low
   * - ``pic``
     - in
     - Picture settings. ``mb_width``, ``mb_height`` and ``plane_present`` are used.
   * - ``bp_valid``, ``bp_ready``, ``bp_first``, ``bp_data[63:0]``
     - in, out, in, in
     - Words of a bitplane packet, ``bp_first`` on its header word
   * - ``bp_idle``
     - out
     - High while no packet is in progress
   * - ``bp_err``
     - out
     - Protocol error of a packet, high until the core reset
   * - ``flag_req``, ``flag_mbx[6:0]``, ``flag_mby[6:0]``
     - in
     - Flag request, held until ``flag_ack``
   * - ``flag_ack``, ``flag_bits[2:0]``
     - out
     - One-cycle acknowledge with the flag of plane k in bit k, a register
   * - ``sram_req``, ``sram_we``, ``sram_addr``, ``sram_wdata``, ``sram_bmask``
     - out
     - Requests to the three plane SRAMs, index k for ``bp``\ k
   * - ``sram_rdata``
     - in
     - Read data, three cycles after the request

Decoding
--------

The header word gives PLANE, IMODE, INVERT and NBITS. The unit then accepts exactly ceil(NBITS / 64) payload words, whatever happens to the plane, and never uses a bit beyond NBITS. Before the first step it spends eight cycles on MBW x MBH, MBW mod 3 and MBH mod 3, one bit of MBH a cycle, and one cycle on the tiling.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - IMODE
     - Decoding
   * - Raw
     - One bit a flag in raster order, inverted when INVERT is set
   * - Norm-2
     - With MBW x MBH odd, the first flag is one raw bit. Each further pair of flags in raster order is one code word: 0 for (0, 0), 100 for (1, 0), 101 for (0, 1), 11 for (1, 1), the first flag of the pair written first. INVERT inverts every flag.
   * - Norm-6
     - Tiles of 2 by 3 flags when MBH is a multiple of 3 and MBW is not, else tiles of 3 by 2. The tiles cover the plane except the residual columns on the left (MBW mod 2 for 2 by 3 tiles, MBW mod 3 for 3 by 2 tiles) and, for 3 by 2 tiles with MBH odd, the residual top row. Tiles come row by row, each as one code word. The residual columns follow with column-skip coding over the full height, then the residual row with row-skip coding right of the residual columns. A residual row with no columns (MBW of 1 or 2) still has its row-skip bit, which is read and taken as 0. INVERT inverts every flag.
   * - Diff-2, Diff-6
     - As Norm-2 and Norm-6 without the inversion, followed by the differential pass
   * - Row-skip
     - For each row, a 0 for a row of zeros, or a 1 followed by one bit a flag. INVERT inverts every flag.
   * - Column-skip
     - As row-skip, column by column from the left, each column from the top. INVERT inverts every flag.

Bit k of a tile value is the flag at position k of the tile, counted in raster order from the top-left flag. The Norm-6 code table has a regular structure, which the decoder follows instead of storing 64 entries. It reads the code word in up to three registered steps of at most six bits, so that no step needs more than a small decode of the next six bits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Code word
     - Tile value
   * - 1
     - 0
   * - 0010 to 0111, read as c
     - one flag, bit c - 2
   * - 0000 followed by u from 0 to 14
     - the u-th of the 15 values with two flags, in increasing order (3, 5, 6, 9, ... 48)
   * - 00010 followed by five bits s with three ones
     - s
   * - 00010 followed by five bits s with two ones
     - s + 32
   * - 000111
     - 63
   * - 000110 followed by t from 2 to 7
     - 63 with bit t - 2 cleared
   * - 000110000 followed by u from 0 to 14
     - 63 with the two flags of the u-th two-flag value cleared

The remaining code words (00001111, 000110001, 0001100001111, and 00010 followed by five bits with neither two nor three ones) are not in the table. A payload that holds one is a protocol error.

The differential pass reads the plane back one word ahead, three cycles before its first flag is needed, and writes each finished word when the next word begins. For the flag at (x, y) it forms the prediction from the finished flags to the left and above, which a 120-flag shift register supplies: INVERT at (0, 0), the flag to the left in the top row, the flag above in the left column, and elsewhere the flag to the left when it equals the flag above, else INVERT. The flag is the decoded bit XOR the prediction.

Processing time
---------------

The emitter writes one flag a cycle, and the decoder works ahead of it, so a plane takes about one cycle per macroblock and the differential modes twice that. ``bp_idle`` falls at the edge that accepts the header word and rises when the write of the last word of the plane has been requested and every payload word has been accepted. The unit test measured the busy time of the 120x68 planes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - IMODE, 120x68
     - Cycles from header to ``bp_idle``
   * - Raw, Norm-2, Norm-6
     - 8,174 to 8,175
   * - Row-skip
     - 8,174 (all rows skipped) to 8,242 (all rows coded)
   * - Column-skip
     - 8,174 (all columns skipped) to 8,294 (all columns coded)
   * - Diff-2, Diff-6
     - 16,338 to 16,339

Apart from the emitter, the decoder waits only when the window holds fewer than six bits while payload is still to come, which costs at most a cycle now and then, so the payload rate of the intake, one word a cycle, never limits it.

Flag lookup
-----------

While no packet is in progress, a request on ``flag_req`` starts a multiplication of ``flag_mby`` by MBW, one bit a cycle, reads the same word of all three SRAMs, and returns the three bits. ``flag_ack`` is high 12 cycles after ``flag_req`` rises. A flag whose plane bit in PRESENT is clear is returned as 0, so a plane that was never written is never read as unknown. The intake asks for flags only while ``bp_idle`` is high, and the unit accepts no header word while a lookup is in progress, so writes of a packet and flag reads never meet.

Errors and resets
-----------------

``bp_err`` rises one edge after the decoder meets PLANE 3, IMODE 7, a step that needs more bits than NBITS leaves, or a Norm-6 code word outside the table. The decoder then stops writing and accepts the payload words that still reach it, returning to idle after the last. ``bp_err`` stays high until the core reset. After the reset the unit accepts a header word from the first cycle in which it is out of reset. The contents of a plane whose packet failed, or was cut by a reset, are undefined.

Size and timing
---------------

The figures come from a unit synthesis with Yosys and the project's don't-use list at the slow corner, followed by placement, buffering and repair in OpenROAD without clock tree or routing, with 2.0 ns of the period given to every input and output. They are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, flip-flops included
     - 3,983
   * - Flip-flops
     - 532
   * - Worst slack
     - 1.11 ns

The longest paths run from the decoder state through the choice of the step length into the bit buffer. The buffer keeps a window of 22 bits, which shifts by the step length and takes the next 16 payload bits when it holds six or fewer, so that its logarithmic shifters stay 22 bits wide and only the word register is 64 bits wide.

Verification
------------

The unit test drives the decoder and three SRAM models with packets from a Python encoder written from the syntax above, and a Python decoder built on the Norm-6 table as the standard prints it checks the encoder on 400 random planes first. After each packet the test reads every flag of the plane through ``flag_req`` and compares all three planes against a shadow copy, so that a write to the wrong plane or word is caught.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Cases
     - Count
   * - Raw all-zero packets that first fill the three planes
     - 3
   * - Every IMODE with INVERT 0 and 1 on 1x1, 5x4, 7x3, 6x9, 2x3, 3x2, 4x6, 9x1, 1x9, 2x1, 17x5 and 8x2, with surplus payload bits on some
     - 168
   * - Every IMODE with INVERT 0 and 1 on 120x68, and all-zero and all-one planes
     - 22
   * - Random sizes up to 40x30, random modes
     - 40
   * - Exhausted payloads
     - 20
   * - Random Norm-2 and Norm-6 payloads, 16 of them with a code word outside the table
     - 40
   * - PLANE 3, IMODE 7, and an empty payload
     - 4
   * - Core reset in the middle of a 120x68 Diff-6 packet, then the same packet offered in the first cycle after the reset
     - 1

Payload words arrive with random gaps. The run with the default seed passed all 559 checks, with no unknown value on a control output or on ``flag_bits`` outside reset, and the runs with two further seeds passed all of theirs. The block testbench of the verification chapter passed its eleven sign-off runs with this unit in place, among them ``intra``, which holds every bitplane mode.
