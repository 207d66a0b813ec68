Integration of the vdec block
=============================

The block ``vdec`` is a flat hard macro of 2,756.16 by 1,848.42 um on IHP SG13G2, with its origin at the south-west corner. It takes the command stream of the codec DSP at its west edge, reads reference samples over an AXI4 read port at its north edge and sends reconstructed samples to the loop filter at its east edge. Its clock, reset and test pins stand at the centre of the south edge, except ``clk_fab`` and ``fab_rst_n``, which stand among the AXI pins. You build it in from the GDS and netlist in ``build/vdec/`` and the abstract, constraints, timing models and parasitics in ``build/vdec/views/``. The constraints are ``vdec_func.sdc`` for functional mode and ``vdec_shift.sdc`` for shift mode. The measured figures below come from run 38, release 1.3 (``make signoff`` of commit 5d113ab), unless the text names another source. Every table headed run 38 is written by ``scripts/integration_tables.py`` from that build's reports and its sign-off run's ``report.json`` into ``doc/release/``. Release 1.3 is not signed off: ``row0`` is clocked 0.006 ns after its earliest interface register, outside the project's SRAM lead of 0 to 0.25 ns, while sign-off passes. Release 1.2 gates the clock of registers that hold their value in most cycles (the clock gating document), which takes the power at the workload from 153.7 mW in release 1.1 to about 91 mW; the ports, their budgets and the constraints are those of release 1.1.

Clocks
------

The block runs on two clocks that you may take from unrelated sources. Every path between them passes a two-stage reset synchronizer, a three-stage Gray pointer synchronizer or the storage of an asynchronous FIFO, and the constraints bound each such path to one fabric period.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Clock
     - Port and edge
     - Frequency
     - Uncertainty, setup and hold
     - Relation
   * - ``clk_core``
     - ``clk_core``, south
     - 118.8 MHz (8.417 ns)
     - 0.25 ns, 0.05 ns
     - asynchronous to ``clk_fab``
   * - ``clk_fab``
     - ``clk_fab``, north
     - 133 MHz (7.518 ns)
     - 0.22 ns, 0.05 ns
     - asynchronous to ``clk_core``
   * - Shift clock
     - both ports
     - 25 MHz (40 ns)
     - 0.25 ns, 0.05 ns
     - one source for both ports

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Balance your clock tree to the block's arrival at its flops. The table gives the rising-edge arrival from each clock port at every flop and SRAM clock pin of run 38's routed design, on its final extraction with the capacitance scaled as sign-off scales it at each corner, with each corner's Liberty (for the standard cells the copy that sign-off reads, in the flow's platform folder) and without the on-chip variation derates. The functional constraints' late derate of 5% raises every figure by 5%, which is how the clock tree check reads the slow corner. ``clk_core`` reaches 14,261 pins (14,253 flops and the 8 SRAMs) and ``clk_fab`` 1,548 flops.

The port budgets count from the last column, the mean arrival at the flops that sign-off measures with the wire capacitance of the extraction scaled by 1.12 at the slow corner and 0.88 at the fast one. Each corner's parasitics and timing model in ``build/vdec/views/`` are written on the extraction scaled in the same way (1.0 at the typical corner).

.. include:: release/clock_arrival.rst

