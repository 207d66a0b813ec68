Inverse transform
=================

``vdec_itx`` turns the dequantized coefficients of each coded block into eight residual rows and sends 48 rows a macroblock to the overlap unit. The arithmetic is the inverse transform of SMPTE 421M, section 8.1 (the 8-point and 4-point transforms), with the row pass first and the column pass second. One 8-point butterfly serves both passes. It takes one vector of eight values a cycle, either a coefficient row or a column of row results, and returns eight results three register stages later. Two 8x8 shift transposes sit around it. The input transpose turns row results into columns, and the output transpose turns column results into residual rows.

The unit is built from four modules.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``vdec_itx``
     - Macroblock information store, coefficient intake, row register, both transposes, output sequencing.
   * - ``vdec_itx_bfly``
     - Butterfly for 8-point and paired 4-point vectors, rows and columns, in three register stages.
   * - ``vdec_itx_tp``
     - 8x8 shift transpose, instantiated 16 bits wide with no reset for the input and 10 bits wide with reset for the output.
   * - ``vdec_cg``
     - Clock gates, seven in the unit.

Ports
-----

The ports are those of ``u_itx`` in the top level. ``LANES`` is accepted for the common instantiation but has no effect in this unit, which is identical at 6, 7 and 8.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_core`` and the synchronized core reset, active low
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates
   * - ``info_valid``, ``info_ready``
     - in, out
     - 1
     - Handshake of the macroblock information
   * - ``info``
     - in
     - 44
     - ``mbinfo_t`` of the next macroblock
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - 1
     - Handshake of the coefficient words
   * - ``coef_data``
     - in
     - 64
     - Four coefficients, coefficient 4k in bits 15:0, low 12 bits of each field used
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - Handshake of the residual rows
   * - ``res_data``
     - out
     - 80
     - Eight signed 10-bit samples, sample j in bits 10j+9:10j
   * - ``res_blk``, ``res_row``
     - out
     - 3, 3
     - Block 0 to 5 and row 0 to 7 of the row
   * - ``res_info``
     - out
     - 44
     - ``mbinfo_t`` of the macroblock the row belongs to

``coef_ready`` and ``info_ready`` come straight from registers. ``res_valid``, ``res_data`` and ``res_info`` are decoded from registers in a few gates and never depend on ``res_ready``. Whether the output block is coded is held in its own register, so ``res_data`` passes only the output transpose mux and one AND gate. ``res_ready`` reaches the clock gate enables and the control registers of the unit through a few gates of handshake logic, never the datapath.

Macroblock flow
---------------

The information of a macroblock is taken into one of two entries. The intake reads the entry for ``cbp`` and ``ttype`` and takes exactly 16 words for each coded block in block order. The output side reads the same entry for the order of the rows and for ``res_info``. The entry is freed when row 7 of block 5 is accepted. The intake can meanwhile work on the next macroblock from the other entry.

Two coefficient words form a row. The even word waits in a 48-bit register, and the odd word completes the 96-bit row register, which enters the butterfly in the next free cycle. ``coef_ready`` is low only for an odd word while the previous row still waits, which keeps the intake at one word a cycle when the butterfly has room.

The output side walks blocks 0 to 5 and rows 0 to 7. A block without coefficients gives eight rows of 0 at one row a cycle, without waiting for any transform. A coded block gives the rows of the output transpose once its eight columns have entered.

Butterfly
---------

The transform size of each pass follows the block's ``ttype``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``ttype``
     - Row pass
     - Column pass
     - Sub-blocks
   * - 0, 8x8
     - 8-point
     - 8-point
     - one
   * - 1, 8x4
     - 8-point
     - 4-point on rows 0-3 and 4-7
     - top, bottom
   * - 2, 4x8
     - 4-point on columns 0-3 and 4-7
     - 8-point
     - left, right
   * - 3, 4x4
     - 4-point on both halves
     - 4-point on both halves
     - four quadrants

The row pass uses the rounding constant 4 and a shift of 3. The column pass uses 64 and a shift of 7, adds 1 to outputs 4 to 7 of the 8-point transform, and saturates every result to -512..511. The even part uses the factors 12, 16 and 6, or 17, 22 and 10 for the 4-point transform of samples 0 to 3, because both have the same structure. The odd part uses the factors 16, 15, 9 and 4, or the 4-point transform of samples 4 to 7. Constant multiplications are shifts and adds.

