Command intake unit
===================

The unit ``vdec_cmd`` takes the 64-bit command stream from the DSP, checks every packet against the rules of the interface document, and hands the contents to the other units: the picture settings on ``pic``, bitplane packets to the bitplane decoder, resolved macroblock headers to the reference fetch, and coefficient words to the inverse transform. It also keeps the list of outstanding headers, the count of macroblocks still on their way east, and the two status flags ``cmd_err`` and ``cmd_fault``.

The unit has two halves. The port half decides, word by word, whether a word may be taken, and it keeps all state that a protocol check needs. It holds ``cmd_ready`` low at every packet boundary and looks at the first word of the next packet while it waits on the port, so that an offending word is refused before it is ever accepted. The parser half drains a two-entry input stage and writes each accepted word where it belongs. It runs on after a protocol error, so that packets accepted before the error complete.

Ports
-----

The ports are those of the ``u_cmd`` instance in the top level.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronized core reset, active low
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``
     - in, out, in
     - Command stream from the DSP. ``cmd_ready`` is a register.
   * - ``cmd_err``, ``cmd_fault``
     - out
     - Picture error and protocol error, both registers
   * - ``pic``
     - out
     - Picture settings (``pic_t``), a register
   * - ``bp_valid``, ``bp_ready``, ``bp_first``, ``bp_data[63:0]``
     - out, in, out, out
     - Words of a bitplane packet to the decoder, ``bp_first`` on the header word
   * - ``bp_idle``, ``bp_err``
     - in
     - Decoder idle, and decoder protocol error
   * - ``flag_req``, ``flag_mbx[6:0]``, ``flag_mby[6:0]``
     - out
     - Plane flag request, held until ``flag_ack``
   * - ``flag_ack``, ``flag_bits[2:0]``
     - in
     - The three plane flags of the requested macroblock
   * - ``hdr_valid``, ``hdr_ready``, ``hdr``
     - out, in, out
     - Resolved header (``hdr_t``) to the reference fetch, driven by an output register
   * - ``coef_valid``, ``coef_ready``, ``coef_data[63:0]``
     - out, in, out
     - Coefficient words without their packet header
   * - ``err_set``
     - in
     - Sets ``cmd_err``
   * - ``mb_sent``
     - in
     - One pulse for every macroblock whose last east word has been accepted

Packet sequence
---------------

Every packet passes the same port sequence. At a boundary ``cmd_ready`` is low. In each cycle in which ``cmd_valid`` is high, the unit checks the offered word with the state it holds, and one of three things happens at the next edge: the word fails a check and ``cmd_fault`` rises, the word must wait, or the word passes and ``cmd_ready`` rises. A passing word is accepted at the edge after that, and the payload words follow at one word a cycle. The state that a packet changes is in place by the time its last word is taken, so the port is at the next boundary in the cycle after the last word and checks a word offered there at once.

A macroblock header takes a longer path. Once it passes the checks, the unit requests the plane flags of its position from the decoder, resolves the header with the table of the interface document, and raises ``cmd_ready`` only when the resolved header is complete. The number of vector words that follow is known at that point.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Packet
     - Cycles at the port, with the DSP offering a word in every cycle
   * - Configuration
     - 6, for the check, the first word and four words
   * - Bitplane
     - 2 plus one for each payload word
   * - Macroblock header
     - 16 plus one for each vector word, of which the flag lookup takes 13
   * - Coefficients
     - 2 plus one for each coefficient word, so 98 for six coded blocks

A worst-case macroblock, a fourmv header with three vector words and six coded blocks, therefore costs 117 cycles at the port, well inside the 448 cycles of a macroblock.

A word that follows a bitplane packet waits, whatever its type, until the decoder reports ``bp_idle`` again with the whole packet passed on. The checks of that word are made only then.

