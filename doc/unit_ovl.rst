Overlap and reconstruction unit
===============================

The unit ``vdec_ovl`` pairs each residual row from the transform with its prediction row from the interpolator, reconstructs the samples, filters the overlapped block edges and sends the finished samples east in the groups that the interface document defines. The arithmetic is that of the arithmetic chapter (SMPTE 421M, section 8.5, overlapped transform smoothing). Three row SRAMs keep the bottom rows of the macroblock row above, and flop buffers keep everything else that waits for a later row or a later macroblock.

The unit works on a window shifted two samples up and two samples left of the macroblock. A sample is final once both edge passes that can touch it have run, and the east group of a macroblock is exactly the set of samples that its own rows make final. You can therefore think of the unit as a row pipeline that turns each incoming row into zero to four finished window rows.

Ports
-----

The ports are those of the ``u_ovl`` instance in the top level. Rows arrive in block order 0 to 5 and row order 0 to 7, 48 rows a macroblock on each input stream.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronized core reset, active low
   * - ``scan_en``
     - in
     - Opens every clock gate of the unit during scan shift
   * - ``pic``
     - in
     - Picture settings. Only ``mb_width`` and ``mb_height`` are used. They are taken with row 0 of each macroblock and held for its other rows.
   * - ``res_valid``, ``res_ready``
     - in, out
     - Residual row handshake
   * - ``res_data[79:0]``
     - in
     - Eight signed 10-bit residuals, sample j in bits 10j+9:10j
   * - ``res_blk[2:0]``, ``res_row[2:0]``, ``res_info``
     - in
     - Block, row and macroblock of the residual row (``mbx``, ``mby``, ``intra``, ``smooth``). The unit counts blocks and rows itself, and ``res_blk`` and ``res_row`` only feed an assertion.
   * - ``pred_valid``, ``pred_ready``, ``pred_data[63:0]``
     - in, out, in
     - Prediction row, eight samples, sample j in bits 8j+7:8j
   * - ``sram_req[2:0]``, ``sram_we[2:0]``, ``sram_addr[2:0]``, ``sram_wdata[2:0]``
     - out
     - Requests to the row SRAMs ``row0`` to ``row2`` through ``vdec_sram_512x64``, straight from flops
   * - ``sram_rdata[2:0]``
     - in
     - Read data, valid three cycles after the request leaves the unit
   * - ``pix_valid``, ``pix_ready``, ``pix_data[63:0]``, ``pix_last``
     - out, in, out, out
     - East stream. ``pix_valid``, ``pix_data`` and ``pix_last`` come straight from flops.
   * - ``mb_sent``
     - out
     - High for one cycle, the cycle after the last word of a group is accepted

Pipeline
--------

A residual row moves through four register stages. Each stage holds one row, and a row moves on only when the stage ahead is free.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - Input
     - The row is paired with the oldest prediction row, which the prediction buffer holds in a register of its own. Inter samples become ``clip8(pred + res) - 128`` and intra samples keep ``res``. Two stored samples from the left are put in front of the eight new ones, so the row is ten lanes wide. The result is loaded into the window row register when the row is accepted, and columns 6 and 7 are copied from that register into the column buffers in the next cycle.
   * - Vertical pass
     - The edge between lanes 1 and 2 is filtered when both blocks have ``smooth`` set, and the result is loaded into the vertical-pass register. Lanes 4 to 9 pass unchanged. In the same cycle the first horizontal sum of the row is formed from the edge row above it and loaded into the partial-sum register.
   * - Horizontal pass
     - The row in the vertical-pass register yields no window row, one window row (taken as it is) or four window rows across a horizontal edge, one a cycle. Each cycle adds the row's own sample to the partial sum where needed, clamps the result and merges it into the east word, while the partial sum of the next window row is formed.
   * - East register
     - One output word and one skid word. ``pix_ready`` only loads these two registers, so it reaches no other logic.

With the east side ready, the first word that a row completes is presented two cycles after the row is accepted and accepted in the third.

Every partial sum is biased by 1024, which is 128 after the final shift by 3, so the clamp to a sample needs no adder. Tap 0 of an edge lacks the new row's sample, because the row is still in the vertical pass while that sum is formed, so the output stage adds it. The bypassed tap 3 and every single window row take the sample times 8 in the same way. Each lane has its own copy of the pass controls (the tap as a one-hot vector and the smooth flag), and the packer keeps three copies of its pair count, so that no select net reaches every lane.

