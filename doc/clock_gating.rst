Clock gating
------------

Most of the block's power in the workload goes to clocking: the clock tree and the clock pins of about 15,800 flip-flops. A flip-flop whose value holds still costs its clock pin's internal energy on every edge, about 0.036 pJ a cycle at the typical corner, and its share of a leaf buffer, about 0.012 pJ. Registers that hold their value in most cycles are therefore clocked through ``vdec_cg``, with the load condition that the RTL already computes as the gate's enable.

Rule
~~~~

A group of registers that load under one condition gets a clock gate of its own when, in the workload run, its flip-flops times the fraction of cycles in which the condition is low is at least 20. A gate costs its own clock pin on the free-running clock, the copies that the tree stage makes of it (one for each 300 um cluster of its registers) and, in most cases, one part-filled leaf buffer. By the kit's typical Liberty that is the clock energy of 8 to 10 idle flip-flops, and the rule keeps a margin of two over the higher figure. Groups below 20 stay on the free-running clock. Registers that load under one condition form one group, wherever they are placed.

The following registers are never gated, whatever they save:

* reset synchronizers, the reset crossings and the FIFO pointer synchronizers, which must see every edge,
* the SRAM wrappers' input and read data registers, because the tree stage places each SRAM clock pin against them and the SRAM must lead them by 0 to 0.25 ns,
* registers whose load condition reads a port input, or a ready or handshake signal of another unit, in the same cycle (``pix_ready``, ``cmd_valid``, ``res_ready``, the east word count of ``u_ovl``), because the enable then arrives late at the gate's latch and its timing depends on the neighbour,
* registers that load in every cycle and have no load condition in the RTL.

Gated groups
~~~~~~~~~~~~

Duty is the fraction of cycles in the workload run (``+test=workload``) in which the enable is high, measured on the RTL. For per-entry groups it is the mean over the entries. Saved is bits times (1 - duty), in flip-flop edges a cycle of the group's clock.

