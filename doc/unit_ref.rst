Reference fetch
===============

The reference fetch reads the reference samples that the interpolator needs for each macroblock and places them, after intensity compensation, in the window SRAMs ``win0`` and ``win1``. It consists of the core side ``vdec_ref`` with its part sequencer ``vdec_ref_seq``, the fabric side ``vdec_axi``, and two asynchronous FIFOs ``vdec_afifo``: the request FIFO ``u_reqf`` (40 bits, core to fabric) and the read-data FIFO ``u_rdf`` (131 bits, fabric to core). The ports are those of the instances in ``vdec``.

Macroblocks and slots
---------------------

Each resolved header is accepted in order and takes the next of six slots. ``hdr_ready`` is high while that slot is free, so the fetch never runs more than six macroblocks ahead of the interpolator. It is high from the first cycle after ``rst_n`` rises. A macroblock keeps its slot until ``rel_valid`` names it, and an intra-only macroblock takes a slot like any other.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning
   * - Free
     - The slot can take the next header.
   * - Wait
     - The header is stored, and its fetch has not started.
   * - Fetch
     - The request side has started the macroblock, and its windows are being written.
   * - Filled
     - The last beat has been merged. The slot becomes complete when no row of it is left in the row buffer or a write buffer.
   * - Done
     - The macroblock needs no fetch, or its fetch failed.
   * - Out
     - The macroblock has been passed on ``mb_*`` and waits for ``rel_valid``.

Headers are stored per slot with five vector fields instead of six, because a header never carries both ``lmv[3]`` and ``cmv[1]``. On ``mb_*`` the missing vector is restored as 0, which relies on the intake rule that vectors a header does not carry are 0. The store has one read port, shared in fixed priority by the beat side, the request side and the output register, each of which copies what it needs when it starts a macroblock. The port is granted one cycle before its data is used, and the grant is registered as a one-hot slot select, because the select of a 207-bit mux would otherwise end a long path. The select is held in four copies, each driving about a quarter of the mux. The fourmv bit of the granted slot is registered beside it, because it decides which vector fields of ``mb`` are 0.

Macroblocks leave on ``mb_*`` in slot order, from a register, with ``failed`` set for a macroblock whose fetch was lost to a fabric reset.

Window rows and parts
---------------------

A window row is one row of the window SRAM layout in the specification (three 64-bit words). It is built from one or two parts, and each part is one line of one plane: 19 samples of a 1MV luma window, 11 samples of a fourmv block window, or 9 samples of a chroma window. The parts of a row are fetched one after the other, so that the row is complete before its words are written, because the window SRAMs are written without a byte mask here.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Macroblock
     - Rows in fetch order
   * - 1MV, one direction
     - Luma rows 0 to 18, then chroma rows 19 to 27 with Cb (bytes 0 to 8) and Cr (bytes 12 to 20), all in the SRAM of the direction.
   * - 1MV, both directions
     - As above, with each forward row followed by the backward row of the same number, so that both SRAMs are written at the same time.
   * - Fourmv
     - Rows 0 to 10 alternate between ``win0`` (blocks 0 and 1) and ``win1`` (blocks 2 and 3), then chroma rows 19 to 27 in ``win1``. The part of an intra block is skipped, and so is a window with two intra blocks. The chroma rows are skipped when Cb and Cr are both intra.
   * - No inter block
     - No rows. The slot becomes done at once.

The bytes of a skipped part, and bytes 19 to 23 of a 1MV luma row, are left undefined. Forward rows use the forward planes and the forward intensity compensation, backward rows the backward ones, and fourmv rows the forward ones in both SRAMs.

Request side
------------

The request side starts the macroblock of the next waiting slot, runs a ``vdec_ref_seq`` over its parts, and turns each part into one burst, or two when the line crosses a 4 KB boundary. The sequencer registers, with each part, a one-hot select of the stored vector that the part uses. A macroblock with inter blocks starts only while the fabric is out of reset. A part passes five register stages:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - Q0
     - Vector of the part (arithmetic shift by 2), the window origin of the macroblock position and the far column of that origin.
   * - Q1
     - Window origin and far column moved by the vector, the line of the row, and the plane size.
   * - Q2
     - Column range and line clamped to the plane, plane base and pitch selected.
   * - Q3
     - Line offset ``line * pitch + first beat`` in 16-byte units.
   * - Q4
     - Burst address and the split test, which uses only the low 8 bits of the sum, so that it runs beside the full 28-bit addition.

A request word holds the byte address in bits 39:8 and ARLEN in bits 7:0. The second burst of a split part is sent in the next cycle from the same register, at the start of the next 4 KB page.

