Interpolator unit
=================

The unit ``vdec_mc`` turns each macroblock from the reference fetch into 48 prediction rows for the overlap unit. It reads the macroblock's window rows from ``win0`` and ``win1``, filters them vertically and then horizontally with ``LANES`` lanes in each pass, averages the two directions of a bidirectional macroblock, and sends the rows in block order. The arithmetic is that of the chapter Bit-exact arithmetic (section Prediction), which restates SMPTE 421M, section 8.3.6 (bicubic and bilinear interpolation). Intensity compensation and edge extension are done by the fetch, so the unit works on window samples only.

Every window row costs two reads of 64 bits, one row enters the filters every two cycles, and the filters never wait for anything but the output. A worst-case macroblock takes 253 cycles.

Ports
-----

The ports are those of the ``u_mc`` instance in the top level. ``LANES`` may be 6, 7 or 8.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - Core clock, synchronized core reset (active low) and scan enable of the clock gates
   * - ``pic``
     - in
     - Picture settings. ``rnd`` and ``luma_bilinear`` are used. Both are taken when the unit takes a macroblock, and ``rnd`` travels down the filter pipeline with each row.
   * - ``mb_valid``, ``mb_ready``, ``mb``
     - in, out, in
     - Macroblock from the fetch. ``mb_ready`` is decoded from registers.
   * - ``rel_valid``, ``rel_slot[2:0]``
     - out
     - One-cycle release of the macroblock's window slot, from registers
   * - ``win_req[1:0]``, ``win_addr[1:0]``
     - out
     - Window read request, registered. Both addresses carry the same value, and at most one request bit is set.
   * - ``win_rdata[1:0]``
     - in
     - Read data, three cycles after the request
   * - ``info_valid``, ``info_ready``, ``info``
     - out, in, out
     - ``mbinfo_t`` of the macroblock, from registers
   * - ``pred_valid``, ``pred_ready``, ``pred_data[63:0]``
     - out, in, out
     - Prediction row, sample j in bits 8j+7:8j. ``pred_data`` is a register and ``pred_valid`` is decoded from registers.

Macroblock flow
---------------

A macroblock is accepted when the previous one has taken its last window row and its ``info`` has been accepted. The unit then loads ``info`` with ``mbx``, ``mby``, ``intra``, ``smooth``, ``cbp`` and ``ttype`` of the header, and keeps the slot, the flags and the two low bits of every vector. Only these bits matter, because the window already starts at the integer part of the vector. The first prediction row of a macroblock is held until its ``info`` has been accepted.

The sequencer walks blocks 0 to 5 and, in each block, the window rows that the block needs. A block reads its rows in order, two words a row, one word a cycle. In a bidirectional macroblock the forward and backward rows alternate (forward row 0, backward row 0, forward row 1, and so on), so that the two predictions of a sample leave the filters two cycles apart. The table gives the rows and the first byte that a block reads. The row is taken from the two words that hold bytes k to k+10, and the first byte lies at offset 0, 1, 4 or 5 of the first word.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Block
     - Window
     - Rows
     - First byte k
     - Rows read
   * - Luma b, bicubic, one vector
     - direction
     - 8(b/2) to 8(b/2)+10
     - 8(b mod 2)
     - 11
   * - Luma b, bilinear, one vector
     - direction
     - 8(b/2)+1 to 8(b/2)+9
     - 8(b mod 2)+1
     - 9
   * - Luma b, fourmv, bicubic
     - ``win0`` for b < 2, ``win1`` else
     - 0 to 10
     - 12(b mod 2)
     - 11
   * - Luma b, fourmv, bilinear
     - as above
     - 1 to 9
     - 12(b mod 2)+1
     - 9
   * - Cb, Cr
     - direction, ``win1`` for fourmv
     - 19 to 27
     - 0 for Cb, 12 for Cr
     - 9
   * - Intra block, or inter block of a failed macroblock
     - none
     - none
     -
     - 8 constant rows

Forward predictions read ``win0`` and backward predictions ``win1``. Word w of window row r in slot s is at address 84s + 3r + w. A constant row takes the same two cycles as a read row but requests nothing, and it leaves as 0 for an intra block and 128 for an inter block of a failed macroblock.

``rel_valid`` is pulsed one cycle after the second word of the macroblock's last row has been taken into the row register. This is later than the last request, because a row can be read again (see Back-pressure).

Pipeline
--------

The table follows one row whose first word is requested in cycle t. A stage that takes two phases works on the first ``LANES`` columns or outputs in the first phase and on the rest in the second.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Stage
     - Cycle
     - Work
   * - Request
     - t, t+1
     - ``win_req`` and ``win_addr`` registers, first and second word
   * - First word
     - t+3
     - The first word is stored in a 64-bit register.
   * - Row register
     - t+4
     - The 11 bytes are aligned from the two words and loaded with the row's control bits.
   * - Vertical terms
     - t+5, t+6
     - Each lane forms the row steps of its column and reduces six selected terms to a sum and a carry word (16 bits each).
   * - Vertical sum
     - t+6, t+7
     - Carry-propagate add with the rounding constant, arithmetic shift, result into the 11 x 13-bit column register
   * - Horizontal terms
     - t+8 (LANES 8), t+8 and t+9
     - Each lane forms six terms from three columns and the three column steps, reduced to a sum and a carry word (19 bits each).
   * - Horizontal sum
     - one cycle later
     - Add, round and shift into a 12-bit register per lane
   * - Clip
     - one cycle later
     - Clip to 0..255 into the 64-bit row register
   * - Average
     - one cycle later
     - Forward row of a pair into the pair register, backward row averaged with it, other rows unchanged, into the output queue