Words are accepted into a two-entry input stage. ``cmd_ready`` falls when the stage has no room, for example while the transform holds ``coef_ready`` low, and the second entry takes the word that arrives while the registered ``cmd_ready`` is still high. Back-pressure from the transform, the decoder or the header FIFO never leads to an error.

Header resolution and the header FIFO
-------------------------------------

The resolved header goes through the stage as a single word, followed by its vector words, and the parser writes it in place into a FIFO of five entries behind the ``hdr`` output register, six headers in all. An entry holds the resolved fields and up to five 32-bit vectors in the order in which they arrived. The vectors are placed into ``lmv`` and ``cmv`` only when the entry moves into the output register, and fields that the header does not carry are 0. The raster position in ``hdr`` comes from a counter on the output side, which restarts at (0, 0) with each configuration.

An entry moves into the output register at the earliest two cycles after its last word was written. The extra cycle registers the direction and fourmv bits of the next entry, because they select the vector placement across 192 bits.

The unit reserves an entry when a header has been resolved and frees it when the entry moves into the output register. A header waits at its boundary while all five entries are reserved. This FIFO is independent of the list of outstanding headers.

Outstanding headers and the barrier
-----------------------------------

The list of outstanding headers holds one entry for each header with coded blocks that waits for its coefficients, with the number of its coded blocks and the number of uncoded headers accepted after it. A coefficient packet always pairs with the first entry. When its last word is accepted, that entry and the uncoded headers behind it stop being outstanding in the same cycle. An uncoded header that arrives while the list is empty is never outstanding. The count of outstanding headers is therefore exactly the one of the interface document at every boundary.

The unit also counts the macroblocks accepted since the last configuration and not yet reported by ``mb_sent``. The first word of a configuration packet waits at its boundary, with ``cmd_ready`` low, until this count is 0 and the decoder is idle. When it is accepted, the settings of word 0 load into ``pic``, ``cmd_err`` clears at the same edge, the expected position returns to (0, 0), and the picture counts as configured. Words 1 to 4 reach ``pic`` through the stage a few cycles later, before any header of the picture can be accepted.

Protocol errors
---------------

Let t be the first edge at which the offending word is offered while the port is at a boundary and no bitplane packet is pending. For the checks that need only the word and the state at the port, ``cmd_fault`` rises at edge t, so it is high in the cycle after the word is offered, and ``cmd_ready`` is never high for the word.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Error
     - ``cmd_fault`` rises
   * - Unknown packet type, PLANE 3, IMODE 7
     - at edge t
   * - Header or bitplane packet before the first configuration
     - at edge t
   * - Bitplane packet after a header of the same picture
     - at edge t
   * - MBX or MBY other than the expected position, or a header after the last macroblock of the picture
     - at edge t
   * - Header while six headers are outstanding
     - at edge t
   * - Coefficient packet with no outstanding coded header, or with a count other than 16 times its coded blocks
     - at edge t
   * - Configuration packet while a header is outstanding
     - at edge t
   * - B macroblock with no direction
     - after the flag lookup, at edge t + 14. The header is not accepted.
   * - Exhausted bitplane payload or a Norm-6 code outside the table
     - one edge after ``bp_err`` rises. No word is accepted after that edge, so the remaining payload words, or else the word after the packet, are refused.

After a protocol error ``cmd_ready`` stays low until the core reset. The stage, the header FIFO and the output register keep draining, so every packet accepted in full before the error completes.

The checks on the offered word run from ``cmd_data`` to the fault, ready and port-state registers within the cycle, so they are the one input path deeper than three gates. It has up to 14 gates and takes 2.4 ns in the estimate below, inside what the 3.4 ns input budget leaves. Outside the checks, ``cmd_data`` reaches the input stage through three multiplexers, and ``cmd_valid`` reaches its registers through about six gates, because the state that a packet changes is updated from registered port states rather than from the handshake. The wide capture of the offered word loads in every boundary cycle, so it does not depend on the checks.

