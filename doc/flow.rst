Implementation flow
===================

The block is implemented by the project's own Yosys and OpenROAD scripts, one script a stage, driven by make from the repository root. Every stage reads the checkpoint of the stage before it and writes its own into ``build/vdec/``, so you can stop after any stage, look at its database, and go on from there. The flow reads the kit from ``$PDK_ROOT/ihp-sg13g2`` and takes the parasitic estimates of the ORFS IHP platform at run time, and no kit or ORFS file is copied into the repository.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Stage
     - Script
     - Work and checkpoint
   * - Set-up
     - ``flow/setup.tcl``
     - Reads the slow-corner Liberty of the standard cells and writes the approved cell list (``cells_approved.txt``), the cells that no stage may place (``cells_dont_use.txt``) and the drive-16 cells that only the clock tree may use (``cells_clock_only.txt``). It prints every refused cell with the reason.
   * - Synthesis
     - ``flow/synth.tcl``
     - Reads the RTL list of ``design.json`` with ``read_slang``, flattens, maps the flops and then the logic to the slow-corner Liberty without the refused cells, and writes ``synth.v`` with the cell count in ``reports/synth_cells.txt``.
   * - Floorplan
     - ``flow/floorplan.tcl``
     - Maps every flop to its scan twin, sizes the core, places the SRAMs, the pins and the SRAM interface bands, and builds the power grid (``2_floorplan.odb``).
   * - Global placement
     - ``flow/global_place.tcl``, ``flow/scan_stitch.tcl``
     - Places the cells timing- and routability-driven, stitches the 16 scan chains by placement into ``chains.txt``, and stops on any untimed endpoint (``3_1_global.odb``).
   * - Placement
     - ``flow/place.tcl``
     - Gives each constant load a tie cell of its own, buffers the ports, repairs slew, capacitance, fanout and setup timing, and legalizes. Repair keeps every buffer and every cell's footprint, because it would otherwise remove the SRAM wrappers' delay cells or size them into plain buffers. It writes ``3_place.odb`` with its ``.sdc`` and ``.v``, and the reports below.

   * - Clock tree
     - ``flow/cts.tcl``
     - Splits each clock gate whose sinks spread over 300 um into one gate per group of nearby sinks and stands every gate at its sinks, builds the ``clk_core`` and ``clk_fab`` trees, collapses each gated subtree of at most 8 registers into one buffer, removes the builder's delay buffers that only make the clock later, gives each register that the builder left on a branch net a leaf buffer of its own, hangs each SRAM clock pin above the leaf of its read registers, reads the constraints again with propagated clocks, repairs setup with the test controls held and hold with them free, removes rebuffer chains, and writes ``4_cts.odb``.
   * - Global routing
     - ``flow/global_route.tcl``
     - Routes globally, repairs slew, setup and hold on the routed wires and routes the changed nets again, adds antenna diodes, fills every empty site with ``sg13g2_fill_*`` cells, and writes ``5_1_grt.odb`` with its route guides.
   * - Detailed routing
     - ``flow/detailed_route.tcl``
     - Routes up to Metal5 with a fixed seed, checks antennas on the real wires, and writes ``5_2_route.odb``.
   * - ECO
     - ``flow/extract.tcl``, ``flow/eco.tcl``
     - Extracts ``5_2_route.spef`` in a session of its own, then repairs the routed database on those parasitics: splits clock buffers with more than 8 loads, delays an SRAM clock that leads its interface registers by more than 0.22 ns and moves one that lags them one level up the tree, takes the antenna diodes off, repairs slew, capacitance, setup and hold, legalizes the new and resized cells around the others, routes the touched nets again, repeats antenna repair up to three times, fills, and writes ``5_3_eco.odb``.
   * - Second ECO round
     - ``flow/extract.tcl``, ``flow/eco_size.tcl``, ``flow/spef_drop.py``
     - Extracts ``5_3_eco.spef``, then, on those wires, sizes up slow clock buffers above the latest ``clk_core`` pins while the skew is near its limit and buffers a clock net over the fanout limit (``flow/eco_clock_steps.tcl``), sizes up or buffers at the driver every net over a slew or capacitance limit or on a path near the setup limit, repairs setup by sizing only and hold with delay cells, routes the touched nets again, and writes ``5_4_size.odb``.
   * - Third ECO round
     - ``flow/extract.tcl``, ``flow/eco_electrical.tcl``, ``flow/spef_drop.py``
     - Extracts ``5_4_size.spef``, then splits every signal net with more than 8 loads (antenna diodes aside) by the location of its loads, sizes up or buffers the driver of every pin within 10% of its slew or capacitance limit, buffers a clock net over the fanout limit should one be left, repairs hold on the extracted clock tree, routes the touched nets again, and writes ``5_5_elec.odb``. With nothing to change it writes the database unchanged.
   * - Final
     - ``flow/final.tcl``
     - Reads ``5_5_elec.odb``, connects the supplies of the cells added since the floorplan, writes ``final.odb``, ``final.def``, ``final.v`` and ``final.sdc``, extracts ``final.spef`` with the platform's rules, and reports timing on it at both corners.
   * - GDS
     - ``flow/stream_gds.py``
     - Streams ``final.def`` with the kit's own cell and SRAM layouts into ``final.gds`` and checks the result against the DEF: instances by cell, vias, wire length by layer, the die, and a label on every pin.
   * - Views
     - ``flow/views.tcl``
     - Writes the hand-off views into ``build/vdec/views/``: an abstract LEF, a Liberty timing model and a SPEF for each of the slow, typical and fast corners, each corner in an OpenROAD session of its own, the netlist with and without supplies, and the SDC.