A row reaches ``pred_valid`` 11 cycles after the request of its second word at ``LANES`` 8 and 12 cycles at ``LANES`` 6 and 7. Rows that only fill the vertical taps (the first three of a bicubic block and the first of a bilinear block) update the row history and stop after the row register.

Row history
~~~~~~~~~~~

The vertical taps of a column are the same column of the three previous rows of the same direction and of the row register. The unit keeps two histories of three rows. The one that the filter reads always belongs to the row in the row register, so the taps need no direction select. After a row of a bidirectional pair, the other history becomes the current one and the shifted current history becomes the other. After any other row, the current history shifts.

Filters
-------

Both passes use one form of the 4-tap filter. With taps p0 to p3 and the steps e0 = p1 - p0, e1 = p2 - p1 and e2 = p3 - p2, every filter of the chapter Bit-exact arithmetic is a sum of at most six shifted terms:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Filter
     - Value
     - Terms
   * - Mode 1
     - 64 p1 + 4 e0 + 16 e1 - e1 - 2 e2 - e2
     - 6, three inverted
   * - Mode 2
     - 16 p1 + e0 + 8 e1 - e2
     - 4, one inverted
   * - Mode 3
     - 64 p2 - 4 e2 - 16 e1 + e1 + 2 e0 + e0
     - 6, two inverted
   * - Mode 0 (bicubic)
     - p1
     - 1
   * - Bilinear, fraction f, vertical
     - 4 p2 + f e2 (taps at the two newest rows)
     - up to 3
   * - Bilinear, fraction f, horizontal
     - 4 p0 + f e0 (taps at columns j and j+1)
     - up to 3

A negative term is added as its bitwise inverse, and the missing 1 of each inverted term is added with the rounding constant: 3 for mode 1, 1 for mode 2 and 2 for mode 3. The horizontal steps are formed once for the 10 column pairs of the column register and shared by the lanes.

The rounding constant and shift of each pass follow from the modes of the row.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Vertical pass
     - Horizontal pass
   * - Both fractions 0, bicubic
     - pass p1
     - pass
   * - Vertical only, bicubic
     - shift S = 4 (mode 2) or 6, round 2^(S-1) - 1 + RND
     - pass
   * - Horizontal only, bicubic
     - pass p1
     - shift S = 4 (mode 2) or 6, round 2^(S-1) - RND
   * - Both, bicubic
     - shift s = 1, 3 or 5, round 2^(s-1) - 1 + RND
     - shift 7, round 64 - RND
   * - Bilinear (luma with ``luma_bilinear``, chroma always)
     - no shift, no round
     - shift 4, round 8 - RND

The correction for inverted terms comes on top of each round. The vertical result is at most 13 bits signed (-255..2295), the horizontal sum fits 19 bits, and the shifted result fits 12 bits (-267..1287) before the clip. The bilinear form is exact, because the two 1-D sums are only shifted once at the end.

Back-pressure
-------------

The output is a queue of two rows. The whole pipeline from the row register to the queue advances together while the queue has a free entry, so its enable comes from registers only. When both entries are full, every stage holds, and short gaps in ``pred_ready`` are absorbed by the queue.

Read data cannot wait, because the window SRAMs return it three cycles after the request. A row whose second word arrives while the row register is still held is dropped. The sequencer then goes back to the oldest row not yet taken and reads it again, and the reads still in flight are ignored. No request is issued while the pipeline holds, so the fetch gets the window SRAMs for its writes during the stall. The next macroblock is accepted only after the last row of the current one has been taken, so a reread never reaches back into an earlier macroblock and its slot is never read after its release.

Throughput
----------

With ``pred_ready`` and ``info_ready`` high, the unit issues one read a cycle and leaves a gap of five cycles between macroblocks.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - One direction
     - Both
   * - Bicubic luma block
     - 22
     - 44
   * - Bilinear luma block or chroma block
     - 18
     - 36
   * - Intra block, or inter block of a failed macroblock
     - 16
     - 16
   * - Macroblock, bicubic luma, one vector
     - 129
     - 253
   * - Macroblock, all blocks intra
     - 101
     -

The worst case is a bidirectional bicubic macroblock (4 x 44 + 2 x 36 + 5 = 253). ``LANES`` does not change these figures, because the row rate is set by the two reads of a row. At ``LANES`` 8 the horizontal lanes are busy in every second cycle only.

Clock gating and reset
----------------------