The ten lanes cover window columns ``-2`` to ``7`` of a left luma block (block 0 or 2) or of a chroma block, and columns ``6`` to ``15`` of a right luma block (block 1 or 3). A window row of region A (columns -2 to 5) or of chroma uses lanes 0 to 7, region B (columns 6 to 13) uses lanes 0 to 7 as well, and the last macroblock column adds lanes 8 and 9. In the first macroblock column lanes 0 and 1 of region A and of chroma are not sent.

The rows that a residual row completes are given below, for the macroblock in row ``y`` of the picture. A top block is block 0, 1, 4 or 5.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Residual row
     - Window rows sent
   * - 0
     - Row 0 for a top block in the first macroblock row. Otherwise none, and the row is kept as the third row of the next edge.
   * - 1
     - Row 1 for a top block in the first macroblock row. Otherwise rows -2 to 1 across the top edge, or rows 6 to 9 across the internal edge for blocks 2 and 3.
   * - 2 to 5
     - That row.
   * - 6 and 7
     - None, except for blocks 2 to 5 in the last macroblock row, which send the row. Blocks 0 and 1 keep the row for the internal edge, and blocks 2 to 5 write it to the row SRAMs.

Buffers
-------

.. list-table::
   :header-rows: 1
   :widths: 20 42 12 26

   * - Buffer
     - Content
     - Flops
     - Written, read
   * - Prediction buffer (``vdec_ovl_pred``)
     - 16 prediction rows, so that the interpolator can run one block ahead of the transform, and a copy of the oldest row
     - 1,088
     - by ``pred_*``, by each accepted residual row
   * - Right columns
     - Luma columns 14 and 15 of 16 rows, Cb and Cr columns 6 and 7 of 8 rows, 64 reconstructed samples of 10 bits
     - 640
     - by blocks 1, 3, 4 and 5, by blocks 0, 2, 4 and 5 of the next macroblock
   * - Left block columns
     - Columns 6 and 7 of the 8 rows of block 0 or 2, reconstructed
     - 160
     - by blocks 0 and 2, by blocks 1 and 3
   * - Edge rows
     - Two rows of window columns -2 to 15, 11 bits a sample. They hold rows 6 and 7 for the internal edge, or rows -2 and -1 copied from the row SRAMs for a top edge.
     - 396
     - by rows 6 and 7 of blocks 0 and 1 or by a row SRAM copy, by row 1
   * - Edge row below
     - Row 0 of the block below an edge, after the vertical pass
     - 110
     - by row 0, by row 1
   * - Write data
     - Row 6 and row 7 of blocks 2 to 5 and their flags in SRAM order, and the extra columns of both rows
     - 222
     - by rows 6 and 7, by the row SRAM writes

The write data flops drive ``sram_wdata`` directly. Row 6 is loaded into the lower half, and row 7 into the upper half together with the flags, in the cycle before the write leaves the unit.

The right columns are kept as reconstructed values, because the vertical edge between two macroblocks can only be filtered once the right macroblock arrives. The flags of the left macroblock are kept with them. The edge rows and the row SRAMs hold values after the vertical pass, because the horizontal pass needs them in that form.

Row SRAM layout
---------------

Every macroblock column owns four addresses, ``4 mbx`` to ``4 mbx + 3``, one for each quarter of its bottom rows. A quarter holds two rows of eight samples and the two block flags of those samples, 178 bits spread over the same address of ``row0``, ``row1`` and ``row2``. The three words are read as one 192-bit vector, ``row0`` in bits 63:0 and ``row2`` in bits 191:128.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Address
     - Quarter
     - Samples
     - Flags (bit 176, bit 177)
   * - ``4 mbx``
     - Luma A, rows 14 and 15
     - columns -2 to 5
     - block 3 of the left macroblock, block 2
   * - ``4 mbx + 1``
     - Luma B, rows 14 and 15
     - columns 6 to 13
     - block 2, block 3
   * - ``4 mbx + 2``
     - Cb, rows 6 and 7
     - columns -2 to 5
     - Cb of the left macroblock, Cb
   * - ``4 mbx + 3``
     - Cr, rows 6 and 7
     - columns -2 to 5
     - Cr of the left macroblock, Cr

Within the vector, sample j (0 to 7) of the upper row is in bits ``11j + 10 : 11j`` and sample j of the lower row in bits ``11(8 + j) + 10 : 11(8 + j)``, as 11-bit two's complement. Bits 191:178 are 0. A 10-bit store would overflow, because a value after the vertical pass can reach 639 in magnitude.