.. list-table::
   :header-rows: 1
   :widths: 12 26 7 7 30 8 10

   * - Unit
     - Registers
     - Bits
     - Gates
     - Enable
     - Duty %
     - Saved
   * - ``u_ref``
     - ``store`` (header store, per slot)
     - 1,242
     - 6
     - ``accept && alloc_ptr == n``
     - 0.06
     - 1,241
   * - ``u_rdf``
     - ``mem`` (read-data FIFO, per entry, ``clk_fab``)
     - 1,048
     - 8
     - ``wpush && wbin == n``
     - 8.00
     - 964
   * - ``u_cmd``
     - ``fifo_vec`` (per slot)
     - 800
     - 5
     - ``head_valid && head_kind == K_VECTOR && wr_slot == n``
     - 0.15
     - 799
   * - ``u_ref``
     - ``wbuf_data`` (per buffer)
     - 384
     - 2
     - ``row_move && row_win == k``
     - 10.79
     - 343
   * - ``u_cmd``
     - ``pic`` (picture settings)
     - 257
     - 1
     - ``take_config`` or a configuration word at the head
     - 0.003
     - 257
   * - ``u_axi``
     - ``skid`` (per entry, ``clk_fab``)
     - 262
     - 2
     - ``hold && skid_wr == e``
     - 9.08
     - 238
   * - ``u_cmd``
     - ``hdr``
     - 239
     - 1
     - ``out_waiting`` (covers ``out_load``)
     - 0.39
     - 238
   * - ``u_reqf``
     - ``mem`` (request FIFO, per entry)
     - 240
     - 8
     - ``wpush && wbin == n``
     - 3.58
     - 231
   * - ``u_ref``
     - ``rq_*`` request fields
     - 183
     - 1
     - ``req_load``
     - 0.39
     - 182
   * - ``u_ref``
     - ``row_data``
     - 192
     - 1
     - ``merge``, byte selects kept inside
     - 16.80
     - 160
   * - ``u_ref``
     - ``mb``
     - 159
     - 1
     - ``out_load``
     - 0.39
     - 158
   * - ``u_cmd``
     - ``fifo_info`` (per slot)
     - 142
     - 5
     - ``head_valid && head_kind == K_INFO && wr_slot == n``
     - 0.08
     - 142
   * - ``u_ref``
     - ``q0_*`` to ``q3_*``
     - 259
     - 1
     - ``q_adv``
     - 46.09
     - 140
   * - ``u_ref``
     - ``t1_*`` to ``t3_*``
     - 185
     - 1
     - ``t_adv``
     - 34.13
     - 122
   * - ``u_itx``
     - ``entry`` (per entry)
     - 88
     - 2
     - ``info_load && write_ptr == k``
     - 0.19
     - 88
   * - ``u_ref``
     - ``bq_*``
     - 88
     - 1
     - ``beat_start``
     - 0.39
     - 88
   * - ``u_mc``
     - ``info``, ``cur_*``
     - 84
     - 1
     - ``mb_fire``
     - 0.39
     - 84
   * - ``u_cmd``
     - ``peek_q``, ``flag_mbx``, ``flag_mby``
     - 78
     - 1
     - ``port == P_BOUND``
     - 2.40
     - 76
   * - ``u_cmd``
     - ``list_*``, ``outstanding``, ``pos_x``, ``pos_y``, ``inflight``, ``header_seen``, ``configured``
     - 72
     - 1
     - ``take_header || retire || take_config || mb_sent``
     - 1.16
     - 71
   * - ``u_ovl``
     - ``pack_carry``
     - 64
     - 1
     - ``pack_accept``
     - 15.42
     - 54
   * - ``u_cmd``
     - ``skid_q``, ``skid_tag``
     - 69
     - 1
     - ``!skid_valid``
     - 46.35
     - 37
   * - ``u_cmd``
     - ``take_info``, ``take_vectors``
     - 30
     - 1
     - ``port == P_RESOLVE``
     - 0.39
     - 30
   * - ``u_ref``
     - ``b0_*``, ``b1_*``
     - 426
     - 1
     - ``b_adv``
     - 88.19
     - 51
   * - ``u_ref``
     - ``reqf_wdata``, ``sec_len``
     - 32
     - 1
     - ``(sec_valid && out_free) || req_issue``
     - 28.67
     - 23
   * - ``u_axi``
     - ``m_axi_araddr``, ``m_axi_arlen`` (``clk_fab``)
     - 30
     - 1
     - ``ar_load``
     - 25.60
     - 22
   * - ``u_bpd``
     - position, pending group and emitter, write combiner, multiplier, tiling constants, packet header and counts, differential pass, ``u_bits.word_q``
     - 367
     - 1
     - OR of the groups' load conditions
     - 3.08
     - 356

The workload carries no bitplane packet, so the decoder's registers hold between planes and the whole decoder saves as one group. Its enable is high only for the flag look-ups of each macroblock, which start the shared multiplier (``flag_start``, 3.08% of cycles). The butterfly's stage tags need no gate of their own, because they load under exactly the enables of ``u_cg_pre``, ``u_cg_sum`` and ``u_cg_out``, and they move behind those gates. The horizontal pass controls ``fresh`` and ``tap`` of ``u_ovl`` load under the enable of ``u_horiz_cg`` too, but they stay on the free-running clock, because that gate is closed during reset (see below).

In all, 5,680 flip-flops on ``clk_core`` and 1,340 on ``clk_fab`` move behind 56 new gates. Estimated from the duties, the flip-flop edges of the registers that are ungated today fall from about 7,470 to 2,500 a core cycle and from 1,550 to 330 a fabric cycle. That is about 27 mW of flip-flop clock power and 9 mW of leaf buffers at the typical corner, less about 3 mW for the new gates and more for their copies. The figure that counts is sign-off's power on the routed design, before and after.