The number of bursts in flight is limited to 48. It is raised when a burst is created and lowered in the cycle after the core takes a beat with RLAST from the read-data FIFO. A worst-case macroblock has 74 bursts for 186 beats, and a round trip at 128 fabric cycles of latency is about 130 core cycles, so 48 bursts in flight allow about 0.9 beats a cycle.

Beat side
---------

The read data carries no tag, because it returns in order. The beat side runs a second ``vdec_ref_seq`` over the same macroblocks in the same order, and recomputes for each part its beat count, its byte ranges and its row address. A queue of burst descriptors is therefore not needed. Only the column arithmetic is repeated (stages T1 to T3), because the line and the address do not matter to the beats.

For each part, T3 holds the first and last in-plane window bytes, the position of the first beat in the window row, the rotation of the beat, and the intensity compensation factors. The next part moves into T3 when the last beat of the current one is taken, so parts of one beat follow each other without a gap.

A beat is taken from the read-data FIFO when a part is ready and the beat path can move. It then passes three steps:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Step
     - Work
   * - B0
     - The FIFO output is registered, with the byte ranges of the part and the beat position.
   * - B1
     - Multiply-add of the intensity compensation on 16 lanes. Each lane registers the sign of its sum, an overflow flag and bits 13:6.
   * - Merge
     - Each lane is clipped to 0 or 255 by its flags. The beat is rotated to its place in the 24-byte row, and every byte of the part is written from the beat, from the first in-plane sample (left of the plane) or from the last one (right of the plane). The left and right bytes are taken from the first and last beat of the part.

Intensity compensation is computed as in the arithmetic chapter (Intensity compensation), without tables. Each lane forms ``g * v + (v << 5) + bias`` with a 6x8 product, where ``g`` is LUMSCALE, and the merge step clips bits 13:6 of the sum. The overflow flag is set when bits 16:14 of a positive sum are not all 0. The gain and the LUMSCALE-0 flag are held in four copies, one for every four lanes. When LUMSCALE is 0, ``g`` is 0 and ``v << 5`` is replaced by ``-(v << 6)``, which gives the scale of -64. The bias is ``shift + 32`` for luma and ``8224 - 128 * scale`` for chroma. With compensation off, ``g`` is 32 and the bias is 32, so the sample passes unchanged.

When the last beat of a row has been merged, the row waits in the row buffer for the write buffer of its SRAM. Each SRAM has one write buffer of three words. The beat path stalls only while a complete row waits for its write buffer. The stall is registered from the next state of the row and write buffers, because it enables about 600 flip-flops. A second copy of that register drives only the pop and merge controls, so that the FIFO pop does not wait for the buffer tree of the data enables.

Window SRAM access
------------------

The interpolator's request passes straight to the SRAM wrapper, which registers it. A write buffer writes its next word in every cycle in which the interpolator does not read that SRAM.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Value
   * - ``win_req[k]``
     - ``mc_win_req[k]``, or a word waiting in write buffer k
   * - ``win_we[k]``
     - A word waiting and no ``mc_win_req[k]``
   * - ``win_addr[k]``
     - ``mc_win_addr[k]`` when it requests, else the word address ``84 * slot + 3 * row + word``
   * - ``win_wdata[k]``
     - The word of write buffer k, unknown while no word waits after reset

Errors
------

``err_set`` pulses for one cycle for every beat with RRESP other than OKAY that the core takes, and its data is used. It also pulses once when the core sees the fabric enter reset. This second pulse is sent even when no fetch was in progress, because the interface sets ``cmd_err`` on every fabric reset.

Fabric side
-----------

``vdec_axi`` loads a request from the request FIFO straight into the AR register while that register is empty, the core is out of reset, and fewer than 127 bursts are pending. ``m_axi_arready`` only clears ``m_axi_arvalid``, which stays high until then. A request can leave every second cycle, which is enough because a burst carries 2.5 beats on average in a worst-case macroblock and at least one beat.

The input register takes ``m_axi_rvalid`` (qualified by ``m_axi_rready``), RDATA, RRESP and RLAST in every fabric cycle, without an enable. Its beat is pushed into the read-data FIFO as ``{RLAST, RRESP, RDATA}`` when the FIFO has room and no older beat waits. Otherwise it goes into one of two holding entries, which are emptied in order ahead of newer beats. ``m_axi_rready`` is a register that is high only while both holding entries will be empty. Two entries are needed because one beat can sit in the input register and a second one be accepted on the bus before ``m_axi_rready`` falls. The beat offered to the FIFO is selected by a one-hot register, so the FIFO storage sees an AND-OR mux with an early select.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Function
   * - ``pending``
     - Bursts loaded into the AR register whose last beat has not been pushed or discarded (7 bits).
   * - ``drop``
     - Bursts whose beats are discarded. It follows ``pending`` while the core is in reset and counts down by RLAST afterwards.
   * - ``discard``
     - Set in the cycle after the core is seen in reset and while ``drop`` is not 0. Beats are discarded while it is set.