The butterfly is pipelined in three stages so that each holds at most one carry chain.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Stage
     - Logic before the register
     - Register
   * - Input
     - Select of a coefficient row or an input transpose column
     - ``v``, eight 16-bit samples
   * - Terms
     - The four even and four odd terms, each one adder tree of shifted samples and the rounding constant
     - ``e1`` to ``e4``, ``o0`` to ``o3``, 21 bits each
   * - Result
     - Final sums with the column constant, shift of 3 for rows or 7 for columns
     - ``result``, eight 16-bit values
   * - Output
     - Saturation of column results, transpose input muxes
     - Transpose arrays

The transform size picks the operands of each adder with a mux, not the result, so the size flag reaches every adder input at the start of its stage. A subtraction in the result stage is done by inverting the operand and adding its 1 to the constant, which keeps one carry chain for each output. For 4 points the result stage combines the odd terms by the same rotation as the even ones.

Each stage has its own clock gate and moves only when ``advance`` is high. A column result held at the output stalls all three stages together.

Row results fit 16 bits, because a coefficient row gives at most (12 x 4096 + 22 x 2048 + 44 x 2048 + 4) / 8 = 23040 in magnitude. The butterfly relies on every input lying within +-23040. A term is then at most 17 x 46080 + 64 = 783,424 in magnitude and fits 21 bits. A column sum is at most 90 x 23040 + 65 = 2,073,665, below 2^21, so the final sums are 22 bits wide.

Transposes
----------

Each transpose is an 8x8 array that shifts either up or left. A block enters in one direction and leaves in the other, and the direction changes whenever a block has entered completely. In the input transpose a row enters as the bottom row or the right column. After eight rows the block is complete, and its columns leave from the top row or the left column in the other direction. The output transpose works the same way with column results in and residual rows out.

A vector of the next block entering pushes one vector of the complete block out in the same step. In the input transpose that column goes into the butterfly in the same cycle, ahead of a waiting coefficient row. In the output transpose that row must be accepted on ``res_*`` in the same cycle. If it is not, the column result waits in the butterfly's stage register and the butterfly holds. When no vector of the next block has entered yet, the complete block leaves on its own, one vector a cycle, and empty places follow it in. The next block later pushes out only these empty places and still lines up.

A row issued to the butterfly in cycle t reaches the input transpose in cycle t+3 and pushes out a column, which is issued in the same cycle. Because the latency is odd, rows issued in even cycles leave the odd cycles free for these columns. Rows and columns therefore take alternate cycles of the butterfly, and a coded block costs 16 butterfly cycles in step with its 16 coefficient words. An even latency would make every arriving row collide with the next row issue and would cost about a third of the throughput.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case, ``res_ready`` high, one word a cycle
     - Cycles
   * - Coded block of any type, in a stream of coded blocks
     - 16
   * - Block without coefficients
     - 8
   * - Macroblock with six coded blocks (measured, 4x4, 100 macroblocks)
     - 96.2
   * - Last coefficient word of a lone coded block to its first row accepted
     - 16

The unit is bound by its coefficient input, and ``LANES`` does not change these figures.

Replicated control registers
----------------------------

A few control registers drive several hundred mux selects. Each is kept in several copies with the ``keep`` attribute, and every copy drives one group of loads. The copies are loaded from the same next-state logic, so you will find them as separate flops in the netlist with identical values.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Register
     - Copies
     - Loads of each copy
   * - ``col_select``
     - 4
     - Row or column select of two input lanes. It is computed a cycle ahead from the next state of the row register, the butterfly and the input transpose, and equals the column issue whenever a vector enters.
   * - ``u_bfly.pre_point8``
     - 16
     - Operand muxes of the low or high bits of one term
   * - ``u_bfly.sum_point8``
     - 16
     - Operand muxes of the low or high bits of one final sum
   * - ``u_bfly.sum_column``
     - 4
     - Row or column shift of two result lanes
   * - ``u_tp_in.vertical``, ``u_tp_out.vertical``
     - 8 each
     - Shift muxes of one transpose row and the output mux of one lane. The copies toggle when a block has entered completely.
   * - ``coded``
     - 3
     - Output control, and the zero gating of each half of ``res_data``