The corners are slow (slow_1p08V_125C), typical (typ_1p20V_25C) and fast (fast_1p32V_m40C for the cells, with the SRAMs' fast_1p32V_m55C view, the nearest that the kit characterizes).

.. include:: release/sram_arrival.rst

``scripts/clock_report.tcl`` measures one corner in each OpenROAD session and writes ``clock_report_CORNER.txt`` with the figures with and without the derates. It reads ``build/vdec/final.odb`` and ``build/vdec/final.spef`` unless ``CHECK_DB`` and ``CHECK_SPEF`` name others, scales the nominal extraction's capacitance to the corner as sign-off does (1.12 slow, 1.0 typical, 0.88 fast), and stops if a clock net has no parasitics. Run it from the repository root once for each of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``::

   OUT_DIR=build/vdec TOP=vdec THREADS=1 PLATFORM_DIR=/opt/orfs/flow/platforms/ihp-sg13g2 \
     SDC_FUNC=constraints/vdec_func.sdc CLOCK_CORNER=typ_1p20V_25C \
     openroad -no_init -exit -threads 1 scripts/clock_report.tcl

The sign-off means are the ``clock_arrival`` figures in ``build/signoff/vdec/report.json``.

Resets
------

Both resets are active low. Each is asserted asynchronously and released through a two-stage synchronizer of its own clock, so you may release it at any phase of that clock and in either order at power-on. Each domain also sees the other domain's reset through a synchronizer and clears its half of both FIFOs. In the table, edge n is the n-th rising edge of the named clock after the reset port rises, or after it falls where the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Event
     - In its own domain
     - In the other domain
   * - ``core_rst_n`` low
     - ``cmd_ready``, ``pix_valid``, ``cmd_err`` and ``cmd_fault`` go low, and the settings, headers, windows and row buffers are lost.
     - An AR request already presented stays until ``m_axi_arready``, and the beats of every outstanding burst are taken and discarded. ``m_axi_rready`` can stay low for up to five ``clk_fab`` edges after ``core_rst_n`` falls, while the beats that the block holds are discarded, and is then high for the rest of the core reset. No new request is issued.
   * - ``core_rst_n`` high
     - The first command word is accepted at edge 4 of ``clk_core``. The block waits for a configuration packet.
     - Requests are issued again as the core queues them.
   * - ``fab_rst_n`` low
     - ``m_axi_arvalid`` and ``m_axi_rready`` go low at once, and every outstanding burst is forgotten.
     - ``cmd_err`` is set at edge 4 of ``clk_core`` after ``fab_rst_n`` falls, or edge 5 when the fall is close to edge 1, also when no fetch is in flight. A fabric reset that falls before edge 3 of ``clk_core`` after ``core_rst_n`` rises may leave ``cmd_err`` low. Macroblocks whose fetch had not completed are sent east with a prediction of 128. The command port goes on accepting words until the macroblocks that wait for a fetch fill the pipeline. They are fetched when the fabric reset ends.
   * - ``fab_rst_n`` high
     - ``m_axi_rready`` rises at edge 3 of ``clk_fab``, so the first read beat can be taken at edge 4. Requests resume as the core queues them.
     - ``cmd_err`` stays set until the next configuration packet loads.

Edge 4 of ``clk_core`` after every core reset and edge 4 of ``clk_fab`` after a fabric reset alone are stated in the interface document (section Resets) and checked by the testbench (Verification, section Checks). An RTL simulation of the frozen RTL (89a5844) also accepted a five-word configuration packet while the fabric was in reset. At power-on the same simulation released the fabric 10 core cycles before the core, the core 10 core cycles before the fabric, and both in the same cycle. In each order the first command word was accepted at edge 4 of ``clk_core`` and ``m_axi_rready`` was high at edge 4 of ``clk_fab``. The RTL changed after that freeze for the clock gating and the reset of the reference fetcher's request word (the clock gating document); this simulation was not repeated on the RTL of releases 1.2 and 1.3. Release 1.3's bench checks the edges stated in the interface document in all twelve runs, and the four-state reset simulation (``scripts/reset_x_sim.sh``) passes on run 38's synthesized and final netlists.

Because the block forgets its outstanding bursts on a fabric reset, reset your side of the AXI port with ``fab_rst_n`` as well, so that no beat of a burst issued before the reset arrives after it. Hold ``core_rst_n`` low for at least 5 ``clk_core`` cycles and ``fab_rst_n`` for at least 6 ``clk_fab`` cycles. Keep ``test_mode`` low in functional mode, because it bypasses both synchronizers.

Ports
-----

Every output is driven by a register, and no combinational path runs from an input port to an output port. Each budget below is an external delay counted from the clock's mean arrival at the block's flops (the sign-off mean above). The maximum is the part of the period that your logic and wires may use before an input pin or after an output pin. The minimum of 0 ns means that an input may change at that edge and that an output holds until it.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - Ports
     - Edge
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``cmd_valid``, ``cmd_data`` in, ``cmd_ready``, ``cmd_err``, ``cmd_fault`` out
     - west
     - ``clk_core``
     - 0 to 3.4
     - 0 to 3.4
   * - ``pix_ready`` in, ``pix_valid``, ``pix_data``, ``pix_last`` out
     - east
     - ``clk_core``
     - 0 to 3.8
     - 0 to 3.8
   * - ``m_axi_*``
     - north
     - ``clk_fab``
     - 0 to 3.75
     - 0 to 3.75
   * - ``scan_in`` in, ``scan_out`` out, shift mode
     - south
     - shift clock
     - 0 to 16.0
     - 0 to 16.0

The reset ports are asynchronous. The constraints bound the path from each to its synchronizer to 7.518 ns in functional mode, and to every flop to 40 ns in shift mode, both without a hold check. ``scan_en`` and ``test_mode`` are static in each mode.

In functional mode the scan ports carry no function. ``scan_out`` then follows the last flop of each chain, so ignore it, and ``scan_in`` may hold any value. The constraints bound both to one core period without a hold check. The constraints drive every input, the clocks included, from an ``sg13g2_buf_4`` and load every port with 10 fF. The Liberty models leave that driver out, so that your own drivers are counted once.

The hand-off views are read back into a small top level that applies these budgets (``make views-readback``). The model figure is the setup time of an input, or the clock-to-output delay of an output at 10 fF, with the late derate of 1.05. The limit is the period less the setup uncertainty and the budget, moved by the insertion delay of the timing model (1.834 ns for ``clk_core`` and 1.228 ns for ``clk_fab`` at the slow corner in run 38). The slack also counts the ``sg13g2_buf_4`` driver of an input. Ten outputs have no arc because they are tied to a constant (``m_axi_araddr[0]`` to ``m_axi_araddr[3]`` and ``m_axi_arlen[2]`` to ``m_axi_arlen[7]``).

.. include:: release/readback.rst

The pins stand in the order of ``constraints/vdec.pins``, packed at 0.96 um on Metal2 and 0.84 um on Metal3.

.. include:: release/pins.rst

``clk_core`` is at x 1,405.44 um on the south edge and ``clk_fab`` at x 1,814.40 um on the north edge.

Supplies and power
------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to them inside the block. Each supply pin is a set of 24 TopMetal2 straps, 2.2 um wide, that cross the block from the west edge to the east edge every 75.6 um, with ``VDD`` and ``VSS`` alternating 37.8 um apart. In run 36's abstract the lowest ``VSS`` strap has its lower edge at y 23.84 um and the lowest ``VDD`` strap at y 61.64 um. Signals are routed on Metal2 to Metal5, and the grid uses these layers:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Layer
     - Straps
     - Role
   * - Metal1
     - 0.44 um rails
     - Follow the cell rows.
   * - Metal5
     - 2.0 um, every 15 um, over the SRAMs only
     - Cross the SRAMs' Metal4 supply pins, with vias down to them and up to TopMetal1.
   * - TopMetal1
     - 2.2 um, every 75.6 um, north to south
     - Join TopMetal2 to the Metal1 rails through via stacks.
   * - TopMetal2
     - 2.2 um, every 75.6 um, west to east
     - Form the supply pins.

.. include:: release/power.rst

The split in the table is sign-off's own, by its classes of cell. ``scripts/power/signoff_breakdown.py`` also sums sign-off's per-instance power report (``power/instances.tsv`` of the sign-off output) by the project's classes (``runs/run36_power_breakdown.txt``): in run 36 the clock network, that is the clock buffers and clock gates, takes 29.5 mW, the flops 30.1 mW (19.6 mW behind a clock gate and 10.5 mW directly on the tree), logic 18.8 mW and the SRAMs 12.5 mW. The activity comes from the testbench's ``workload`` run (120 worst-case B macroblocks, both clocks at their functional periods), simulated without cell delays, so glitch power is left out. The IR drop takes every TopMetal2 pin shape as an ideal source, because the SoC's bump plan is not known, so it understates the drop. Feed every strap from your bumps or your top grid, and repeat the analysis with your real sources.

Test mode and scan chains
-------------------------

The constraints time two modes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 32 30

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Resets
   * - Functional
     - 0
     - 0
     - ``clk_core`` and ``clk_fab`` at their own frequencies
     - released through the synchronizers
   * - Shift
     - 1
     - 1
     - both ports from one 25 MHz shift clock
     - reach the flops directly

In shift mode every clock gate is open and every SRAM is disabled (``A_MEN`` low). Hold both resets high for the whole shift, because a low pulse clears part of every chain. The scan ports are timed against ``clk_core`` in this mode. A capture cycle with ``scan_en`` low and ``test_mode`` high is not one of the two modes, so the block's sign-off does not time it.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and each chain is clocked by one clock only.

.. include:: release/chains.rst

``build/vdec/chains.txt`` lists every flop of the chains, one a line with its chain, position and clock, position 0 being the flop that ``scan_in[k]`` feeds. ``scripts/scan_shift_sim.sh`` shifted 192 bits through each chain of run 36's final netlist with no mismatch (3,072 bits in all).

SRAM test pins
--------------

The SRAM wrappers tie the macros' test pins inside the block, each tied pin with a tie cell of its own, so no BIST pin reaches a port. You therefore cannot run the SRAMs' BIST from outside, and the scan chains stop at the wrappers' registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Value
     - Driven by
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, and every bit of ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM``
     - 0
     - ``sg13g2_tielo``
   * - ``A_DLY``
     - 1
     - ``sg13g2_tiehi``
   * - ``A_BM`` of ``win0``, ``win1`` and ``row0`` to ``row2`` (512x64)
     - 1 in every bit
     - ``sg13g2_tiehi``
   * - ``A_BM`` of ``bp0`` to ``bp2`` (512x16)
     - byte mask
     - the wrapper's mask register, through delay cells
   * - ``A_MEN``
     - request, 0 while ``scan_en`` is high
     - the wrapper's request register, through a delay cell

In run 36's netlist (872 tie-low and 11,954 tie-high cells in all, every one placed before the tree) that makes 142 tie-low and 65 tie-high cells at each 512x64 SRAM and 46 and 1 at each 512x16 SRAM.

Layout checks
-------------

.. list-table:: DRC and LVS, run 38
   :header-rows: 1
   :widths: 26 18 56

   * - Check
     - Result
     - Note
   * - Kit's main DRC deck
     - no marker
     - 590 KLayout rules, with the SRAMs as black boxes
   * - Extra rules
     - not run on run 38's GDS
     - Left out of the sign-off run above 10,000 cells and run on their own. On run 32's GDS they ended with no marker (862 rules); on run 36's GDS five of their six parts ended with no marker (93 rules), and the first (179 rules from NW.a on) had not ended after 66 minutes.
   * - Density rules
     - not run
     - The block draws no metal fill.
   * - LVS
     - clean
     - SRAMs as black boxes

Run the extra and density rules on the chip's GDS, after your metal fill has filled the block's area as well. The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so route nothing across the block.

Cell list
---------

The block uses only cells of the yield-approved list, which the set-up stage (``flow/setup.tcl``, ``make setup``) derives from the slow-corner Liberty of the kit's standard cells by the rules of the implementation flow document (section Cell list). Run 36's list is ``build/vdec/cells_approved.txt``, with 63 cells. Of these, ``sg13g2_buf_16`` and ``sg13g2_inv_16`` may drive clock nets only (``cells_clock_only.txt``), and the 21 refused cells are in ``cells_dont_use.txt``. The cell list check (``scripts/check_cells.tcl``) found no instance outside the list in run 36's final database (``runs/run36_cell_list.txt``), and ``build/vdec/reports/check_cells.txt`` counts the instances by cell.