These registers and the AR register are reset by the fabric reset alone.

Resets
------

The core reset clears the whole core side. While the core is in reset (``core_rst_n`` low at ``vdec_axi``), the fabric side pops no request, keeps a request already on AR until it is accepted, and discards every beat. A beat pushed in the first cycle of the reset, before ``discard`` is set, is lost with the FIFO contents. After the core reset ends it keeps discarding the beats of every burst that was pending during the reset, by the ``drop`` count, so that stale beats never reach the new core state.

The core follows ``fab_rst_n`` through three registered copies, one for the slot states (``fab_down_slot``), one for the request side (``fab_down_req``) and one for the beat side (``fab_down_beat``). When the core sees the fabric in reset, the request pipeline and the beat path are flushed, the bursts-in-flight count is cleared, every slot in fetch becomes done with ``failed`` set, and ``err_set`` pulses. These actions are applied in the cycle in which ``err_set`` pulses, the first after ``fab_rst_n`` falls. A macroblock that starts in the cycle before fails with the others, and a beat taken in that cycle is merged normally. A slot that is already filled completes normally, because its rows only wait for their writes. Waiting macroblocks stay waiting until the fabric is out of reset, except those without inter blocks, which need no fetch. During the fabric reset ``m_axi_arvalid`` and ``m_axi_rready`` are low, and ``m_axi_rready`` rises at edge 3 of ``clk_fab`` after ``fab_rst_n`` rises.

Asynchronous FIFO
-----------------

``vdec_afifo`` keeps its storage (``DEPTH`` entries of ``WIDTH`` bits, no reset) in the write domain. The read side reads it through an AND-OR mux selected by a one-hot copy of its own pointer, and an entry is read only after the synchronized write pointer covers it. Pointers are Gray-coded with one extra bit and cross through ``vdec_sync`` chains of three stages per bit. ``wready`` and ``rvalid`` are registers, computed from the next value of the own pointer and the synchronized pointer of the other side, so the units on both sides see them as flip-flops. The FIFO is full when the next write pointer equals the synchronized read pointer with its two top bits inverted.

Each half is cleared asynchronously by its own domain's reset and synchronously while the other domain's reset, brought in through a two-stage ``vdec_sync`` reset by its own domain, is low. While the other domain is in reset, ``wready`` or ``rvalid`` is held low from the cycle after the synchronized reset falls. The reset path has one stage fewer than the pointer path, and both reach the status registers in the same way, so a half stops transferring before the other half's cleared pointer arrives. No other signal crosses.

Choices where the contract is open
----------------------------------

The plan asks for a queue of burst descriptors of about 16 entries. At one beat a cycle a worst-case macroblock keeps about 50 bursts in flight over a round trip of 128 fabric cycles, and 16 descriptors would limit the fetch to about 0.3 beats a cycle. The unit therefore regenerates the descriptors on the beat side, as described above, and limits the bursts in flight to 48 with a counter.

The interface asks for a register stage with a skid entry on the R channel. Because the input register here has no enable and ``m_axi_rready`` is registered, the unit uses two holding entries behind it. ``m_axi_rready`` still falls only while beats wait for room in the read-data FIFO, and it rises at edge 3 after the fabric reset.

``err_set`` pulses on every fabric reset that the core sees, also when no fetch was in progress, because the interface table sets ``cmd_err`` on a fabric reset whether or not a fetch is lost.

During a fabric reset, a macroblock without inter blocks is completed and passed on, and a filled slot completes normally, because neither needs the fabric.

A 1MV macroblock with inter blocks fetches all of its windows, also those of intra blocks. A fourmv macroblock skips the windows of intra blocks, as the specification allows.

After a fabric reset, rows of a failed macroblock that were already complete may still be written into its slot. The interpolator does not read the windows of a failed macroblock, and a slot is freed only by ``rel_valid``, so the writes never reach another macroblock.

Performance and size
--------------------

The unit testbench measures the fetch on a run of 120 worst-case macroblocks (both directions, luma rows across three beats, chroma rows across two, 186 beats each) with an AXI slave that delivers a beat every fabric cycle, and a stub interpolator that reads each window SRAM in a random half of the cycles. The figure is the mean time between completed windows from macroblock 10 to 110.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - AXI latency (fabric cycles)
     - Core cycles a macroblock
     - Beats a cycle
   * - 64
     - 244
     - 0.76
   * - 128
     - 248
     - 0.75

