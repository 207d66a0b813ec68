Verification
============

The block is verified at its ports by one self-checking testbench, ``vdec_tb``, written from the interface document and the specification. It sends the command words of a case file to ``vdec``, serves its AXI reads from a memory model, and compares every east word with the output of the reference model. Each run of the bench plays one scenario, chosen by ``+test=NAME``, and ends with the line ``BENCH PASS`` or ``BENCH FAIL``. The 7-cycle bound of the overlap path is an assertion inside the overlap unit, so every run checks it as well.

Testbench
---------

The bench consists of two files in ``tb/``: ``vdec_tb.sv`` (the top) and ``vdec_axi_mem.sv`` (the AXI memory model). It instantiates the block once, as ``dut``, with its default parameters, and it uses only the ports. It reads the case files of ``tests/cases`` and writes no file.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Function
   * - Clocks
     - ``clk_core`` runs at the period given by ``+period_ns`` (8.417 ns by default). ``clk_fab`` runs at 7.518 ns and starts 3.137 ns after time 0, so that its edges drift across the core edges.
   * - Resets
     - Both resets are asserted 1 ns after time 0. The fabric reset is released after 8 core cycles and the core reset 10 core cycles later, each half a period away from a rising edge of its own clock.
   * - Command driver
     - Presents the words of ``NAME.cmd`` in order on ``cmd_valid`` and ``cmd_data``. The first word is offered from the first cycle after the core reset. Some runs leave random gaps between words, and some withdraw a waiting word for one cycle before they offer the same word again. ``cmd_data`` never changes before the word on it is accepted.
   * - East monitor
     - Drives ``pix_ready`` (always high, random, or in long stretches) and compares every accepted word with ``NAME.pix``.
   * - Memory model
     - An AXI4 read slave with one ID. It accepts any number of bursts, answers them in order after a latency drawn per burst, and can leave random gaps on ``m_axi_arready`` and ``m_axi_rvalid``. Beat data comes from the reference memory below.
   * - AXI checker
     - Checks every request and every read beat against the rules below.
   * - Status checks
     - Check ``cmd_err``, ``cmd_fault`` and ``cmd_ready`` in every core cycle, and the outputs during and after each reset.