The last macroblock column also needs columns 14 and 15 of luma and columns 6 and 7 of chroma. They are kept at address ``4 mbx + 4``, so 481 words are used at 1920 samples of width. Each SRAM holds the four extra samples of one plane there: ``row0`` luma, ``row1`` Cb and ``row2`` Cr. Sample j (0 or 1) of the upper row is in bits ``11j + 10 : 11j`` and of the lower row in bits ``11(2 + j) + 10 : 11(2 + j)``. Their flags are those of the quarter on their left.

Row SRAM access
---------------

Every request to the row SRAMs is registered in the unit, so a request leaves the unit one cycle after it is decided. The unit decides a quarter write in the cycle in which row 7 of its block leaves the vertical-pass register. In the last column the fifth word of that plane follows one cycle after the quarter. Its bits 43:0 are written as described above, and bits 63:44 carry leftover quarter data that is never read. Nothing else writes the row SRAMs, and the macroblock row in the last picture row is not written.

Reads run ahead in three jobs, one at a time. Each job copies the rows above an edge into the edge rows together with their flags.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Job
     - Started when
     - Reads
   * - Luma
     - row 1 of Cr of the previous macroblock has been sent
     - ``4 mbx`` and ``4 mbx + 1``, and ``4 mbx + 4`` in the last column
   * - Cb
     - row 1 of block 3 has been sent
     - ``4 mbx + 2``, and ``4 mbx + 4`` in the last column
   * - Cr
     - row 1 of Cb has been sent
     - ``4 mbx + 3``, and ``4 mbx + 4`` in the last column

A read is decided only in a cycle without a write, and its data is copied four cycles later. Row 1 of a top block outside the first macroblock row is not accepted until its job has completed. A job takes at most seven cycles without writes in the way, and at least seven rows separate its start from the row that needs it, so at full rate a row waits at most a cycle or two for a copy. Every address is read for macroblock row ``y`` before it is written for row ``y``, because a column's quarters are written by rows 7 of its own macroblock, after the reads of that macroblock.

Edge passes
-----------

Both passes use the same filter. For output ``k`` of the four samples ``x0`` to ``x3`` across an edge, the unit adds ``8 xk``, plus or minus ``x3 - x0``, plus or minus ``x2 - x1`` for the two inner outputs, and the rounding constant, and shifts right by 3. This is the arithmetic chapter's formula with ``7 xk`` written as ``8 xk - xk``. The five terms are reduced in carry-save form, and the final adder is split at bit 7 with both upper sums formed, so that the carry chain is half as long. The rounding follows the parity of the picture row for a vertical edge and of the picture column for a horizontal edge. Because every macroblock starts on an even row and column, the parity is that of the block row and of the lane.

The enables come from the ``smooth`` flags. For the vertical pass the edge between lanes 1 and 2 is filtered when both blocks beside it are smooth. In the first macroblock column the left edge is the picture border and is not filtered. For the horizontal pass, lanes 0 and 1 and lanes 2 to 9 have separate enables, because in region A and in chroma the first two columns belong to the left macroblock, and in region B they belong to block 0 or 2. An edge that is not filtered takes the bypass, which sends the stored value as it is. The table names the two blocks that must both be smooth for each lane group.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - Lanes 0 and 1
     - Lanes 2 to 9
   * - Top, region A
     - block 3 above-left, block 1 of the left macroblock
     - block 2 above, block 0
   * - Top, region B
     - block 2 above, block 0
     - block 3 above, block 1
   * - Top, chroma
     - the plane's block above-left, the left macroblock's block
     - the plane's block above, this block
   * - Internal, region A
     - blocks 1 and 3 of the left macroblock
     - blocks 0 and 2
   * - Internal, region B
     - blocks 0 and 2
     - blocks 1 and 3

East packer
-----------

Every window row is 6, 8 or 10 samples wide, so the packer counts in pairs of samples. It keeps up to four pairs that have not filled a word. A window row is merged behind them, and once eight samples are present they go out as a word while the rest stay. When four pairs are left over, the next cycle sends them as a word of their own and takes no window row. The last window row of a group (row 5 of Cr, or row 7 of Cr in the last macroblock row) closes the group. A partial word is filled with zeros, and ``pix_last`` is set on the last word of the group.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macroblock position
     - First column
     - Interior column
     - Last column
   * - First row
     - 34
     - 40
     - 47
   * - Interior row
     - 40
     - 48
     - 56
   * - Last row
     - 47
     - 56
     - 66

The table gives the words of a group in a picture of at least three by three macroblocks. A one-macroblock picture sends 48 words.

Latency bound
-------------

A word leaves at most 7 cycles after the residual row that completes it is accepted, as long as ``pix_ready`` is high from that row's acceptance on. The row that completes a word is the one that supplies its last sample, or the last row of the group for the zero-filled word. A row that completes five words is the worst case (row 1 of block 1, Cb or Cr in the last macroblock column). Its words are presented two to six cycles after the row is accepted and leave one cycle later.