Groups that pay but stay ungated, by the list above: the east output word ``pix_data`` (55 saved, reads ``pix_ready``), the intake's head stage (38, reads the ready signals of two units), the overlap row counters (26, reads ``res_ready``), the SRAM wrappers' registers (557), and the bitplane history and other registers that load in every cycle without a condition. A register of a gated group whose own load condition breaks a rule above (``inflight`` of the intake's list group, which counts the east words) stays on the free-running clock while the rest of its group is gated.

Implementation
~~~~~~~~~~~~~~

* Each gated group keeps its ``if`` on the load condition inside its ``always_ff`` block, clocked by the gate's output. The function therefore never depends on the gate, and a register that the gate clocks in a cycle where its own condition is low holds its value.
* The gate's enable is the OR of every condition under which a register of the group changes, synchronous clears and flushes included (a fabric reset alone drops the fetches of ``u_ref`` through such a clear). The group's whole ``always_ff`` body then sits under ``if (enable)`` unchanged, so that the gated design is equal to the ungated one with the enable as a plain load condition. An own equivalence check proves that against the release 1.1 RTL with the gates replaced by wires.
* Every enable is a decode of flip-flops of the same clock domain. The gate's latch closes at the rising edge of its own clock, which arrives before that of its registers: one leaf buffer earlier for a group of up to 64 registers, two for a larger one (about 0.2 ns a level at the slow corner). The enable path therefore has the period less the setup uncertainty, the OCV derate, the latch setup and the difference between the launching register's clock and the gate's. Sign-off setup at the slow corner times every gate's enable, and the tree stage's repair sees the same check.
* Every gate takes ``scan_en`` on its test enable, so that shift clocks every flip-flop. ``test_mode`` does not reach the gates.
* Asynchronous resets stay on the registers. A reset of one domain clears a gated register whatever its gate does, and no gate is reset.
* The FIFO storage is written on the gated write clock and read through the synchronized pointers as before. An entry is read only after its pointer has crossed, so its write clock is stopped by then.
* Each gate of a group with an asynchronous reset also opens while that reset is asserted. The registers clear without a clock in silicon, but an RTL simulation applies a reset that is low from the start only at a clock edge.
* The header register ``hdr`` of ``u_cmd`` loads on ``out_load``, which reads the ready of ``u_ref``. Its gate takes ``out_waiting`` instead, a decode of the intake's own FIFO count that is high whenever ``out_load`` can be. ``vec_total`` loads for every slot and ``inflight`` counts the east words, so both stay on the free-running clock.
* The storage of both FIFOs, the header store and the AXI skid are packed vectors with one gate for each entry, because synthesis maps an unpacked memory with one clock for each entry to no flip-flops.

Synthesis of the gated RTL has 164 clock gates (108 before) and the same 15,796 flip-flops. The flip-flops on the free-running clocks fall from 7,305 to 1,738 on ``clk_core`` and from 1,548 to 208 on ``clk_fab``. ``make gating-equiv`` proves the gated RTL equal to the release 1.1 RTL, with every gate replaced by a wire, in 53,878 points. The bench passes its twelve runs with 253 cycles a macroblock, as before. Mutants: 28 of 30 and 18 of 20 are caught. The survivors are a stuck bit of ``vdec_mc_hlane`` (``total[17]``), an inverted clock on one request FIFO entry's gate (the entry is written half a cycle later, before it is read), ``cur_intra`` of ``u_mc`` frozen at 0, and stray writes of vector slot 4 that are overwritten before they are read. The testbench is held as released, so no test was added for them. Branch coverage is 96.1% (99.7% before), because the ``else`` arm of each load condition inside a gated block never runs.

Request word reset
------------------

The four-state reset simulation (``scripts/reset_x_sim.sh``) failed on the synthesized netlist of the gated RTL, and on the final netlist of run 32: after reset, bit 12 of ``m_axi_araddr`` was unknown in each of the 444 bursts, and so was all the pixel data, which the bench's memory model returns for an unknown address. The bit is bit 20 of the request word ``reqf_data`` of ``u_ref``, the lowest bit of the address that the second part of a split burst increments, so its next value depends on its own. Release 1.1's netlist passed the same simulation with the same logic. The gated netlist maps it into gates that pass an unknown old value through even when the load does not read it, and the register, which had no reset, never left the unknown state of power-up. A netlist probe of the simulation showed the request pipeline's ``q3_base`` and ``q3_offset`` known and the flip-flop's data input unknown at every load.

``reqf_data`` and ``sec_len`` now take the block's asynchronous reset, to 0, and their gate also opens in reset, as the other reset groups' gates do. Every flip-flop of the kit has a reset pin, so the change adds no cell. Synthesis of the changed RTL passes the four-state simulation (2,700 ``clk_core`` and 3,024 ``clk_fab`` cycles, 0 unknown), the bench passes its twelve runs at 253 cycles a macroblock, and mutants (28 of 30, 18 of 20) and coverage pass as before.

The register is not equal to release 1.1's during reset, so the equivalence check applies the change to the release 1.1 reference before the proof: scripts/gating_equiv_ref holds it as a patch with its reason, and ``make gating-equiv`` applies every patch there for its reference and names their count in its result. Without the patch 122 of the 53,878 points stay unproven (the request word and the request FIFO storage that it feeds); with it all 53,878 are proven.

Surviving mutants
-----------------

Sign-off's ``mutants`` check draws 30 mutants over all modules and 20 in control logic. On the gated RTL (runs 35 and 36, the latter release 1.2) the bench caught 28 of 30 and 18 of 20, above the bars of 85% and 70%, and five more were proved equivalent and replaced. Four survive. The bench and its cases are held as released 1.1, so no test was added for them; they stay listed here. Mutants 92 and 106 change the block's ports, so they are gaps of the bench, not equivalent mutants. ``scripts/mutants/mutant_witness.sh`` builds the RTL and a mutated copy of it around a harness of its own (``scripts/mutants/witness_tb.sv``, with the bench's AXI memory model), drives a stimulus that reaches the mutant, and compares the port traces in time and value. It passes when they differ, and with ``none`` in place of a mutant number it fails, since the two copies are then the same.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - Mutant
     - Draw
     - Change, as sign-off reports it
     - What is known
   * - 3
     - all
     - ``rtl/vdec_mc_hlane.sv`` line 114: ``u_mc.g_hlane[3].u_hlane.total[17]`` stuck at 0 in the shift by 7
     - The survivor of release 1.1, argued to change no output in the verification notes (section Mutants) and checked in part by ``scripts/mutant_hsum_proof.sh``.
   * - 20
     - all
     - ``rtl/vdec_cg.sv`` line 9: the clock inverted at the ``CLK`` pin of ``u_reqf.g_mem[1].u_cg.u_icg``
     - Not analysed in full. The bench simulates the RTL without delays, where registers clocked on the other edge of a gated clock can take the same values; such a fault is one of timing, which the bench does not model.
   * - 92
     - control
     - ``rtl/vdec_mc.sv`` line 109: ``mb_fire`` inverted as the condition of the ``cur_*`` registers' load, in the logic of ``u_mc.cur_intra``
     - Changes the ports' timing, not their values. ``cur_intra`` is clocked through ``u_mb_cg``, whose enable is ``mb_fire`` in operation, so a clock edge never comes with the inverted condition true and the register stays at its reset value of 0. Intra blocks are then fetched and interpolated like inter blocks in ``u_mc``, whose prediction ``u_ovl`` ignores for intra blocks, so every pixel keeps its value, but ``cmd_ready``, ``pix_valid`` and ``m_axi_rready`` move in time in the ten bench runs that carry intra macroblocks. The bench checks pixel values, their order and the protocol, and measures cycles only in the ``workload`` run, which has no intra macroblock. ``scripts/mutants/mutant_witness.sh 92`` shows the shift (on a picture of four intra, one partly intra and three inter macroblocks the first pixel group leaves 6 core cycles later and the last 236 cycles later, with all 386 pixel beats and all 148 read requests the same).
   * - 106
     - control
     - ``rtl/vdec_cmd.sv`` line 762: ``head_kind == K_VECTOR`` stuck at 1 in ``u_cmd.g_slot[4].vec_load``
     - Changes pixel values, under a stall that no bench run reaches. Stuck at 1, ``vec_load`` writes any word at the head of the input stage into the vectors of slot 4 while slot 4 is the write slot. A free slot's vectors are written again by its own header, so the stray loads matter only when the header FIFO is full with its oldest entry in slot 4 and a coefficient word waits at the head. In the bench the FIFO is full only in the ``inter_p`` run, and never at that pointer phase. ``scripts/mutants/mutant_witness.sh 106`` drives that case with the east port stalled: the macroblock in slot 4 leaves with coefficient data as its motion vectors, and its reference request and pixels differ (66 of 554 pixel beats and 37 of 518 read requests).