The byte at address ``A`` of the reference memory is ``((A * 32'h9E3779B1) mod 2^32) >> 24``, as the reference model defines it. A beat holds the 16 bytes from its address on, byte 0 in bits 7:0.

The bench samples the outputs of the block at the rising edge of their clock, and changes its own inputs just after that edge. Outputs are judged only from the fourth core edge of the first reset on, so that a netlist that starts from a random state is not judged before the reset has acted. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Running the bench
-----------------

Sign-off builds the bench with the RTL and runs every entry of its list of plusargs from the repository root.

::

   signoff run signoff/vdec.toml --only bench

You can also build and run it directly with Verilator. The cell and SRAM models come from the PDK.

::

   LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
   verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     +define+FUNCTIONAL --top-module vdec_tb --Mdir build/tb/obj -o vdec_tb \
     $LIB/sg13g2_stdcell/verilog/sg13g2_udp.v $LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
     $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
     $LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
     rtl/vdec_pkg.sv $(ls rtl/*.sv | grep -v vdec_pkg) tb/vdec_axi_mem.sv tb/vdec_tb.sv
   build/tb/obj/vdec_tb +test=inter_p +seed=3 +period_ns=8.417

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run, from the table of runs below (default ``workload``)
   * - ``+seed=N``
     - Seed of every random choice of the bench (default 1)
   * - ``+period_ns=T``
     - Core clock period in ns (default 8.417)
   * - ``+cases=DIR``
     - Folder of the case files (default ``tests/cases``)
   * - ``+max_cycles=N``
     - Watchdog in core cycles (default 3,000,000)

The entries for sign-off are ``+test=workload +seed=1``, ``+test=intra +seed=2``, ``+test=inter_p +seed=3``, ``+test=inter_b +seed=4``, ``+test=edges +seed=5``, ``+test=wide +seed=6``, ``+test=frames +seed=7``, ``+test=backpressure +seed=8``, ``+test=core_reset +seed=9``, ``+test=fab_reset +seed=10``, ``+test=protocol +seed=11`` and ``+test=faults +seed=12``. The bench files are ``tb/vdec_axi_mem.sv`` and ``tb/vdec_tb.sv``, the top is ``vdec_tb``, the data folder is ``tests/cases`` and the timescale is 1ns/1ps.

Checks
------

Every run applies the checks below. A run fails at the end if any check failed, and it stops early after 10 errors. The first mismatching east words are printed with their group number, their word index in the group, the expected word and the word received.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - East data
     - Every accepted east word equals the next word of ``NAME.pix``, data and ``pix_last``.
   * - East count
     - No word arrives beyond the expected count, also in the 400 cycles after the last one. A run that receives no east word and has no command word accepted for 60,000 core cycles fails as stalled, with the counts reached.
   * - East hold
     - While ``pix_valid`` is high and ``pix_ready`` is low, ``pix_valid``, ``pix_data`` and ``pix_last`` stay as they are.
   * - Command stream
     - Every command word is accepted, in order. For a protocol case, exactly the words before the offending one are.
   * - ``cmd_fault``
     - Low in every cycle, except after the offending word of a protocol case. Its final value equals the one of ``NAME.info``.
   * - ``cmd_ready`` inside a packet
     - After an edge at which ``cmd_ready`` is high and no word is offered, ``cmd_ready`` is high at the next edge. After words 0 to 3 of a configuration packet and after the first word of a coefficient packet, ``cmd_ready`` is high at the next edge. An edge at which ``cmd_fault`` is high is exempt. A case without a protocol error in which the bench checked no such edge fails.
   * - ``cmd_err``
     - Low in every cycle of a run without read errors or fabric reset.
   * - Core reset
     - While ``core_rst_n`` is low, ``cmd_ready``, ``pix_valid``, ``cmd_err`` and ``cmd_fault`` are low. After it rises, ``cmd_ready`` is low at edges 1 to 3 of ``clk_core``, and the first word, offered from the first cycle, is accepted at edge 4.
   * - Fabric reset
     - While ``fab_rst_n`` is low, ``m_axi_arvalid`` and ``m_axi_rready`` are low. After a fabric reset in mid-traffic, ``m_axi_rready`` is low at edges 1 to 3 of ``clk_fab`` and high at edge 4.
   * - AXI request
     - The address is 16-byte aligned, ``m_axi_arlen`` is 0 to 2, and the burst does not cross a 4 KB boundary. Once ``m_axi_arvalid`` is high, it stays high with the same address and length until ``m_axi_arready``.
   * - AXI read data
     - No beat is transferred while no burst is outstanding, and ``m_axi_rlast`` comes exactly with the last beat of each burst. This rule checks the memory model itself.
   * - Watchdog
     - A run fails after 3,000,000 core cycles.

Runs
----

Unless the table says otherwise, the memory model draws the latency of each burst from 64 to 128 fabric cycles (the range of the specification), counted from the AR handshake to the first beat. It then lowers ``m_axi_arready`` and leaves a gap before a beat in 20% of the cycles, the driver leaves a gap after a command word in 10% of the cycles, and ``pix_ready`` is high in 75% of the cycles. In ``intra``, ``inter_p``, ``inter_b``, ``edges`` and ``wide`` the driver also withdraws a word that waits for ``cmd_ready`` in 5% of the cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Run
     - Case
     - Traffic
     - What it shows
   * - ``workload``
     - ``workload``
     - Fixed latency of 96 fabric cycles, no gaps, east always ready
     - 120 worst-case B macroblocks word by word, and the throughput figure
   * - ``intra``
     - ``intra``
     - Random
     - I and BI pictures of many sizes, overlap on every kind of edge, every bitplane mode, saturating residuals. Norm-6 planes with no tile row (3x1 macroblocks) and with tiles but no residual column (3x5), Norm-2 on one macroblock, and a raw plane followed by five spare payload words
   * - ``inter_p``
     - ``inter_p``
     - Random
     - P pictures: 1MV and fourmv, skipped runs longer than six, every transform type, intensity compensation, bilinear and bicubic luma, overlap with mixed macroblock kinds, fourmv macroblocks with all four luma blocks intra
   * - ``inter_b``
     - ``inter_b``
     - Random
     - B pictures: forward, backward, bidirectional and direct macroblocks, intra macroblocks, backward intensity compensation
   * - ``edges``
     - ``edges``, ``narrow_planes``, ``picture_stop``, with a core reset before each of the last two
     - Random; for ``picture_stop`` no gaps and east always ready
     - Odd picture sizes, one-macroblock rows and columns, vectors far outside the picture, lines split at 4 KB boundaries. Norm-6 and differential Norm-6 planes one and two macroblocks wide whose residual row has no columns, sent with its row-skip bit at 1 and with 200 spare payload bits at 1. Pictures that stop in their first macroblock row after bidirectional macroblocks, each followed at once by the next configuration
   * - ``wide``
     - ``wide``
     - Random
     - A 1920-sample wide I picture, whose last column uses the fifth row-buffer word
   * - ``frames``
     - ``frames``
     - Random, with read errors
     - A read error at the end of one picture is reported in that picture and cleared by the next configuration
   * - ``backpressure``
     - ``backpressure``
     - Fixed latency of 64 fabric cycles, no gaps, ``pix_ready`` low for 100 to 800 cycles at a time and high for 20 to 300
     - Window slots are not overwritten while the east port stalls the pipeline. The last picture sends six coded headers ahead and then their six coefficient packets back to back
   * - ``core_reset``
     - ``reset_a``, ``reset_b``
     - Random
     - Core reset in mid-traffic with bursts in flight, and a clean restart
   * - ``fab_reset``
     - ``fabreset``
     - Random, data held back before the reset
     - Fabric reset alone in mid-traffic, failed windows predicted as 128, and a clean restart
   * - ``protocol``
     - ``proto_hdr``, ``proto_coef``, ``proto_count``, ``clean``
     - Random AXI, no command gaps
     - The three errors of the outstanding-header rules, their recovery by the core reset, and a clean picture afterwards
   * - ``faults``
     - ``proto_type``, ``proto_plane``, ``proto_imode``, ``proto_first``, ``proto_order``, ``proto_late``, ``proto_config``, ``proto_dir``, ``proto_bits``, ``proto_code``, ``clean``
     - Random AXI, no command gaps
     - The other protocol errors, each followed by a core reset, then a clean picture

The seed of each run is its position in the list of sign-off entries (1 to 12).

Throughput figure
~~~~~~~~~~~~~~~~~

The ``workload`` run records the core cycle in which the last word of each group is accepted. With groups counted from 0 in stream order, it prints ``FIGURE mb_cycles N``, where N is the number of core cycles from the end of group 10 to the end of group 110, divided by 100 and rounded up. Sign-off reads the figure as ``bench_mb_cycles`` and holds it to 448. A figure above 448 is printed as a note and does not fail the run, which still compares every word.

Error and reset runs
~~~~~~~~~~~~~~~~~~~~

``frames``
   The memory model answers with SLVERR every burst whose AR handshake comes after the last header of the first picture has been accepted and before the second configuration is accepted. Its data is the normal data, so every east word still matches. ``cmd_err`` must be low until the first such burst, high in the cycle before the first word of the second configuration is accepted, and low from then on through the second picture. The run fails if no burst falls in that window.

``core_reset``
   The bench waits until at least half of the east words of ``reset_a`` have matched and the memory model holds at least one burst, then pulls ``core_rst_n`` low for 5 core cycles. The memory model is not reset and still returns the data of the old bursts, which the block must discard. The bench releases the reset with the first word of ``reset_b`` on the port and checks the edge of acceptance. Every word of ``reset_b`` must then match.

``fab_reset``
   The memory model accepts the requests of the first picture and returns no data. When no request has arrived for 300 fabric cycles, the bench pulls ``fab_rst_n`` low for 6 fabric cycles, and the memory model drops every burst. After the release the model serves requests normally. The macroblocks whose fetch was in flight are then expected with a prediction of 128, as ``fabreset.pix`` gives them. ``cmd_err`` must be low until the reset and high in the cycle before the second configuration is accepted, then low.

``protocol``
   The bench offers the words of the case up to the offending word given in ``NAME.info`` and holds that word on the port. Let t be the first rising edge at which it is offered. ``cmd_ready`` must be low at t, so that the word is not accepted, ``cmd_fault`` must be low at t and high from edge t+1 on, and ``cmd_ready`` must stay low until the core reset, which comes at least 200 cycles after t and only when every expected east word has arrived. The core reset must clear ``cmd_fault``. After the three faulty cases, ``clean`` must match fully.

``faults``
   The run applies the rules of ``protocol`` to the cases below, with the last edge at which ``cmd_fault`` may first be sampled high. Once high, ``cmd_fault`` must stay high until the core reset. Every east word that the model expects from the packets accepted before the error must match, and no other word may arrive.

   .. list-table::
      :header-rows: 1
      :widths: 18 52 30

      * - Case
        - Offending word
        - ``cmd_fault`` high by
      * - ``proto_type``
        - Packet type 5 after a complete macroblock
        - t+1
      * - ``proto_plane``
        - Bitplane packet with PLANE 3
        - t+1
      * - ``proto_imode``
        - Bitplane packet with IMODE 7
        - t+1
      * - ``proto_first``
        - Header as the first word after the core reset, before any configuration
        - t+1
      * - ``proto_order``
        - Header at MBX 2 where MBX 1 is expected
        - t+1
      * - ``proto_late``
        - Bitplane packet after a header of the same picture
        - t+1
      * - ``proto_config``
        - Configuration while a header with coded blocks 0 and 1 is outstanding
        - t+1
      * - ``proto_dir``
        - B header with inter luma blocks, BDIR 0 and no plane 1
        - t+15
      * - ``proto_bits``
        - The header after a row-skip plane whose NBITS is one short
        - t+200
      * - ``proto_code``
        - The header after a Norm-6 plane that holds the code ``0001100001111``
        - t+200

   For ``proto_first``, t is edge 3 after the core reset, because a good first word is accepted at edge 4. For the two bitplane cases, t is the edge at which the word after the packet is first offered: the payload is one word, so the packet is accepted whole. Each of them first sends an intra picture in full, so that the run also shows that packets accepted before the fault complete.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Finding
     - Fault
     - Run
   * - 1
     - FIFO pointers tear when one domain resets alone
     - ``core_reset``, ``fab_reset``
   * - 2
     - Window slot overwritten while still read
     - ``backpressure``
   * - 3
     - Read error of one picture reported in the next
     - ``frames``
   * - 4
     - Seventh header or headerless coefficients deadlock without a visible error
     - ``protocol``
   * - 5
     - East groups of 34 to 66 words at picture corners
     - ``intra``, ``edges``
   * - 6
     - Intra rows 6 and 7 of the upper blocks wait for rows 8 and 9
     - ``intra``, and the 7-cycle assertion in every run
   * - 7
     - Inter samples delayed by the shifted window lose their prediction
     - ``inter_p``
   * - 8
     - Last macroblock column needs a fifth row-buffer word
     - ``wide``
   * - 9, 14
     - Interpolator and fetch cycle counts
     - ``workload`` figure
   * - 15
     - FIFO cleared asynchronously under live logic of the other domain
     - ``core_reset``, ``fab_reset``
   * - 16
     - Smoothed samples wrap in a 10-bit row buffer
     - ``intra``
   * - 17
     - Half-sample bilinear luma predicted with the bicubic filter
     - ``inter_p``
   * - 18
     - Skipped macroblocks stay outstanding
     - ``inter_p``
   * - 19
     - Protocol error and read error look alike
     - ``protocol``, ``frames``

Readings of the interface
-------------------------

The bench resolves the following points of the interface document as stated here.

* The offending word of a protocol error must meet ``cmd_ready`` low at the first edge at which it is offered, and ``cmd_fault`` must rise at that edge. Because ``cmd_ready`` is a register, the intake can only meet this if it looks at a word while holding ``cmd_ready`` low whenever the next word could be refused, for example at a packet boundary.
* ``m_axi_rready`` is checked for edge 4 only after a fabric reset alone. At power-on the core is still in reset when the fabric reset ends, and the interface does not say when the read-data FIFO accepts data in that case.
* A word may be withdrawn before it is accepted, and the interface document requires the same word to be offered again. The bench never offers a different word in its place.
* The ``cmd_ready`` rules need the packet boundaries, so the bench splits the command words of a case into packets when it loads the case, up to the offending word of a protocol case. The number of vector words of a header depends on plane flags that only the block decodes. The bench therefore takes the smallest count that the picture type allows (0 in I and BI pictures, 0, 1 or 3 in P pictures, 0 to 2 in B pictures) after which a packet can start: a header at the next raster position, a coefficient packet with zero reserved bits and a count of 16 to 96, or a configuration, since a picture may stop before its last macroblock. A case that cannot be split this way fails when it is loaded. On every case file the bench finds as many packets as the reference model.
* A B header with no direction is refused only after its plane flags have been read, and ``cmd_fault`` is first sampled high at edge t+15, 14 cycles later than for the other word checks, as the interface document states.
* The interface document does not say what the east port sends for a header that is still outstanding when a protocol error occurs. With block 0 of such a header uncoded, the block sent the first 6 words of its group, which need no coefficients, and the model sends none. The faulty cases therefore leave block 0 of every outstanding header coded, so that no word of such a group is ready before the fault.
* The bench takes a packet of type 1 for a configuration only if its fixed fields hold (a width of 1 to 1920, a height of 1 to 1088, zero reserved bits in words 0 and 4), and the last header of a picture is the header word of the last macroblock of its grid. Found among the packets, the configurations of ``edges`` are 14. A search of every word for the fixed fields also took three vector words of ``edges`` for configurations (word 6091 among them). The positions are used by the ``cmd_ready`` rules and by ``frames`` and ``fab_reset``, where the bench stops if it does not find exactly two configurations.

Checks shown to fail
--------------------

Each kind of check was shown to fail on a behavioural stand-in of the block that replays the expected east words and can break one rule on request. With no rule broken, all 11 runs passed on the stand-in.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Rule broken
     - Run
     - Bench output
   * - One bit of east word 5 flipped
     - ``workload``
     - ``group 0 word 5 (east word 5): expected last 0 data 68a156d0d4653a61, got last 0 data 68a156d0d4653a71``
   * - East word 7 left out
     - ``intra``
     - ``group 0 word 7 (east word 7): expected ... got ...`` for every later word
   * - One word after the last group
     - ``inter_p``
     - ``east word 552 beyond the 552 expected``
   * - Data changed while ``pix_ready`` is low
     - ``backpressure``
     - ``east word 278 changed while pix_ready was low``
   * - Unaligned address
     - ``edges``
     - ``AXI: address 00010004 not 16-byte aligned``
   * - Burst across 4 KB
     - ``edges``
     - ``AXI: burst 00010ff0/2 crosses a 4 KB boundary``
   * - Address changed before ``m_axi_arready``
     - ``inter_b``
     - ``AXI: request changed before arready``
   * - No ``cmd_fault``
     - ``protocol``
     - ``cmd_fault low 1 cycles after offending word 138 was presented``
   * - Offending word accepted
     - ``protocol``
     - ``offending word 138 accepted``
   * - ``cmd_err`` not cleared by the configuration
     - ``frames``
     - ``cmd_err high after the second configuration was accepted``
   * - ``cmd_ready`` one edge early after reset
     - ``wide``
     - ``cmd_ready sampled high at edge 3 after the core reset, first acceptance must be at edge 4``

A change of the rounding constants of the overlap filter in a copy of the RTL (r0 and r1 swapped) was caught by ``intra``, ``inter_p`` and ``wide`` at their first smoothed word. ``workload``, which has no smoothed edge, passed with it.

The checks added with the ``faults`` run and the withdrawn words were shown to fail as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Fault
     - Run
     - Bench output
   * - ``cmd_fault`` bound of ``proto_dir`` set to t+14 in the bench
     - ``faults``
     - ``cmd_fault low 14 cycles after offending word 40 was presented``
   * - ``proto_config`` with block 0 of the outstanding header uncoded
     - ``faults``
     - ``east word 40 beyond the 40 expected``, for 6 words
   * - Copy of the RTL with both ``port == P_TAKE`` terms of ``port_next_takes`` removed
     - ``inter_b``
     - ``inter_b stalled: 578 of 1494 east words, 576 of 1876 command words accepted``, and likewise in the other four runs that withdraw words

The ``cmd_ready`` rules were shown to fail as follows, on commit 9638e70 with the ``cmd_ready`` checks in the bench. The two copies of the RTL were run through ``signoff run signoff/vdec.toml --only bench -j 2``. The changed case file was run with the bench binary of the sign-off run on the unchanged RTL, given the copied folder with ``+cases``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Fault
     - Run
     - Bench output
   * - Copy of the RTL with ``port == P_TAKE`` stuck at 0 in the term of ``port_next_takes`` on line 394
     - All 12
     - ``cmd_ready low after command word 0, word 0 of the configuration packet`` in every run, then in ``workload`` ``cmd_ready low after command word 23, the first word of a coefficient packet`` and so on until the run stopped at 10 errors
   * - Copy of the RTL with ``port == P_TAKE`` stuck at 0 in the term on line 393
     - ``intra``, ``inter_p``, ``inter_b``, ``edges``, ``wide``
     - ``cmd_ready low after an edge with cmd_ready high and no word offered, command word 9 waiting`` (``inter_p``). The seven runs that withdraw no word passed.
   * - ``frames.cmd`` with the count of its first coefficient packet changed from 48 to 16, in a copy of the case folder
     - ``frames``
     - ``frames: no packet split of the command words reaches word 1073, stuck at word 26``

Results
-------

The table gives the runs on the integrated RTL at a core period of 8.417 ns with the seeds of the sign-off list, built with Verilator 5.046. Wall time is that of the simulation alone on one thread, without the build (about 70 s).

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 12 48

   * - Run
     - Result
     - Simulated
     - Wall time
     - Notes
   * - ``workload``
     - pass
     - 262 us
     - 1.24 s
     - 4,801 east words. 25,300 core cycles from group 10 to group 110, ``FIGURE mb_cycles 253``
   * - ``intra``
     - pass
     - 388 us
     - 1.73 s
     - 17,130 east words in 356 groups of 28 pictures
   * - ``inter_p``
     - pass
     - 154 us
     - 0.71 s
     - 4,094 east words, 2,978 bursts
   * - ``inter_b``
     - pass
     - 64 us
     - 0.31 s
     - 1,494 east words, 1,369 bursts
   * - ``edges``
     - pass
     - 180 us
     - 0.89 s
     - 5,196 east words, 2,408 bursts
   * - ``wide``
     - pass
     - 219 us
     - 1.22 s
     - 11,522 east words in 240 groups
   * - ``frames``
     - pass
     - 37 us
     - 0.20 s
     - 85 bursts answered with SLVERR
   * - ``backpressure``
     - pass
     - 234 us
     - 0.98 s
     - 2,502 east words, 2,480 bursts
   * - ``core_reset``
     - pass
     - 28 us
     - 0.18 s
     - Reset after 193 of 386 words of ``reset_a`` with 41 bursts outstanding
   * - ``fab_reset``
     - pass
     - 21 us
     - 0.17 s
     - Reset with 37 requests unanswered
   * - ``protocol``
     - pass
     - 36 us
     - 0.23 s
     - ``cmd_fault`` at edge t+1 for all three cases, then ``clean``
   * - ``faults``
     - pass
     - 78 us
     - 0.32 s
     - ``cmd_fault`` at t+1 for the seven word checks, t+15 for ``proto_dir``, t+18 and t+13 after the two faulty planes, then ``clean``

The twelve runs take about 8.4 s together. Gate-level runs and the four-state simulation were not run here.

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all runs of the bench together, and holds both to 90%. You run it as follows. The points that no run reaches are listed in ``coverage/uncovered.txt`` of the output folder.

::

   signoff run signoff/vdec.toml --only coverage -j 2

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - Lines
     - Branches
   * - 11 runs, no exclusion
     - 98.96% (2,857 of 2,887)
     - 98.79% (1,224 of 1,239)
   * - 12 runs, 3 exclusions
     - 99.79% (2,865 of 2,871)
     - 99.68% (1,226 of 1,230)

Most points that the 11 runs missed were in the bitplane decoder and the intake: faulty planes, Norm-6 plans without a tile row or without a residual column, Norm-2 on a single macroblock, spare payload words, a B header with no direction, and the intake waiting for a withdrawn word after it has raised ``cmd_ready``. The motion compensation missed a fourmv macroblock whose four luma blocks are all intra. The cases added to ``intra``, ``inter_p`` and ``backpressure``, the withdrawn words and the ``faults`` run reach all of them.

Code that no input can reach is excluded in ``signoff/vdec_coverage.toml``, with the reason for each entry.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Excluded code
     - Why no input reaches it
   * - ``vdec_bpd``, the check for PLANE 3 or IMODE 7 when a bitplane packet starts
     - The intake refuses such a packet at its boundary, so it never reaches the decoder. The check repeats one of the intake.
   * - ``vdec_mc``, the default arm of ``inverted()``
     - The function is called only with a nonzero mode.
   * - ``vdec_ovl``, the arm of ``pack_count_next`` for a group that ends with fewer than four pairs in hand
     - Every group holds an even number of sample pairs, so ``pack_total`` is 4, 6 or 8 when the last row of a group is accepted.

Four points stay uncovered.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reason
   * - ``vdec_bpd.sv`` line 417, a plane of no macroblocks
     - Only a WIDTH or HEIGHT outside the ranges of the interface document reaches it (0, or above 2032, where the 7-bit macroblock count wraps). The interface document does not define the outcome, so no run sends one.
   * - ``vdec_bpd.sv`` lines 457 and 584, the default arms of the IMODE case in ``S_PLAN`` and of the phase case under ``step_fire``
     - IMODE 7 is refused by the intake, and ``step_fire`` is low in ``PH_DONE``, the one phase without an arm. They are not excluded because an exclusion can only name the text ``default: begin``, which five covered arms of the module share.
   * - ``vdec_rst_sync.sv`` line 20, the ``test_mode`` arm
     - The bench holds ``test_mode`` at 0, as in functional mode.

Mutants
-------

signoff draws mutants of the RTL and runs every bench run on each. On commit 9638e70, with the ``cmd_ready`` checks in the bench, the run below took 652 s on two threads.

::

   signoff run signoff/vdec.toml --only mutants -j 2

The bench caught 29 of 30 mutants over all modules and 20 of 20 in control logic, above the bars of 26 and 14, and 4 more mutants (2 in each draw) were proved equivalent and replaced. A first draw on an earlier commit left macroblock row bit 4 of the intake untested, because no picture had more than 15 macroblock rows, and the ``edges`` case got a 2x19 macroblock intra picture for it.

Before the ``cmd_ready`` checks, the control draw had 19 of 20 caught. Its survivor was mutant 94 of the intake, ``port == P_TAKE`` stuck at 0 on line 394 in the term of ``port_next_takes`` that keeps ``cmd_ready`` high after the first word of a packet with payload words. It lowers ``cmd_ready`` for one cycle after every such word, which the interface document allowed until it gave the rules for ``cmd_ready`` inside a packet. Sign-off now reports it caught by ``fab_reset``, and a copy of the RTL with the same change fails in all 12 runs (see Checks shown to fail). The term on line 393, which keeps ``cmd_ready`` high while the intake waits for a withdrawn word, is reached by the withdrawn words, and with it stuck at 0 the first ``cmd_ready`` rule fails in the five runs that withdraw words.

One mutant survives. The tool's proof did not finish on the whole block, and the argument below shows that no input reaches an output through it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no input reaches an output
   * - ``vdec_mc_hlane.sv`` line 114 in lane 3: ``total[17]`` stuck at 0 in the arm ``3'd7: scaled = total >>> 7``, which is bit 10 of ``scaled_q`` in that arm
     - 1. Shift 7 is decoded only for a bicubic row with both fractions nonzero (``hmode`` and ``vmode`` 1 to 3). ``h_shift`` and the sum registers are loaded with the control of the same row, and every stage advances on ``run`` alone.
       2. Lane 3 filters in the first horizontal cycle of a row, the cycle after the row's second vertical cycle. The next row writes the column registers at the end of that cycle at the earliest, so the taps are the vertical results of the same row and its modes.
       3. The vertical filter of four 8-bit samples gives -1785 to 18105 in modes 1 and 3 and -510 to 4590 in mode 2. After the round and shift of 5, 3 or 1, the result t lies in -56 to 566, -64 to 574, -223 to 2263 or -255 to 2295, depending on the pair of modes.
       4. The 19-bit sum ``total`` is Fh(t) + 64 - RND, because the round makes up for the inverted terms. Over the nine pairs of modes it lies in -9117 to 41884, the range given in the section Value ranges of the bit-exact arithmetic document. It never reaches 2^17 (131072) or falls below -2^17, so ``total[17]`` always equals the sign bit ``total[18]``.
       5. If ``total`` is 0 or more, ``total[17]`` is already 0 and the mutant changes nothing.
       6. If ``total`` is negative, ``scaled_q`` is ``total[18:7]``, -72 to -1, with bits 11 and 10 set. Clearing bit 10 subtracts 1024 and gives -1096 to -1025, still negative because bit 11 stays set. Both values clip to a sample of 0.

The script ``scripts/mutant_hsum_proof.sh`` checks steps 3 to 6 with SymbiYosys. Four vertical lanes of the RTL feed the horizontal lane of the RTL and a copy of it with the stuck bit, from free samples, RND and modes 1 to 3, and k-induction proves that the two samples are equal once the three register stages are loaded. The script copies the interpolator's decode of the 2-D rounds and shifts, and it also tries a control claim, bit 15 stuck at 0, which must fail. Steps 1 and 2 rest on reading the interpolator.

::

   scripts/mutant_hsum_proof.sh            # total[17] stuck at 0
   scripts/mutant_hsum_proof.sh 17 1       # another bit or stuck value

On commit 9638e70 the claim was proved in 1 s, and the control failed with a ``total`` of 33043, for which the lane gives 255 and the copy 2. With bit 17 stuck at 1 or bit 18 stuck at 0 the claim failed, as it must. Bit 16 stuck at 0 was also proved without effect, because no ``total`` reaches 65536.