Resets
------

The unit is reset by the synchronized core reset. Counting the rising edges of ``clk_core`` after ``core_rst_n`` rises, the synchronizer releases the unit after edge 2. A word offered from the first cycle is then checked in the cycle after edge 2, ``cmd_ready`` is high from edge 3, and the word is accepted at edge 4. If no word is offered, ``cmd_ready`` stays low until one is, and rises one cycle after it appears. While the reset is asserted, ``cmd_ready``, ``cmd_err``, ``cmd_fault``, ``hdr_valid``, ``coef_valid`` and ``bp_valid`` are low, and every register of the unit, the picture settings included, is reset, so no output is unknown after the reset.

Readings of the interface
-------------------------

* ``cmd_ready`` is high from edge 3 after the core reset only when a word is offered from the first cycle. It cannot be high before a word has been checked, because an offending first word, such as a header before any configuration, must not be accepted.
* A header whose MBY equals MBH, after the last macroblock of the picture, is treated as out of order.
* OVERLAP 3 is stored in ``pic.ovl_mode`` as 0, and bits 3:0 of the plane base addresses are stored as 0, so that the other units need not repeat these rules.
* When ``err_set`` comes in the cycle that accepts a configuration, ``cmd_err`` ends up set, because the error can only belong to the new picture.

Size and timing
---------------

The figures below come from a unit synthesis with Yosys and the project's don't-use list at the slow corner, followed by placement, buffering and repair in OpenROAD without clock tree or routing. Every input other than the west port was given 2.0 ns of the period and every output 2.0 ns, and the west port its budget of 3.4 ns. They are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, flip-flops included
     - 7,829
   * - Flip-flops
     - 1,810
   * - Worst slack, west port to register
     - 2.22 ns
   * - Worst slack, register to register
     - 1.97 ns
   * - Worst slack, other inputs at 2.0 ns
     - 1.71 ns

The header FIFO is most of the unit. Its five entries of 188 bits and the 239-bit output register are 1,179 flip-flops, and their write enables and read multiplexers take about 2,500 further cells, because the unit has no clock gate and its flops load through multiplexers.

Verification
------------

The unit test runs the intake together with the bitplane decoder and its three plane SRAM models. A Python generator builds the command streams and the expected resolved headers and coefficient words, with plane flags from its own bitplane encoder. Consumers on ``hdr`` and ``coef`` hold their ready low at random, a stub pulses ``mb_sent`` for every header taken, and ``err_set`` pulses at random in one segment. Each of the 42 segments starts with a core reset released between two edges and a word offered from the first cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Segment
     - Checks
   * - Six pictures of every type, planes from bitplanes and from headers
     - every header and coefficient word, the picture settings, the barrier at each configuration, ``cmd_err``
   * - Runs of far more than six uncoded headers
     - as above
   * - A 1920x1088 B picture with three planes
     - as above
   * - Core reset in the middle of a coefficient packet
     - outputs in reset, then a clean segment
   * - Two segments for each of the 19 protocol error cases, one with the offending word held back until the block is idle and one with it right after the packet before it
     - the fault edge, the refused word, ``cmd_ready`` low afterwards, the packets before it
   * - Every segment
     - ``cmd_ready`` high from edge 3 and the first word taken at edge 4, or ``cmd_fault`` at edge 3 when that word is a header before any configuration, and no unknown output outside reset

The run with the default seed and runs with two further seeds passed all 246 checks. Three deliberate faults in the unit (no six-header check, no barrier count, a wrong vector placement) were each caught, and so was a version with an extra cycle between packets, which detected a fault one edge late.

The block testbench of the verification chapter, built with Verilator against the RTL of all units, passed all eleven sign-off runs (``workload``, ``intra``, ``inter_p``, ``inter_b``, ``edges``, ``wide``, ``frames``, ``backpressure``, ``core_reset``, ``fab_reset`` and ``protocol``).