Cell counts come from Yosys (``synth``, then mapping to the slow SG13G2 library with ABC), before buffering.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Module
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``vdec_ref``
     - 19,506
     - 3,352
     - 336,318
   * - ``vdec_axi``
     - 1,257
     - 458
     - 32,695
   * - ``u_rdf`` (131 bits)
     - 2,947
     - 1,100
     - 81,233
   * - ``u_reqf`` (40 bits)
     - 1,012
     - 372
     - 27,270

The unit, with 24,722 cells and 5,282 flip-flops, is well above the plan's estimate of 6,500 cells and 3,000 flip-flops. Most of it is in the 16 compensation lanes, the header store (six entries of 207 bits with their enables and the read port) and the FIFO storage. A single 8-lane compensation unit on the SRAM write side would save about 3,000 cells, but it allows one window write a cycle for both SRAMs, which would lengthen a worst-case macroblock when the interpolator reads both SRAMs in the same cycles.

Timing
------

The unit is checked alone. The four modules and the two reset crossings of the top level are synthesized flat with the flow's Yosys settings (33,166 cells, 5,218 flip-flops), placed at 50% utilization, and repaired by OpenROAD (``repair_design``, then ``repair_timing`` with a setup margin of 0.8 ns) at the slow corner with 5% derates and ideal clocks. Ports that face other units carry 3.37 ns of input or output delay on ``clk_core``, the AXI ports 3.75 ns on ``clk_fab``, and paths between the clocks are bounded to 7.518 ns.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Paths
     - Slack before timing repair (ns)
     - Slack after timing repair (ns)
   * - ``clk_core``, register to register
     - -0.15
     - +0.90
   * - ``clk_core``, from inputs
     - -0.92
     - +0.84
   * - ``clk_core``, to outputs
     - -2.42
     - +0.75
   * - ``clk_core``, input to output
     - -1.95
     - -0.96
   * - ``clk_fab``, register to register
     - +1.81
     - +1.81
   * - ``clk_fab``, from ``m_axi_*``
     - +2.07
     - +2.06
   * - ``clk_fab``, to ``m_axi_*``
     - +2.48
     - +2.48

The input-to-output paths are the pass-through of the interpolator's window request to ``win_req``, ``win_we`` and ``win_addr``, which the SRAM wrapper registers. They fail here only because both of their ends carry 40% of the period. Hold is met in the same run, with the least margin (+0.10 ns) from ``m_axi_rdata`` to the input register.

Unit test
---------

The unit testbench connects ``vdec_ref``, both FIFOs, ``vdec_axi`` and the two window SRAM wrappers with the kit's SRAM models, on clocks of 8.417 ns and 7.518 ns with a drifting phase. Its AXI slave returns byte ``((A * 0x9E3779B1) mod 2^32) >> 24`` at address A after a latency of 64 to 128 fabric cycles, with random gaps on ``m_axi_arready`` and ``m_axi_rvalid``, and SLVERR on beats chosen by address. A golden model computes the windows of each macroblock from the window rules of the specification and the arithmetic chapter. A stub interpolator reads back every defined byte of each slot, checks ``mb_*`` against the header sent, competes for the SRAMs with random reads, and releases the slot. The testbench also checks the AXI rules, the order of the AR stream against the golden model, the pass-through of every interpolator read, and one ``err_set`` cycle for each SLVERR beat.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Runs
     - Content
     - Result
   * - Random pictures, 9 runs
     - 160 to 240 macroblocks each, pictures from a few samples wide to 1920x1088, all kinds of macroblock, far vectors, intensity compensation on and off, fast, slow and error-heavy traffic
     - pass
   * - Core reset alone, 4 runs
     - Core reset in the middle of a picture with 38 to 46 bursts pending, one of them held for 2 us, then the picture is sent again from its first header
     - pass
   * - Fabric reset alone, 5 runs
     - Fabric reset in the middle of two pictures with 46 or 47 bursts in flight, one of them held for 3 us. Two to four macroblocks fail, each reset gives one ``err_set``, and every later macroblock is correct
     - pass
   * - Worst case, 2 runs
     - The throughput runs of the table above
     - pass
   * - Four-state check (Icarus)
     - Eight macroblocks after reset, no unknown control output, request or write address
     - pass

After every core reset the testbench presents a header in the first cycle after ``rst_n`` rises, and it is accepted at the next edge. After every fabric reset ``m_axi_rready`` rises at edge 3 of ``clk_fab``. A stale beat reaching the core after a core reset would shift every later window, so the window comparison after the reset also shows that the fabric side drops them. With this version of the unit the eleven runs of the top-level testbench pass with the seeds of the sign-off list.