The unit holds ``res_ready`` low rather than accept a row that could miss the bound. It keeps the number of packer cycles still owed to the rows already accepted and the pair count that those rows will leave. From these it knows the cycles that a new row will take, flushes included, and accepts the row only when that work and the work ahead of it fit. This matters after a stall of the east side, when the skid word and a half-sent row are still queued.

``res_ready`` depends only on flops of the unit, so the transform unit sees it early in the cycle. The unit counts blocks and rows, so it knows what the next row will send from its place in the macroblock and from the flags of the row before. The test is formed one cycle ahead as an excess, the owed cycles plus the next row's cost less 6, and the row is on time when the packer steps of the current cycle cover that excess. Row 0 of block 0 begins a macroblock whose flags are still unknown. It is judged as one window row, which costs one packer cycle at any width, and row 1 of block 0 waits one cycle after it, until the new flags reach the test. With the east side always ready the unit takes 65 cycles a macroblock on average in a picture of 20 macroblocks.

The assertion ``latency_bound`` in the unit checks the bound in every simulation. Each row's acceptance cycle travels with it to the word that it completes, and the assertion fails when a word is accepted more than 7 cycles after that cycle while ``pix_ready`` has stayed high. The stamps and counters feed only assertions, so synthesis removes them. Three further assertions check that rows arrive in the block and row order that the unit counts (``row_order``), that a row SRAM job never starts while another runs (``one_job``) and that a copy into the edge rows never meets a store from the pipeline (``copy_alone``).

Clock gating
------------

Each entry of the prediction buffer, the right columns and the left block columns has its own ``vdec_cg``, as do the prediction head, the window row register, the vertical-pass register, the partial sums, the edge row below, the two halves of the write data, the skid word and four column groups of each edge row. A gate opens only in the cycle in which its register loads, so the buffers need no hold multiplexers and the filters' registers are not clocked while idle. There are 72 gates, and ``scan_en`` opens all of them. Flops with a reset sit on the free-running clock, because a gated flop would miss a reset that is already low when simulation starts.

Reset
-----

``rst_n`` clears the handshakes, the prediction buffer pointers, the block and row counters, the pipeline valid bits, the pass controls, the packer, the on-time test, the east registers, the row SRAM requests, the job state and the flags of the row SRAM copies. The buffers themselves are data and are not reset. An entry that has not been written since the reset is read only into lanes that are never sent, such as lanes 0 and 1 in the first macroblock column. The row SRAMs are not cleared either, because the first macroblock row of a picture never reads them.

Size and timing
---------------

The figures below come from synthesis of the unit alone with the flow's mapping script and the slow SG13G2 library, followed by placement of the unit alone with estimated wire parasitics, buffering and timing repair, all without a clock tree. The constraints give every port 40 % of the 8.417 ns period outside the unit, with 5 % derates and 0.25 ns uncertainty. They are estimates until the block is placed.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Cells after synthesis, flip-flops and clock gates included
     - 19,797
   * - Flip-flops
     - 3,466
   * - Clock gates
     - 72
   * - Setup slack after buffering, before timing repair
     - -2.52 ns
   * - Setup slack after timing repair with a 0.8 ns margin
     - 0.80 ns

The plan estimated 1,800 flops and 4,500 cells for this unit. The prediction buffer alone takes 1,088 flops, and the ten-lane horizontal pass with the packer is the largest block of logic. The horizontal pass is split over two cycles, so the partial sums take 150 flops and the lane controls about 110. The paths left nearest the limit run from ``res_data`` through the inter reconstruction into the window row register, and from the unit's own flops to ``res_ready``, both within the 40 % port budget.

Contract notes
--------------

The interface document asks for the samples a row completes to leave within 7 cycles, and it packs the samples of a group with no gap. Samples that share a word with the next row's samples cannot leave before that row arrives, so the unit applies the bound to each word, counted from the row that completes the word. The plan stored the bottom rows as 10-bit values in a different split over the three SRAMs. This unit stores 11 bits in the quarter layout above, because the values after the vertical pass need 11 bits and each quarter must be readable in one access. ``mb_sent`` is registered and rises in the cycle after the last word of a group is accepted, so that ``pix_ready`` reaches no logic beyond the east registers. The unit relies on the order of rows that the interface document gives (blocks 0 to 5, rows 0 to 7) and counts rows itself, so a transform unit that broke the order would be caught only by the ``row_order`` assertion.