Each gate is a ``vdec_cg`` with its test enable on ``scan_en``. A gate opens only in the cycle in which its registers load, so the registers need no hold multiplexers.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Gate
     - Enable
     - Registers
   * - ``u_first_cg``
     - first word of a read row arrives
     - 64-bit first word
   * - ``u_row_cg``
     - read row taken
     - 88-bit row register
   * - ``u_current_cg``, ``u_other_cg``
     - read row leaves the row register, the second only for a pair
     - two histories of 264 bits
   * - ``g_vlane[l].u_vlane.u_cg``
     - lane l has a column of a row that produces output
     - 30 bits per lane
   * - ``g_tgroup[p].u_t_cg``
     - vertical results of phase p
     - column register, by lane group
   * - ``g_hlane[l].u_hlane.u_filter_cg``, ``u_sum_cg``
     - lane l has an output in this phase
     - 37 and 12 bits per lane
   * - ``g_cgroup[p].u_c_cg``
     - clipped results of phase p
     - 64-bit clipped row, by lane group
   * - ``u_forward_cg``
     - forward row of a pair
     - 64-bit pair register
   * - ``u_head_cg``, ``u_tail_cg``
     - queue entry loads
     - ``pred_data`` and the second entry

``rst_n`` clears the macroblock and sequencer state, the request registers, the valid bits and control bits of every stage, ``info`` and ``pred_data``. The data registers behind the gates have no reset. Each is loaded before it is read, and bytes of a window word outside the block's window (for example bytes 19 to 23 of a luma row) only reach terms whose select is off, so an unknown value there never reaches an output.

Reading of the contract
-----------------------

The interface and specification leave a few points open. The unit resolves them as follows.

- ``info`` of a macroblock is presented before its first prediction row, and that row is held until ``info`` has been accepted. The next macroblock is not accepted while ``info_valid`` is high.
- ``rel_valid`` follows the data of the last read, not the last request, because a dropped row is read again.
- A fourmv macroblock is predicted from its forward vectors ``lmv[0]`` to ``lmv[3]`` and ``cmv[0]`` whatever its ``dir`` field says. A macroblock with inter blocks and a direction of none is predicted forward.
- The plan of the block (VC-1 macroblock reconstruction block, section Data flow) gives the interpolator ``LANES`` samples a cycle, and the unit has ``LANES`` lanes in each pass. Four horizontal lanes would carry the same row rate at ``LANES`` 8, with about 3,000 fewer cells.

Results
-------

Synthesis ran Yosys with ``read_slang`` and ``synth``, then ABC on the slow library (1.08 V, 125 C) with the block's excluded cells. Timing at ``LANES`` 8 was checked after global placement and fanout repair, with estimated wires and ideal clocks, at 8.417 ns with 0.25 ns of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - LANES 6
     - LANES 7
     - LANES 8
   * - Cells without buffers
     - 13,362
     - 14,849
     - 16,170
   * - Flip-flops
     - 1,764
     - 1,842
     - 1,917
   * - Clock gates
     - 29
     - 32
     - 34
   * - Worst setup slack, placed
     -
     -
     - +0.79 ns

A vertical lane takes about 770 cells and a horizontal lane about 870, so the lanes make up about four fifths of the unit. The unit is therefore about 80 percent above the estimate of 9,000 cells in the plan's Size section, and its flip-flops are about 28 percent above the estimate of 1,500. The worst placed path runs from ``r_phase`` through the column select, the row steps and the terms of a vertical lane into its sum register, and about 2.2 ns of it is the buffer tree of ``r_phase``. Fanout repair used the smallest buffers only. Hold, scan and timing with real clocks have not been checked at unit level.

The unit testbench feeds random macroblocks and compares every row with a model of the chapter Bit-exact arithmetic, computed from random reference planes with clamped reads and not from the windows. It also checks ``info``, the order of the releases, that no read falls into a released slot and that no control output is unknown. Pictures have random sizes up to 89 x 89 and vectors up to 3,000 quarter samples. Every combination of horizontal and vertical fraction appears for bicubic luma, bilinear luma and chroma, together with one and two directions, fourmv, intra blocks and failed macroblocks.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Run
     - Result
     - Rows checked
   * - Verilator, ``LANES`` 6, 7 and 8, six cases each: ready and valid always high, ``pred_ready`` at 40 and 85 percent with gaps on ``info_ready`` and ``mb_valid``, ``pred_ready`` low for up to 40 cycles, worst-case macroblocks with ``pred_ready`` at 100 and 50 percent
     - 18 of 18 pass, up to 2,429 rows read again in a case
     - 64,320 at each ``LANES``
   * - Icarus with the kit clock gate model, ``LANES`` 6, 7 and 8, bytes outside the windows unknown
     - 3 of 3 pass, no unknown output
     - 5,760 at each ``LANES``
   * - Deliberate faults in the RTL (rounding, terms, clip, alignment, window select, reread, release, ``info`` order, history swap, output queue), Verilator at ``LANES`` 8
     - 14 of 14 detected
     -
   * - Worst-case macroblocks, ``pred_ready`` high, two picture changes in 100 macroblocks
     - 253.3 cycles each
     -
   * - Worst-case macroblocks, ``pred_ready`` at 50 percent
     - 267 to 269 cycles each
     -