Clock gating and reset
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Gate
     - Enable
     - Registers
   * - ``u_cg_first``
     - even coefficient word taken
     - 48-bit half row
   * - ``u_cg_second``
     - odd coefficient word taken
     - 96-bit row register
   * - ``u_bfly.u_cg_pre``
     - vector enters the butterfly
     - 128-bit input stage
   * - ``u_bfly.u_cg_sum``
     - input stage valid and advancing
     - 168-bit term stage
   * - ``u_bfly.u_cg_out``
     - term stage valid and advancing
     - 128-bit result stage
   * - ``u_tp_in.u_cg_shift``
     - input transpose shifts
     - 1,024 bits
   * - ``u_tp_out.u_cg_shift``
     - output transpose shifts
     - 640 bits

Control registers, the two information entries and the output transpose are reset. The half row, the row register, the three butterfly stages and the input transpose have no reset, because each is loaded before it is read. The output transpose is reset so that ``res_data`` is never unknown in a four-state simulation.

Special cases
-------------

Once a vector of the next block has entered a transpose, the complete block leaves only in step with it. If the coefficient words of a block stop after its first row has entered the input transpose, the rows of earlier coded blocks still held in the transposes, and the zero rows of blocks between them, wait until the words resume. A block whose first row has not yet entered never holds up earlier rows.

``res_ready`` may stay low for any number of cycles. The output transpose then holds, the next column result holds the butterfly, and the coefficient intake stops once the row register and the half row are full.

Reading of the contract
-----------------------

The plan of the block (VC-1 macroblock reconstruction block, sections Data flow and Size) gives the transform a row pass and a column pass of ``LANES`` lanes each and about 8,000 cells. A lane that gives one sample of an output row a cycle needs its own row-selected dot product of eight terms, about 2,700 cells in this library, and eight such lanes alone take more than twice that size. The unit therefore uses one shared butterfly and two single-buffered shift transposes. The row pass of the next block still overlaps the column pass of the current one, and the macroblock time of 96 cycles meets the 100 cycles of the plan's Throughput section at any ``LANES``. Rows of coded blocks come out one every two cycles in steady state and one a cycle when the output transpose empties on its own.

Results
-------

You can judge the timing of the unit alone by synthesizing it with the flow script settings of the block and placing it on its own die in OpenROAD. The die is square at 52 percent utilization, and the ports are budgeted at 3.4 ns, about 40 percent of the period, because they connect to registers of other units. The checks use the slow corner, 8.417 ns, 0.25 ns uncertainty and 5 percent derates, after ``repair_design`` and ``repair_timing``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - One-stage butterfly
     - Three-stage butterfly
   * - Cells without buffers and ties
     - 12,793
     - 13,229
   * - Flip-flops
     - 2,110
     - 2,427
   * - Clock gates
     - 5
     - 7
   * - Worst setup slack without wires
     - +2.08 ns
     - +2.64 ns
   * - Worst setup slack after placement
     - -0.76 ns
     - +0.03 ns
   * - Total negative slack after placement
     - -11.6 ns
     - 0

After placement the worst paths of the three-stage butterfly are these.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Worst slack
   * - ``res_ready`` to the ``pre_point8`` copies
     - +0.03 ns
   * - Term stage, odd terms
     - +0.20 ns
   * - Output transpose to ``res_data``
     - +0.21 ns
   * - Term stage, even terms
     - +0.71 ns
   * - Result stage
     - +1.28 ns
   * - Input stage
     - +2.26 ns

The unit meets the period alone but not with the margin of 0.8 ns that the full-chip wires call for. The remaining paths are the ``res_ready`` fanout through ``advance`` to the stage enables, the adder trees of the term stage and the ``res_data`` output.

The unit testbench compares every row, including block, row and ``res_info``, with a model of the rules in SMPTE 421M, section 8.1, and checks that no output is unknown after reset. The model's butterflies were checked against the matrix form of the standard. Coefficients are random over -2048..2047, at the extremes -2048 and 2047 in patterns that saturate, DC only, sparse and small, with random bits 15:12. Macroblocks mix all four types with random ``cbp``, including none and all six blocks coded.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Result
     - Rows checked
   * - Verilator, ``LANES`` 6, 7 and 8, nine cases each: gaps on ``info`` and ``coef`` of 0 to 70 percent, ``res_ready`` low at random or for up to 40 cycles
     - 27 of 27 pass
     - 72,048 at each ``LANES``
   * - Icarus with the kit clock gate model, ``LANES`` 6 and 8, three cases each
     - 6 of 6 pass, no unknown output
     - 21,600 at each ``LANES``
   * - Top-level testbench, all cases
     - pass, 253 cycles a macroblock
     -

The deliberate faults and the output transpose without reset were checked on the one-stage butterfly and have not been repeated on the three-stage one.