The settings of every stage up to placement are kept together in ``flow/settings.tcl``, grouped by stage. The stages from the clock tree on read the corners and the clock wiring from ``flow/corners.tcl`` and set their own few figures at the top of each step. The floorplan figures are derived in the floorplan document.

The placement reports in ``build/vdec/reports/`` are timed at the slow corner (slow_1p08V_125C Liberty of the cells and SRAMs) with the functional constraints, so with 5% derates and the setup uncertainty, and with ideal clocks, because the tree is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Report
     - Content
   * - ``place_summary.txt``
     - Total negative slack and the worst slack of ``clk_core``, ``clk_fab`` and the recovery checks.
   * - ``place_worst.txt``
     - Start and end points of the 20 worst paths of each group, with their slack.
   * - ``place_paths.txt``
     - The same paths in full.
   * - ``place_cells.txt``
     - Instances and area by cell.
   * - ``synth_cells.txt``
     - Cells of the synthesized netlist by role.
   * - ``check_setup.txt``
     - Findings of ``check_setup`` after scan stitching.

Cell list
---------

The set-up stage finds the refused cells by their Liberty description rather than by name: tri-state outputs by their ``three_state`` attribute, latches by their ``latch`` group unless the cell is an integrated clock gate, the bus keeper by its ``bus_hold`` driver type, decap cells by ``is_decap_cell``, and the 4-input NAND and NOR, the 4:1 mux and AOI221 by the shape of their output function. Buffers and inverters are recognized by their function, and those of drive 16 are kept for the clock tree only. Delay cells are buffers named ``dlygate``, and only ``sg13g2_dlygate4sd3_1`` is kept. Synthesis also keeps the delay cell and the clock gates out of its own mapping, because the RTL places them by hand, and it never maps logic to the antenna diode.

On the installed kit the stage refuses 21 cells:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reason
     - Cells
   * - 4-input NAND and NOR
     - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_nor4_2``
   * - 4:1 mux, AOI221
     - ``sg13g2_mux4_1``, ``sg13g2_a221oi_1``
   * - Tri-state drivers
     - ``sg13g2_ebufn_2/4/8``, ``sg13g2_einvn_2/4/8``
   * - Latches
     - ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``, ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``, ``sg13g2_dllrq_1``
   * - Bus keeper
     - ``sg13g2_sighold``
   * - Delay cells other than the largest
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
   * - Decap cells
     - ``sg13g2_decap_4``, ``sg13g2_decap_8``

``sg13g2_buf_16`` and ``sg13g2_inv_16`` are approved for clock nets only.

Synthesis
---------

Synthesis runs Yosys's generic optimization flat, then names every flop after its register (``splitnets`` and ``rename -wire`` before ``dfflibmap``), so that equivalence and the constraints can find registers by their RTL names. A register ``addr_q`` of wrapper ``win0`` becomes ``win0.addr_q[3]_reg``. ABC then maps the logic for delay at the core period with its ``-D`` target and the script ``strash; dch -f; map -B 0.9; topo; stime -c; upsize; dnsize``. The kit's default script gives slow logic, and the script leaves out ABC's buffering, because placement repairs fanout with real wire lengths. Constants are tied with one ``sg13g2_tiehi`` and one ``sg13g2_tielo``, and placement later gives each load its own tie cell.

The SRAM macros are black boxes from their slow-corner Liberty. The ``sg13g2_dlygate4sd3_1`` cells of the SRAM wrappers and the ``sg13g2_slgcp_1`` clock gates are instantiated in the RTL and pass through unchanged.

``reports/synth_cells.txt`` counts the cells by role. The figure that sets ``LANES`` is the line without buffers and ties, which counts logic, flops, clock gates and delay cells.

Clock tree
----------

Before the tree is built, every clock gate (``sg13g2_slgcp_1``) whose sinks spread over 300 um, counted as the half perimeter of their box, is split into one gate per group of nearby sinks. The groups are cut along the longer side of the box at the widest gap between sinks, or at the median where no gap is wider than a quarter of the span, until each group lies within 300 um. Every copy takes the gate's clock, enable and test enable, and every gate is then placed at the centre of its sinks. The tree builder spreads the leaves of a gated net evenly over the box of its sinks and fills each leaf to eight, so where the sinks lie in distant clumps a leaf reaches across the die: in run 20 one leaf of ``u_ovl.high_gclk`` had its seven registers 1.5 mm apart and gave 373 ps of clock slew at sign-off, and 50 leaves with registers spanned over 300 um. On run 21's placement the split made 298 copies of the 108 gates, and no leaf that drives registers spans over 300 um except where an SRAM clock pin hangs on it. Equivalence proves the copies as enables. The enable nets gain the copies as loads, and repair after global routing buffers them to the fanout limit.

