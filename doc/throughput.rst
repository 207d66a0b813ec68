Throughput
==========

The block must sustain one macroblock every 448 core cycles on a worst-case 1080p30 stream (244,800 macroblocks a second leave 485 cycles at 118.8 MHz) whose headers run ahead of their coefficients as section Look-ahead asks. The units work on different macroblocks at the same time, so that the sustained rate is set by the busiest unit and by the stalls between units, not by the sum of their times. This chapter gives each unit's work for one macroblock as the reference model counts it, and shows which kind of macroblock loads each unit most.

Counting rules
--------------

The model counts the work of each unit for each macroblock with the rules below. They count work only, and leave out pipeline fill and waiting.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Count
   * - Command intake
     - Command words of the macroblock at one a cycle: the header, its vector words and its coefficient packet with the packet's header word.
   * - Reference fetch
     - AXI read beats, one a core cycle out of the read-data FIFO. Each window row is one burst of 1 to 3 beats, or two bursts where the row crosses a 4 KB boundary. The split adds a burst but no beat.
   * - Interpolator
     - Two cycles for each window row read, per block and direction. A bicubic luma block reads 11 rows when ``mvy & 3`` is nonzero and 8 otherwise, and a bilinear block reads 9 or 8. A block with no prediction to read (intra, or a failed fetch) takes 8 cycles for its 8 rows.
   * - Inverse transform
     - ``ceil(64 / LANES)`` cycles for each pass of a coded block, two passes one after the other (8 cycles a pass at LANES 8, 11 at LANES 6). A block without coefficients sends its 8 rows of zeros in 8 cycles.
   * - Overlap and east stream
     - East words of the macroblock's group at one a cycle, 34 to 66.

Worst-case macroblock
---------------------

The worst case of the plan is a B macroblock predicted from both directions with quarter-sample vectors in x and y, luma window rows that straddle three 16-byte beats, chroma rows that straddle two, intensity compensation on both references, and all six blocks coded as 4x4 with every coefficient nonzero. Every macroblock of the ``workload`` case is of this kind. Its counts are as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Unit
     - Work
     - LANES 8
     - LANES 6
   * - Command intake
     - 1 header, 2 vector words, 1 + 96 coefficient words
     - 100
     - 100
   * - Reference fetch
     - 2 x (19 luma rows x 3 beats + 2 x 9 chroma rows x 2 beats) = 186 beats in 74 to 77 bursts
     - 186
     - 186
   * - Interpolator
     - 2 directions x (4 luma blocks x 11 rows + 2 chroma blocks x 9 rows) x 2 cycles
     - 248
     - 248
   * - Inverse transform
     - 6 blocks x 2 passes
     - 96
     - 132
   * - Overlap and east stream
     - 48 words for an interior macroblock (40 in the first macroblock row of the ``workload`` case)
     - 48
     - 48

The interpolator is the busiest unit at 248 cycles, which leaves 200 cycles of the 448 for stalls between units. LANES changes only the transform, because a block-by-block interpolator takes two cycles for a row of 11 or 9 samples at any LANES from 6 to 8.

The figures come from the command below, which prints the counts of every macroblock of every case and then the largest count of each unit overall and for each kind of macroblock.

::

   python3 model/gen_cases.py --counts

Other kinds of macroblock
-------------------------

Each unit's count has an upper bound that follows from the packet formats and the window sizes, and the model's counts over the cases reach it.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Unit
     - Bound
     - Bound
     - Worst case
   * - Command intake
     - ``1 + 3 + 1 + 6 x 16`` words for a fourmv P macroblock with six coded blocks
     - 101
     - 100
   * - Reference fetch
     - Two directions of a 1MV window. A fourmv window of four 11x11 luma blocks takes up to 88 + 36 = 124 beats and has one direction only.
     - 186
     - 186
   * - Interpolator
     - Two directions of 11-row luma and 9-row chroma blocks. A fourmv macroblock has one direction and takes at most 124.
     - 248
     - 248
   * - Inverse transform
     - Six coded blocks. A block without coefficients takes 8 cycles, fewer than a coded one.
     - 96 / 132
     - 96 / 132
   * - Overlap and east stream
     - The last macroblock of a picture larger than one macroblock
     - 66
     - 48

The largest counts that the model reports over all cases for each kind of macroblock are below (LANES 8 and 6 for the transform).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 17 17

   * - Kind
     - Intake
     - Beats
     - Interpolator
     - Transform
     - East words
   * - B both directions
     - 100
     - 186
     - 248
     - 96 / 132
     - 66
   * - B both directions, skipped
     - 3
     - 167
     - 224
     - 48 / 48
     - 48
   * - B one direction
     - 99
     - 93
     - 124
     - 96 / 132
     - 66
   * - P 1MV
     - 99
     - 93
     - 124
     - 96 / 132
     - 66
   * - P 1MV bilinear
     - 99
     - 74
     - 108
     - 96 / 132
     - 66
   * - P fourmv
     - 101
     - 113
     - 124
     - 96 / 132
     - 66
   * - P skipped
     - 4
     - 106
     - 124
     - 48 / 48
     - 66
   * - Intra (I, BI, P or B)
     - 98
     - 0
     - 48
     - 96 / 132
     - 66

Two units can be loaded more than by the worst-case macroblock. A fourmv P macroblock with six coded blocks has one command word more (101 against 100). The east stream sends up to 66 words for the last macroblock of a picture and up to 56 in the last macroblock row or column, against 48 for an interior macroblock. Both stay far below the 248 cycles of the interpolator, so that no kind of macroblock sets a longer unit time than the worst case. The fetch can also issue more bursts than the worst case (111 in the ``edges`` case, where many rows cross a 4 KB boundary), but never more beats.

Look-ahead
----------

To sustain the throughput, send the header of each macroblock, with its vector words, before the coefficient packet of the macroblock ahead of it. The fetch of a macroblock starts when its header is accepted, and the coefficients of the macroblock ahead wait at the intake until the transform takes them, after that macroblock's own fetch. A header sent directly before its own coefficients therefore starts its fetch only after the fetch ahead of it has returned, and the read latency adds to every macroblock, so that such a stream does not reach 448 cycles.

The bench's ``workload`` run measures the cycles of a macroblock as below, on the ``workload`` case written with each look-ahead (``python3 model/gen_cases.py workload --lead N --out DIR``, then the bench binary of section Running the bench of the verification plan with ``+test=workload +cases=DIR``), at its fixed read latency of 96 fabric cycles and with the east port always ready.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Coded headers sent ahead of their coefficients
     - Cycles a macroblock
     - Case
   * - 0, each header directly before its coefficients
     - 518
     - ``--lead 0``
   * - 1
     - 270
     - ``--lead 1``
   * - Up to 5
     - 253
     - ``workload`` as committed