Both trees are built by ``clock_tree_synthesis`` from the placed database. The leaves are clusters of at most 8 sinks within 60 um, because the kit's Liberty limits fanout to 8 on clock nets too, and the trunk has a repeater at most every 700 um. The leaves are ``sg13g2_buf_4`` and the trunk and branches ``sg13g2_buf_16``, as is the root. With ``sg13g2_buf_8`` every 200 um (run 29) the trunk from the root to a clock gate was seven buffers of about 0.15 ns each, and the builder's latency balancing delayed every other path to match; on run 29's placement, judged at global route with the arrivals read in the same session, the latest ``clk_core`` pin went from 3.678 to 2.819 ns with ``sg13g2_buf_16`` every 700 um (run 31; 3.085 ns at 400 um, and at 1000 um the tree stage's estimate alone read 3.058 ns). Named no leaf or branch buffer, the builder puts its characterization buffer, the largest of the list, at every one of them (run 25: 3,988 ``sg13g2_buf_16`` drawing 64.4 mW of the workload's 155.2 mW at the tree stage). Dummy loads are left out (``-dont_use_dummy_load``), because they changed the skew by 1 ps and cost 1.7 mW (run 26). The branches below each clock gate still take the root buffer. Only the tree may use ``sg13g2_buf_16``.

Two clean-ups follow the builder (``flow/trim_delay_buffers.tcl``). First, the builder gives every gated net a root buffer with leaf buffers below it, even where all of the gate's registers fit on one leaf: each gated subtree of at most 8 registers, whose leaves drive only registers, becomes one ``sg13g2_buf_8`` that drives the registers itself. Second, the builder balances each gated subtree against the free registers with its own delay model and chains ``sg13g2_buf_16`` delay buffers (``delaybuf_*``) into the trunk; with the gated register transfer level it put 186 of them into ``clk_core``, and five of them (0.56 ns) lay on the path to the latest register (run 28). With propagated clocks and placement parasitics, each delay buffer is taken out, latest first, where every register below it would still be clocked no earlier than the earliest register of its clock, so that the latest arrival falls and the earliest stays. On run 28's tree-stage database the two clean-ups removed 458 leaf and 84 delay buffers and took the latest ``clk_core`` clock pin from 3.253 to 3.113 ns and the skew from 0.614 to 0.474 ns, as the clock tree check measures on a placed database (run 29 probe). A third step, hanging a gate one level higher where its registers were late, was tried in the same probe and made both figures worse (3.161 and 0.603 ns): the gate's wire and load slowed the other sinks of the upper net, so it is not used. Clock nets are routed on Metal3 to Metal5 and estimated as Metal4 before routing, which keeps the trunk off the resistive lower layers.

The tree builder splits the sinks by position and does not see the SRAMs, so a branch buffer in the channel below a row SRAM may drive leaves above it, and the wire goes round the end of the macro: over an SRAM only Metal5 is free, and it runs horizontally. A step that moved each such clock pin to a buffer of the same tree on its own side was tried (run 31): at global route it took the latest ``clk_core`` pin from 2.819 to 2.503 ns and the skew from 0.852 to 0.593 ns, but after detailed routing (run 33) it read 2.276 ns and 0.602 ns against 2.290 and 0.590 ns without it (run 32), so it is not used. The registers of the row SRAM channels remain the latest ``clk_core`` pins after routing.

The tree builder hangs a register that it could not cluster straight on the branch net above the leaves, often beside a dummy load inverter (``clkload``). Such a register is clocked one leaf buffer earlier than the registers around it. In run 23 such registers were the earliest of ``clk_core`` after routing (from 1.974 ns, where almost all registers are clocked at 2.04 ns or later), and the ``win1`` and ``bp1`` SRAM clock pins, which must lead their interface registers (``bp1.rdata[0]_reg`` was one of the lone ones), had been moved one level further up after them, to 1.862 and 1.868 ns: 0.611 ns of skew against 0.6. After the tree is built, the stage therefore gives each register that sits on a net which also drives tree buffers a leaf buffer of its own, of the same cell as the leaf buffers beside it and at the register. On run 23's placement this gave 37 registers a leaf buffer: the earliest ``clk_core`` register moved from 1.98 to 2.10 ns at the tree stage's estimate, ``win1`` and ``bp1`` stayed one buffer above their read leaf (leads 0.091 and 0.108 ns), and setup and hold after repair were unchanged (+0.013 and +0.049 ns). Measured as the clock tree check measures on a placed database, the skew fell from 0.647 to 0.531 ns; insertion stays at 2.879 ns, set by the ``row0`` read registers.

The SRAM clock pins are taken off ``clk_core`` before the tree is built. Left on it, the tree builder balances them with the clock gates on one macro tree and clocks them after their read registers, which costs the SRAM read path the most (run 10). After the tree is built, each SRAM clock pin is connected to the net one buffer above the leaf that clocks most of its read registers. With the constraints read again and the clocks propagated, the stage then measures the SRAM's arrival against the earliest of its interface registers (the read registers and the registers that drive its inputs through the delay cells) and moves the pin one level further up while the lead is under 0.02 ns. The plan allows a lead of up to 0.25 ns, and routing adds about 0.03 ns to it (run 20: ``row0`` 0.234 ns here, 0.268 ns routed). An SRAM that leads by more than 0.18 ns is first hung on its read registers' own leaf, and where that would clock it after an interface register, a ``sg13g2_buf_1`` is put in front of its pin outside the halo. Either change is kept only if the SRAM still leads by at least 0.02 ns.

Setup repair after the tree can string dozens of ``rebuffer`` cells on one path and then fail on it (run 21: 40 cells on ``u_ovl.vert_tag[5]_reg`` to ``u_ovl.read_mbx[0]_reg``, -0.923 ns). After setup repair every group of eight or more ``rebuffer`` cells that drive one another is removed by name and setup is repaired once more. The names are always listed, because ``remove_buffers`` without an argument strips every buffer, the clock tree included. After global routing such chains are only counted in the log, because there ``remove_buffers`` crashed in the global router when it merged two routed nets (run 22: 22 cells in chains, signal 11 in ``GlobalRouter::removeNet``).

Hold is repaired with ``scan_en`` and ``test_mode`` free, so that the shift paths between neighbouring scan flops get their delays as well, and with a margin of 0.05 ns at both corners. Setup is repaired before that with the test controls held at 0, as in the functional mode.

ECO on the routed database
--------------------------

The ECO repairs what the extracted parasitics show and the estimates before routing did not. Its steps, in order, each with the reason that a run gave for it:

- Clock buffers that drive more than 8 pins are split into as many buffers of the same cell as it takes to leave at most 8 pins on each, in bands by height, because the kit's fanout limit binds clock nets too and the tree builder leaves a few gated branches at 16 or 32 pins on one buffer. Up to run 32 they were halved, which left two buffers of 16 pins each where a 32-pin buffer (``clkbuf_0_u_itx.u_tp_out.clk_shift_split4``) was split, and sign-off's ``electrical`` check failed on them.
- Each SRAM clock is measured against the earliest of its interface registers (found by timing arcs, as the clock tree check finds them). While it leads by more than 0.22 ns, a ``sg13g2_buf_2`` is put in front of its pin, outside the halo. Run 15 ended with ``row0`` 0.268 ns ahead. Where the SRAM is clocked after an interface register, its clock pin moves to the net above the buffer that drives it, if that net drives fewer than 8 pins: in run 29 the routed ``row2.macro`` was 0.104 ns late (the tree stage's estimate had it 0.138 ns ahead), and on that database the move read a 0.173 ns lead in the same session, before the touched nets were routed again; the routed result has not been read.
- Every antenna diode is taken off before repair. Repair buffers a net's loads but leaves its diode on the driver's side, so in run 15 a drive-1 flop kept the whole 1 mm wire to a diode beside the far load (0.24 pF). The antenna rounds after routing put back the diodes that the new wires need.
- Leaf clock buffers stay where the tree stage put them. Up to run 20 a leaf buffer more than 100 um from its sinks was moved to them; that left long wires above the moved buffers (run 16), and in run 22 the router found no access point on three of them (DRT-0073). The tree stage now keeps leaves within their sinks by splitting the clock gates.
- Timing runs on the extracted parasitics at both corners, scaled as sign-off scales them (see the correlation section). Every net is first estimated from placement and the extraction read over it, so that a net that repair changes is timed on a placement estimate rather than on no wire at all (EST-0027). The estimate is made after the edits above, because an edit made while it is active stops repair (EST-0104).
- Repair then fixes slew and capacitance, setup with the test controls held, and hold with them free, ``scan_in`` included (the functional constraints take it off hold checks, the shift mode checks it).
- Cells whose place and master did not change are locked while the legalizer places the new and resized ones, then freed. Every net on a new, resized or moved cell, every split clock net and every net that had a diode loses its wires, and the router routes them again with the same seed. Antenna repair and routing then repeat up to three times.

A placement estimate cannot see that a net has to go round an SRAM, so the ECO's own figures are optimistic for such nets, and the final extraction is the one to read. ``flow/eco.tcl`` reads ``ECO_IN`` and ``ECO_OUT`` (defaults ``5_2_route`` and ``5_3_eco``). Run 17 ran it a second time by hand on its own extraction and read -0.611 ns of setup, because the second round's new buffers met the same estimates.

Second ECO round: sizing on the extracted wires
-----------------------------------------------

``flow/eco_size.tcl`` (make target ``eco_size``, checkpoint ``5_4_size``) extracts ``5_3_eco`` and repairs on that extraction without re-estimating what it decides on:

- Each corner reads a copy of the extraction with its capacitance scaled as sign-off scales it: 1.12 times nominal at the slow corner and 0.88 times at the fast one (see the correlation section below). The copy differs only in its ``*C_UNIT`` line, and the round stops if the header does not hold exactly one such line.
- Before anything else the round makes the clock steps of ``flow/eco_clock_steps.tcl``, so that they are routed by this round and the third round's hold repair times them on their extracted wires. Run 34 made them in the third round, whose hold repair timed the new clock buffer's input net on a placement estimate (0.149 pF, a stage of 0.055 ns at the fast corner) where the router gave it 0.233 pF and 0.130 ns; the registers below that buffer were clocked 70 ps later than the repair had assumed, and ``row1.wdata_q[54]_reg`` missed hold by 3.9 ps at sign-off.

  - While the register clock pins of ``clk_core`` spread by more than 0.55 ns on the first round's scaled extraction (slow corner), the clock buffers below drive 16 on the tree paths to the latest pins (within 0.02 ns of the latest, walked up through clock gates) whose stage to the pin below them takes over 0.3 ns are tried one at a time, slowest stage first, one drive step up (to 8, then 16). A step is kept only if the skew falls by at least 5 ps and the worst setup slack stays at or above the lesser of 0 and its value before; otherwise it is undone. In run 32 the own check read 0.610 ns of skew on the final database: the latest pins, ``row1.wdata[57..62]_reg``, hung on a clock gate copy in the ``row1``/``row2`` channel whose drive-4 leaf stood above ``row2.macro``, and the wire round the macro took 0.56 ns. With that leaf at drive 8, timed on run 32's final extraction, the check read 0.544 ns; at drive 16 the leaf's other sinks became the earliest pins and it read 0.580 ns. Run 34 met the same case at ``row1.macro`` (``row0.wdata`` registers, 0.575 ns from a drive-4 leaf to its gate copy): on its first round's database the step took the skew from 0.777 to 0.552 ns with two leaves at drive 8. The round's figures, like the own check's, scale the extracted capacitance as sign-off does at the slow corner (1.12).
  - While ``clk_core`` pins stand more than 0.55 ns under the latest one, the highest clock buffers whose whole subtree lies more than 0.15 ns under the latest pin and holds such an early pin are sized one step down (16 to 8 to 4 to 2), all at once, and one at a time where the batch fails. A batch is kept if the early deficit (the sum of each pin's distance under that line) falls, the latest pin does not move later, the worst setup slack stays at or above the lesser of 0 and its value before, and every SRAM still leads its earliest interface register by 0.02 to 0.23 ns (or by no less and no more than before). The late end alone could not meet the limit: run 38's routed tree (before the ECO rounds) read 0.699 ns of skew at the slow corner with scaled capacitance, its latest pins were ``row0`` read and write registers in the channel at 2.51 ns, and sizing their leaves up slowed the branch above them. Its earliest pins were whole branches near the root (``mb`` and ``u_itx`` registers from 1.81 ns) and the SRAM clock pins, which hang on branches above their read leaves. On that database the step sized 8 buffers down, among them the root buffers ``clkbuf_0_clk_core`` and three branches of ``clk_core_regs``, and took the skew to 0.549 ns (1.930 to 2.479 ns) with SRAM leads of -0.008 to 0.131 ns (``row0`` was -0.006 ns before) and the worst setup slack better by 0.10 ns.
  - A clock net over the fanout limit (counted as sign-off counts it, without antenna diodes) keeps 7 of its loads, and the rest, starting from the two that stand closest together, go behind one buffer of the driver's cell at their centre. In run 34 the first round split a 9-pin leaf into two buffers, and the branch above them then drove 9 pins. The buffer's nets are timed on placement estimates in this round and on their extracted wires in the next.

- It lists every net with a pin over its slew or capacitance limit at either corner when read with a fifth more wire capacitance than sign-off reads, and every net driven on a path within 0.3 ns of the setup limit at the slow corner (on nominal capacitance, sign-off read 0.2 to 0.34 ns less slack than the flow's extraction in runs 16 and 18).
- For each such net it takes the extracted load before any change. A driver is given about 50 fF of load a unit of drive: it is sized up to the next drive that serves its load, or, where no larger usable cell exists (an SRAM output, a cell that the approved list has in one drive only, a flop at its largest drive), a ``sg13g2_buf_2``, ``_4`` or ``_8`` is put beside the driver and takes the whole wire. Beside an SRAM pin the buffer stands just outside the halo. Both ends of the long wire stay where they were, so the router has no reason to take it elsewhere.
- The scaled extraction is then read again over a placement estimate, without the records of the nets that the buffers split (``flow/spef_drop.py``), so that those nets are timed on estimates and every other net on its extracted wires.
- Setup is repaired by sizing only (no buffering, cloning, pin swap, removal or sizing down) with a margin of 0.2 ns, and hold with delay cells, as in the first round.
- Unchanged cells are locked while the new and resized ones are legalized, the touched nets are routed again, and antenna repair and fill follow as in the first round.

Third ECO round: the electrical limits
--------------------------------------

``flow/eco_electrical.tcl`` (make target ``eco_electrical``, checkpoint ``5_5_elec``) extracts ``5_4_size`` and treats what the second round leaves or makes:

- Fanout is counted on every signal net as sign-off counts it, without antenna diodes. Sign-off judges the nets that switch in its modes; the kit's limit of 8 binds the others too, such as the test enables of the clock gates, which both modes hold constant and which had up to 46 loads in run 22. A net over the limit keeps its most critical loads (least setup slack) on its driver, and the rest go, in groups of at most 8 cut along the longer side of their spread, to a ``sg13g2_buf_2`` (``_4`` where the group spans over 300 um) at the middle of each group, so that the driver keeps at most 8 loads.
- Every pin within 10% of its slew or capacitance limit at either corner, read with a tenth more capacitance than sign-off's scale, has its driver sized up to a drive whose limit holds the load with a third to spare (the kit's limit is 300 fF a unit of drive); a driver that cannot be sized (a port, an SRAM output, a cell at its largest) gets a buffer, half-way along a net with one load and beside the driver otherwise. In run 22 the input buffer of ``m_axi_rdata[48]``, a drive-1 cell on a 1.3 mm net, read 244 fF before the second round, under that round's margin, and 371 fF after the round had routed again round its own changes.
- Hold is repaired with delay cells as in the other rounds, setup is not repaired: only loads that are not the most critical move behind a buffer, and sizing up speeds the driver.
- The clock steps of the second round run again, sizing only, on this round's extraction of the second round's routing, because routing moves the skew (run 35 read 0.552 ns after the second round's steps and 0.603 ns here). A clock net over the fanout limit gets its buffer here only should the second round have left one.
- New and resized cells are legalized around the locked others, the touched nets are routed again, and the round counts fanout once more on the result and stops if a signal net is still over 8.

Correlation with sign-off
-------------------------

The flow extracts with the platform's rules and times both corners on that one extraction. Sign-off extracts with the same rules, sets its own via resistances, and scales the wire capacitance by corner: its SPEF files carry ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the fast one (maximum and minimum RC). On run 18 the flow read +0.227 ns of setup at the slow corner and sign-off -0.113 ns; the worst sign-off path (``u_cmd.rd_hot[4]_reg`` to ``hdr[98]_reg``, a chain of drive-1 cells) read +0.335 ns in the flow, and its nets 10 to 11% more capacitance at sign-off. Reading the flow's extraction with the same two scale factors, in a separate OpenROAD session on run 18's final database, gave -0.229 ns of setup at the slow corner and +0.032 ns of hold at the fast one, against sign-off's -0.113 and +0.056 ns: pessimistic by about 0.1 ns, where nominal capacitance was optimistic by 0.34 ns. From run 20 on, the second ECO round reads the scaled extraction, and from run 22 on the first round and the final report read it too (``read_scaled_spef`` in ``flow/corners.tcl``).

Run 22's final stage still read 0.170 ns less setup slack than sign-off (-0.052 against +0.118 ns, 2.02% of the period) on the same worst path, ``u_ovl.copy_valid_reg`` to ``u_ovl.edge_rows[106]_reg``: its loads were 2 to 4% larger in the flow, and its data path 0.115 ns longer. The cause is the standard cell Liberty. The flow read the kit's copy, revision 0.1.4, and sign-off reads the copy in the ORFS platform folder, revision 0.1.3. Their delay tables are the same, but 0.1.4 gives each input pin a capacitance range, whose upper end OpenSTA takes on late paths (``sg13g2_buf_1`` A: 2.29 fF against 2.15). From the tree stage on, the flow reads the platform's copy (``stdcell_liberty`` in ``flow/corners.tcl``), as do the hand-off views and their read-back; synthesis and placement keep the kit's copy, which the approved cell list is read from. The SRAM views are the kit's in both.

The second round lists electrical nets with a fifth more capacitance because its own buffers and legalization lengthen neighbouring nets. In run 20 it listed 130 nets and changed none of the 17 pins that sign-off found over a limit. Read with the flow's scaled extraction, none of those pins was over its limit before the round, and all were after it: a write data net grew from 158 to 200 fF, an SRAM data input from 54 to 83 fF, and ``u_mc.win_rdata[64]_reg/Q`` from 254 to 332 fF. The flow reads the same Liberty limits as sign-off (the kit's SRAM views, whose ``A_DOUT`` limit is 64 fF, and the cells' 2.507 ns and 300 fF defaults), and on run 20's final database its scaled extraction lists exactly sign-off's pins.

Repair margins and sizing rules
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Rule
     - Value
     - Reason
   * - Setup margin, placement, tree, global route and first ECO round
     - 0 ns
     - Setup reads about 0.6 ns worse at global route than after the tree, and repair on estimates past that point buys cells that the extraction does not need.
   * - Setup margin, second ECO round
     - 0.2 ns
     - The round sizes only and is the last to see setup. The flow's scaled extraction was pessimistic by about 0.1 ns against sign-off on run 18, and a margin of twice that keeps sign-off's setup non-negative after the rerouting that follows.
   * - Paths listed for sizing in the second round
     - within 0.3 ns of the limit
     - On nominal capacitance sign-off read 0.2 to 0.34 ns less slack than the flow in runs 16 and 18.
   * - Hold margin, every stage
     - 0.05 ns
     - A margin of 0.03 ns left nothing at sign-off on another block of this kit, and the fast corner reads 0.88 times the capacitance.
   * - Load per unit of drive
     - about 50 fF
     - Drive-1 cells take about 1 ns at 0.1 pF and 0.3 ns at 0.02 pF at the slow corner, so a driver is sized to keep its delay near 0.3 ns.
   * - Electrical listing in the second round
     - capacitance x1.2 over sign-off's scale
     - The round's own changes lengthened neighbouring nets by up to half in run 20.
   * - Electrical listing in the third round
     - capacitance x1.1 over sign-off's scale; driver sized for 1.43 times its load
     - The third round changes few nets, so its own rerouting moves little; a driver sized with that much to spare keeps its limit if the net is routed again longer.
   * - Fanout
     - at most 8 loads on every signal net, antenna diodes aside
     - The kit's Liberty limit, which sign-off checks on nets that switch; the third round applies it to the constant test nets as well.
   * - Drive-16 cells
     - clock tree only
     - The approved cell list allows them on the tree alone.
   * - Footprint
     - kept, except in the second round
     - Repair before the second round would otherwise remove the SRAM wrappers' delay cells or size them into plain buffers.

The worst setup path of run 20 spent about 1.9 ns in drive-1 fanout buffers (``fanout21420`` to ``fanout19152``) and a ``sg13g2_nor3_1`` with 0.96 ns of output slew. Both are within the second round's 0.3 ns window only when the path is, so a path that meets setup with a thin margin can keep such cells.

Own checks
----------

The sign-off command leaves some targets to the project. These scripts cover them, each printing its progress and a last line ``CHECK NAME PASS`` or ``CHECK NAME FAIL`` with the figures, and failing when it cannot run. ``make own-checks`` runs all of them on the final design, and ``make signoff`` runs them after the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Check
   * - ``scripts/check_cells.tcl``
     - No instance outside ``cells_approved.txt``, fill, tie and antenna cells included, and no drive-16 cell that drives a net other than a clock net.
   * - ``scripts/check_clock_tree.tcl``
     - Late arrival at the slow corner, with the 5% derate, at every flip-flop and SRAM clock pin: ``clk_core`` insertion at most 2.7 ns and skew at most 0.6 ns, and each SRAM clocked 0 to 0.25 ns ahead of the earliest of its interface registers. On a routed database it extracts the parasitics itself and scales their capacitance by 1.12, as sign-off does at the slow corner. A SPEF given in ``CHECK_SPEF`` is taken as a nominal extraction and scaled the same way. ``clk_fab`` is reported without a limit.
   * - ``scripts/check_hold_cells.tcl``
     - Hold buffers (``hold*``) and the SRAM delay cells together under 8% of the standard-cell area, fill left out.
   * - ``scripts/check_floorplan.tcl``
     - The floorplan and scan targets, run on the final database as well.
   * - ``scripts/scan_shift_sim.sh``
     - Icarus simulation of a netlist in shift mode that pushes 192 bits through each of the 16 chains and compares every bit and each chain's length with ``chains.txt``.
   * - ``scripts/reset_x_sim.sh``
     - Four-state Icarus simulation of a netlist: both resets asserted with the clocks running, then no control output unknown in any cycle, idle and with traffic.

``scripts/own_check_faults.sh`` shows each physical check failing on a damaged copy of a database (a refused cell, a drive-16 data buffer, an unbuilt tree, a late and an early SRAM clock, too many hold buffers), and ``scripts/netlist_fault.py`` makes the damaged netlists for the two simulations (a broken or misclocked chain, a control register without its reset).

Make targets
------------

The top-level Makefile includes ``flow/flow.mk``. Run the targets from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Result
   * - ``make setup``
     - Cell lists in ``build/vdec/``.
   * - ``make synth``
     - ``build/vdec/synth.v``.
   * - ``make floorplan``
     - ``build/vdec/2_floorplan.odb``.
   * - ``make global_place``
     - ``build/vdec/3_1_global.odb`` and ``build/vdec/chains.txt``.
   * - ``make place``
     - ``build/vdec/3_place.odb``, ``.sdc`` and ``.v``, with the reports in ``build/vdec/reports/``.
   * - ``make ci-flow``
     - Runs through global placement and then the floorplan check on ``3_1_global.odb``.
   * - ``make check-floorplan``
     - Runs the floorplan check on ``CHECK_DB`` (default ``build/vdec/3_place.odb``).
   * - ``make cts``, ``make global_route``, ``make detailed_route``, ``make eco``, ``make eco_size``, ``make eco_electrical``, ``make final``
     - ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_eco.odb``, ``5_4_size.odb``, ``5_5_elec.odb`` and ``final.odb`` with ``final.def``, ``final.v`` and ``final.spef``.
   * - ``make picture``
     - ``runs/final.png`` of the routed block and ``runs/final_zoom.png``, a window at the west end of the ``row2`` SRAM.
   * - ``make gds``, ``make views``
     - ``build/vdec/final.gds`` and the hand-off views in ``build/vdec/views/``.
   * - ``make own-checks``
     - The project's own checks on the final design.
   * - ``make signoff``
     - Everything to GDS and the views, then ``signoff run signoff/vdec.toml --record`` in full into ``build/signoff/vdec/``, which writes its figures to ``runs/signoff.csv``, then the own checks. It fails if either fails.
   * - ``make flow-clean``
     - Removes ``build/vdec/``.

A stage runs again only when the content of one of its inputs has changed: its script, the settings, the constraints, the pin order file, the RTL listed in ``design.json``, or the checkpoint before it. ``build/vdec/stamps/`` holds a SHA-256 sum of those inputs for each stage, and a stamp file is rewritten only when the sums differ, so touching a file without changing it rebuilds nothing. OpenROAD runs with ``THREADS`` threads (4 by default), which you can set on the command line, for example ``make place THREADS=2``. Each stage writes its log to ``build/vdec/logs/``.

Checks that stop the flow
-------------------------

The flow fails, with a non-zero exit, on the faults below. ``make ci-flow`` meets all of them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Fault
     - Where it is caught
   * - A constraint that matches nothing
     - OpenSTA only warns about a name that it cannot find, so make searches each stage's log for such warnings. An empty object list stops the SDC itself.
   * - An illegal macro placement
     - The floorplan stage stops on a macro that is off the manufacturing grid, outside the core, or overlaps another macro.
   * - An unconnected supply
     - The floorplan stage stops on a supply pin of any instance that is on no net, and on ``check_power_grid`` for ``VDD`` or ``VSS``.
   * - An unconstrained endpoint
     - The global placement stage runs ``check_setup`` for unconstrained endpoints, clocks, loops and generated clocks once the chains are stitched, and stops on any finding.

The floorplan check, ``scripts/check_floorplan.tcl``, then holds the placed design and the settings to the floorplan and scan targets. Each line of its output is ``PASS`` or ``FAIL`` with the figure behind it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - ``outline``
     - Core aspect ratio 1.5 within 0.01.
   * - ``utilization``
     - Cells and macros over the core at most 52%, and no more than 15 points below.
   * - ``macro_orientation``
     - ``win0`` and ``win1`` R0 (pins south), the row and plane SRAMs MX (pins north).
   * - ``macro_places``
     - ``win1`` in the north-east corner, ``win0`` on the north edge with the AXI gap, ``row0`` in the south-east corner with 100 um channels above, ``bp0`` to ``bp2`` from the south-west corner 30 um apart.
   * - ``halos``
     - No cell within 20 um of a macro.
   * - ``channel_blockages``
     - A soft blockage over each row channel.
   * - ``pin_sides``
     - Every signal port on the edge and in the stretch that the pin order file and the floorplan give it.
   * - ``routing_layers``
     - Signal routing up to Metal5, signal pins at most on Metal5, supply pins on TopMetal2.
   * - ``sram_straps``
     - Metal5 supply straps over every SRAM.
   * - ``chain_count`` to ``chain_lengths``
     - 16 chains covering every scan flop, each link as listed in ``chains.txt`` from ``scan_in[k]`` to ``scan_out[k]``, one clock a chain, no chain ending on a synchronizer's first stage, lengths within one flop in a domain, and the longest chain no longer than the best split of the 16 chains between the domains allows.

Run times
---------

Every OpenROAD stage runs on 8 threads (``FLOW_THREADS`` in ``flow/flow.mk``), and ``make signoff`` runs the sign-off command with ``-j 8``. The router's and the repairs' results depend on the thread count, so the figures of a run hold for 8 threads only. ``THREADS`` sets only the bench's parallel runs in ``make bench`` and ``make ci``.

On this machine with 4 threads, the netlist of about 95,000 cells (117,000 instances after placement) took these times:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Time
   * - Set-up
     - under 1 s
   * - Synthesis
     - 3 min
   * - Floorplan
     - 1 min
   * - Global placement and scan stitching
     - 2.5 min
   * - Placement
     - 7 to 10 min, most of it in ``repair_timing``
   * - Floorplan check
     - 1 min

Running the flow
----------------

To build the block through placement, run:

.. code-block:: sh

   make place

To run what CI runs for the flow:

.. code-block:: sh

   make ci-flow

``FLOW_OUT`` sends the outputs to another folder under ``build/``, for example ``make place FLOW_OUT=build/vdec_b``, and ``DESIGN_JSON`` names another design description.
