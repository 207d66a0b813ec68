Runs
====

Every run of the flow that decided something is listed here, in order, with a record of its own where it changed the design or the flow. Slack is setup slack at the slow corner (slow_1p08V_125C) with 5% derates and the setup uncertainty, with ideal clocks until the clock tree is built. Area is the standard cells and macros of the placed database. Hold, overflow and DRC count are given once the stages that produce them have run. From run 14 on, slack and hold are the sign-off command's figures on the extracted layout, worst over modes and corners, and TNS is its total over the missing endpoints.

.. list-table::
   :header-rows: 1
   :widths: 5 12 12 10 10 10 8 8 8 17

   * - Run
     - RTL
     - Stage
     - WNS core (ns)
     - WNS fab (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells, area
   * - 1
     - 5081bf9, LANES 8
     - synthesis
     -
     -
     -
     -
     -
     -
     - 93,877 cells, 1.44 mm2
   * - 2
     - 5081bf9, LANES 6
     - synthesis
     -
     -
     -
     -
     -
     -
     - 90,790 cells, 1.40 mm2
   * - 3
     - 5081bf9, LANES 8
     - placement
     - -4.846
     - -2.609
     - -6,359
     - not run
     - not run
     - not run
     - 116,491 instances, 2.71 mm2
   * - 4
     - 0eff724
     - placement
     - -3.149
     - -2.604
     - -1,866
     - not run
     - not run
     - not run
     - 116,309 instances, 2.71 mm2
   * - 5
     - 937f49c, fetch in progress
     - placement
     - -4.449
     - +0.014
     -
     - not run
     - not run
     - not run
     - 114,674 instances, 2.75 mm2
   * - 6
     - 9e6f239, overlap in progress
     - placement
     - -0.238
     - +0.205
     -
     - not run
     - not run
     - not run
     - 94,592 cells, 116,839 instances, 2.77 mm2
   * - 7
     - 70e5b75
     - placement, area mapping
     - -0.431
     - +0.171
     - -2.6
     - not run
     - not run
     - not run
     - 77,791 cells, 100,097 instances, 2.72 mm2
   * - 8
     - 70e5b75
     - placement, 52% start
     - -0.773
     - +1.056
     - -1.4
     - not run
     - not run
     - not run
     - 94,592 cells, 116,809 instances, 2.77 mm2
   * - 9
     - 70e5b75
     - placement, scan_en repaired
     - -0.207
     - +1.044
     - -0.6
     - not run
     - not run
     - not run
     - 94,592 cells, 119,647 instances, 2.79 mm2
   * - 10
     - 70e5b75
     - clock tree
     - -0.599
     - +1.0
     - 
     - +0.037
     - not run
     - not run
     - 125,778 instances
   * - 11
     - 70e5b75
     - clock tree, SRAM clocks hung, repeaters every 200 um
     - not repaired
     - 
     - 
     - not repaired
     - not run
     - not run
     - 
   * - 12
     - 89a5844
     - global route
     - -0.081 after the tree
     - 
     - 
     - +0.033 after the tree
     - 960
     - not run
     - 119,053 instances after placement
   * - 13
     - 89a5844
     - global route, 140 um row channels
     - -0.425 after repair
     - 
     - 
     - -0.107 fast
     - 0
     - not run
     - 119,121 instances after placement
   * - 14
     - 89a5844
     - detailed route, extracted (trial sign-off)
     - -2.181
     - 
     - 
     - -0.028 fast
     - 0
     - 0 router, 0 main deck
     - 59.5% of the core
   * - 15
     - 89a5844, flow 48432be
     - ECO, final (sign-off of record)
     - -1.454
     - 
     - -118.6
     - -0.0003 shift, fast
     - 0
     - 0 router, 19 deck markers at overlaps (deck unfinished)
     - 2.09 mm2 of cells, 59.5% of the core
   * - 16
     - 89a5844, flow 833ee85
     - reworked ECO, final (sign-off of record)
     - -0.576
     - +0.191
     - -28.24
     - -0.144 fast, both modes
     - 0
     - 0 router; deck not ended
     - 2.09 mm2 of cells, 59.5% of the core
   * - 17
     - 89a5844, flow 833ee85 by hand
     - second ECO round on run 16 (flow's extraction, no sign-off)
     - -0.611
     - 
     - 
     - +0.044 fast
     - 0
     - 0 router
     - 
   * - 18
     - 89a5844, flow 8426cef
     - second ECO round on extracted wires (``eco_size``), final
     - -0.113
     - 
     - -0.173
     - +0.056
     - 0
     - 0 router
     - 1,352 hold cells, 1.06% of cell area; 59.6% of the core
   * - 19
     - 89a5844, flow eeedf9b by hand
     - clock ECO on run 16's ECO database (own clock check only, no sign-off)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 20
     - 89a5844, flow 8c3ff64
     - ``make signoff`` from a clean checkout, second ECO round on scaled parasitics (sign-off of record)
     - +0.320
     - +0.640
     - 0
     - +0.058 fast, shift
     - 0
     - 0 router, 0 main deck
     - 1,358 hold cells, 1.06% of cell area; 59.6% of the core
   * - 21
     - 89a5844, flow 4bfb868 with ``BAND_PINS=1``
     - SRAM bands by data pins, through both ECO rounds and the final stage (``--only`` sign-off)
     - +0.035 func; -10.038 shift output
     - 
     - 
     - +0.062
     - 0
     - not run
     - 8.79 m of global route (run 20: 8.96 m)
   * - 22
     - 89a5844, flow 8acc585 to 85df6ea
     - ``make signoff``: bands by data pins, clock gates split, scaled extraction in every stage
     - +0.118
     - met
     - 0
     - +0.054
     - 0
     - 0
     - 2.11 mm2 of cells (sign-off)
   * - 23
     - 89a5844, flow d7963b4
     - ``make signoff``: third ECO round, sign-off Liberty from the tree on; ``SIGNOFF PASS``
     - +0.123
     - met
     - 0
     - +0.047
     - 0
     - 0
     - 2.10 mm2 of cells (sign-off)
   * - 25
     - 89a5844, flow ad2ede7
     - ``make signoff``, release 1.1 rebuilt; tree stage 155.2 mW at the workload
     -
     -
     -
     -
     -
     -
     -
   * - 26
     - 89a5844, run 25's placement
     - tree stage only, buffer sizes and dummy loads varied
     -
     -
     -
     -
     -
     -
     -
   * - 27
     - 89a5844, flow 2c062b2
     - ``make signoff``: drive-4 leaves, drive-8 branches, no dummy loads; tree stage 129.1 mW
     -
     -
     -
     -
     -
     -
     -
   * - 28
     - 14c6f22 (clock gating), flow 2c062b2
     - tree stage only, 4 threads: 96.4 mW; ``clk_core`` insertion 3.253 ns on estimates
     -
     -
     -
     -
     -
     -
     -
   * - 29
     - 14c6f22, flow b83e7cc
     - ``make signoff`` in a clean clone, stopped in the third ECO round: tree stage 93.6 mW; routed ``clk_core`` insertion 3.214 ns, skew 0.819 ns
     -
     -
     -
     -
     -
     -
     -
   * - 30
     - 14c6f22, flow b83e7cc and variants
     - tree variants from run 29's placement, judged at global route; none adopted
     -
     -
     -
     -
     -
     -
     -

Run 17 ran ``flow/extract.tcl`` and ``flow/eco.tcl`` with ``ECO_IN=5_3_eco ECO_OUT=5_4_eco`` on run 16's ECO database, and ``flow/final.tcl`` on the result, into a build folder of its own. Its repair estimated +0.036 ns of setup and +0.05 ns of hold; the final extraction read -0.611 ns of setup (run 16 read -0.375 ns on the same extraction rules) and +0.044 ns of hold at the fast corner (run 16: -0.182 ns). The second round mends hold but not setup, so it is not in the make rules.

Run 19 ran ``flow/eco_clock.tcl`` on run 16's ECO database in a build folder of its own: it put 7 ``sg13g2_buf_16`` repeaters on ``clk_core`` wires whose buffer saw over 0.3 ns of input slew and split 2 leaves whose sinks lay over 800 um apart. On its extraction ``scripts/check_clock_tree.tcl`` read a ``clk_core`` skew of 0.615 ns and ``row0`` 0.030 ns late, no better than run 18's 0.608 and 0.023 ns, so the clock ECO is not in the make rules and no sizing round followed it.

Run 21 ran ``make detailed_route BAND_PINS=1`` in a build folder of its own, from run 20's synthesis netlist. The floorplan dealt every SRAM band by the pins of its cells' data nets and packed each row about them (doc/floorplan.rst, SRAM interface bands). ``scripts/band_distance.tcl`` on the placed database read, against run 20's placement:

.. code-block:: text

   SRAM     run 20: mean, over 100 um, farthest     run 21: mean, over 100 um, farthest
   win0     94.9 um,  88, 352.8 um                  44.8 um,  0,  69.4 um
   win1     90.4 um,  98, 346.2 um                  38.0 um,  0,  56.5 um
   row0     91.3 um,  88, 348.5 um                  48.1 um, 30, 159.0 um
   row1     89.9 um,  82, 367.4 um                  46.5 um, 13, 142.1 um
   row2     94.0 um, 100, 360.6 um                  53.1 um, 39, 162.1 um
   bp0      72.5 um,  25, 155.9 um                  48.7 um,  0,  78.0 um
   bp1      54.5 um,  20, 139.2 um                  32.3 um,  0,  69.0 um
   bp2      54.9 um,  20, 151.3 um                  32.8 um,  0,  69.0 um

Global routing had no overflow and 1.9% less wire. Its slack is no measure of the bands: the worst path at the clock tree (-0.923 ns) and at global route (-0.566 ns) is ``u_ovl.vert_tag[5]_reg`` to ``u_ovl.read_mbx[0]_reg`` through a chain of about 40 ``rebuffer`` cells of drive 1 and 2 that setup repair after the clock tree strung on one path and could not undo, a repair fault that run 20 did not meet. Hold at the fast corner after global route was +0.010 ns (run 20: -0.107 ns).

After detailed routing and before either ECO round, ``flow/extract.tcl`` extracted each ``5_2_route.odb`` and ``scripts/routed_timing.tcl`` timed it on nominal capacitance and on capacitance scaled as the second ECO round scales it:

.. code-block:: text

                                                      run 20        run 21
   slow setup, nominal capacitance                    -1.444 ns     -0.447 ns
   slow setup, capacitance x1.12                      -2.290 ns     -1.108 ns
   fast hold, capacitance x0.88                       -0.065 ns     +0.015 ns
   endpoints failing setup, scaled                    256           160
   slew or capacitance violations, scaled             279           196
     of them at SRAM pins                             114           0

With the bands by data pins, no SRAM pin is over a limit after routing, and the routed design starts the ECO rounds with 1 ns less of setup to mend.

Run 21 then ran ``make final THREADS=12 BAND_PINS=1`` (both ECO rounds and the final stage) and ``signoff run --only slack,electrical,clocks`` on a copy of the configuration that names its files. The final stage read +0.080 ns of setup at the slow corner on nominal capacitance, its worst path the ``rebuffer`` chain above. Sign-off read, against run 20's full run:

.. code-block:: text

                                                      run 20            run 21
   setup, func, slow corner                           +0.320 ns         +0.035 ns
   setup, shift, slow corner                          met               -10.038 ns, 1 endpoint
   hold, worst                                        +0.058 ns         +0.062 ns
   slew over the limit, slow corner                   10 pins           10 pins
   capacitance over the limit, slow / typical         7 / 1 pins        1 / 0 pins
   SRAM pins among them                               11                0
   clock pin slew at typical                          373 ps, 11 pins   198 ps, 7 pins

The shift-mode miss is the output path from ``u_rdf.mem[6][122]_reg``, the last flop of chain 15 as the bands by data pins leave the placement, to ``scan_out[15]``; why that path misses by 10 ns has not been read yet. The option stays off by default until that miss and the ``rebuffer`` chain are understood.

Cells are counted without buffers and ties, as the size check counts them. The records:

- :doc:`run01_first_synthesis`: cell count and the choice of ``LANES``.
- :doc:`run03_first_placement`: the long paths of the first placement and the RTL changes that followed.
- :doc:`run07_area_mapping`: area against delay mapping in synthesis.
- :doc:`run08_starting_utilization`: the core sized for 52% at the start, and the scan enable tree.
- :doc:`run10_clock_tree`: the SRAM clocks, the read register enable and the tree depth (runs 10 to 12).
- :doc:`run13_row_channels`: the congested row SRAM channels and the routing adjustments.
- :doc:`run14_routed`: the first routed design, its trial sign-off, and the ECO stage.
- :doc:`run15_signoff`: the full sign-off of run 15 and the own checks.
- :doc:`run16_eco`: the reworked ECO, its sign-off and own checks, and the clean-checkout rebuild.
- :doc:`run18_eco_size`: the second ECO round on the extracted wires, its sign-off figures and own checks.
- :doc:`run20_clean_rebuild`: ``make signoff`` from a clean checkout with the second ECO round on scaled parasitics, its sign-off and own checks.
- :doc:`run22_closure`: bands by data pins, clock gates split at the tree stage and scaled extraction in every stage, through ``make signoff``: clocks and setup closed, skew 0.582 ns, electrical 1 pin open.
- :doc:`run23_signoff`: the third ECO round and the sign-off Liberty from the tree on, through ``make signoff``: ``SIGNOFF PASS``, correlation within 0.5 ps, own clock tree check 11 ps over its skew limit; the release run.
- :doc:`run24_signoff`: a leaf buffer for each lone register of the tree, through ``make signoff``: ``SIGNOFF PASS`` and every own check passing (``clk_core`` skew 0.441 ns); the release run, release 1.1.
- :doc:`run26_tree_power`: the workload's power at the tree stage (runs 25 to 28): clock buffers sized to their loads, dummy loads left out, and the clock gating of idle registers; ``run25_power_cts.txt``, ``run27_power_cts.txt`` and ``run28_power_cts.txt`` are the summaries of ``scripts/stage_power.sh``.
- :doc:`run29_tree_probe`: the tree builder's delay buffers and gated leaves on run 28's tree, and the clean-up that flow/cts.tcl took from it; ``run29_power_cts.txt`` (93.6 mW) and ``run29_clock_cts.txt`` are run 29's tree stage.
- :doc:`run30_tree_experiments`: run 29's gated tree after detailed routing (``clk_core`` 3.214 ns and 0.819 ns of skew), its causes, and tree variants judged at global route.
- ``run32_signoff.txt`` and ``run32_own_checks.txt``: run 32, ``make signoff`` of 0e3d655: sign-off fails on ``electrical`` only (two split clock buffers drive 16 pins, limit 8), power 91.0 mW, setup +0.042 ns, hold +0.046 ns; own clock tree check skew 0.610 ns, four-state reset fails on the synthesized and final netlists.
- :doc:`run31_tree_distance_crossings`: the trunk's buffer distance and strength, and the repair of clock nets that go round the row SRAMs, judged at global route on run 29's placement.
- ``run32_power_breakdown.txt`` and ``run32_extra_drc.txt``: run 32's sign-off power by class (scripts/power/signoff_breakdown.py) and the kit's extra DRC rules on its GDS (862 rules, 0 markers, 64 minutes).
- ``run34_signoff.txt``, ``run34_release.txt``, ``run34_own_checks.txt``, ``run34_power_breakdown.txt``, ``run34_worst_paths.txt``, ``run34_cell_list.txt`` and ``run34_final.png``: run 34, ``make signoff`` in a clean clone of 2df2109 with the third ECO round and later stages from d9f1a9a (the working tree moved while the second round ran): sign-off fails only ``slack`` (one hold path, -3.9 ps at the fast corner), power 90.9 mW, setup +0.181 ns; every own check passes (``clk_core`` 2.176 ns, skew 0.558 ns, four-state reset on both netlists). Before the third round the own check read 0.687 ns of skew after detailed routing and 0.740 ns after the first round; the third round's stepwise sizing took two drive-4 leaves to drive 8 (0.801 to 0.551 ns on its scaled extraction).
- ``run35_signoff.txt``, ``run35_own_checks.txt`` and ``run35_worst_paths.txt``: run 35, the second and third ECO rounds and every later stage of 33a261d, whose clock steps moved from the third round to the second (flow/eco_clock_steps.tcl), on 6 threads, on run 34's first-round database (copied with run 34's earlier stages; the clean build of 33a261d wrote the same ``5_3_eco.odb``, byte for byte), then ``make signoff``'s sign-off run and own checks. Not a clean build of one commit. ``SIGNOFF PASS`` (28 passed): hold +0.0487 ns (functional, fast corner; run 34 -0.0039 ns), setup +0.183 ns, power 90.912 mW; every own check passes (``clk_core`` insertion 2.198 ns, skew 0.580 ns; SRAM leads 0.054 to 0.159 ns; hold cells 1.05%). The second round's clock steps read 0.777 ns of skew on the first round's scaled extraction and 0.552 ns after two drive-4 leaves went to drive 8; once that round had routed them, the third round read 0.603 ns on its scaled extraction, and the own check 0.579 ns on the second round's extraction and 0.580 ns on the final database.
- :doc:`run36_signoff`: release 1.2, ``make signoff`` in a clean clone of 7c23ddc (flow of 33a261d) and the release run on the same build: ``SIGNOFF PASS`` in both (28 and 29 passed), every own check passing, power 90.912 mW, setup +0.183 ns, hold +0.048 ns (shift, fast; functional +0.049 ns), ``clk_core`` insertion 2.198 ns and skew 0.580 ns, every figure equal to run 35's; ``run36_signoff.txt``, ``run36_release.txt``, ``run36_own_checks.txt``, ``run36_worst_paths.txt``, ``run36_power_breakdown.txt``, ``run36_clock_*.txt``, ``run36_views_readback.txt``, ``run36_cell_list.txt``, ``run36_extra_drc.txt`` and ``run36_final.png``.
- ``run37_power_breakdown.txt``: run 37, ``make final`` in a clean clone of 3ebd8ed (release 1.1, 8 threads) and sign-off's ``power`` check on it, at 153.72 mW as in run 24: release 1.1's power by class from sign-off's per-instance report, the baseline of release 1.2's power work.
- :doc:`run38_signoff`: release 1.3, ``make signoff`` of 5d113ab (stages up to the first ECO round built in the same clone at aaef869, with the same inputs) and the release run: the Norm-6 residual row and early-stopping picture fixes, the own clock tree check at sign-off's slow-corner capacitance, and the ECO rounds' sizing of early clock subtrees. ``SIGNOFF PASS`` (28 passed), power 91.501 mW, setup +0.0156 ns, hold +0.0498 ns; ``clk_core`` insertion 2.502 ns and skew 0.551 ns (0.698 ns on the routed tree before the ECO rounds); the own clock tree check fails on ``row0``'s lead (-0.006 ns); ``run38_signoff.txt``, ``run38_release.txt``, ``run38_own_checks.txt``, ``run38_worst_paths.txt``, ``run38_clock_*.txt``, ``run38_cell_list.txt``, ``run38_views_readback.txt``, ``run38_route_clock_tree.txt``, ``run38_route_clock_steps.txt`` and ``run38_final.png``, which ``final.png`` and ``final_zoom.png`` show.

``run09_place_worst.txt`` lists the worst paths of run 9 and ``place.png`` is its layout. ``run15_worst_paths.txt``, ``run15_clock_tree.txt`` and ``run15_own_checks.txt`` are excerpts of the reports of run 15, and ``run16_worst_paths.txt``, ``run16_clock_tree.txt``, ``run16_own_checks.txt`` and ``run16_signoff.txt`` those of run 16. ``run20_worst_paths.txt``, ``run20_clock_tree.txt``, ``run20_own_checks.txt`` and ``run20_signoff.txt`` are those of run 20. ``run22_signoff.txt``, ``run22_own_checks.txt``, ``run22_clock_slow.txt``, ``run22_views_readback.txt`` and ``run22_cell_list.txt`` are those of run 22, and ``run23_signoff.txt``, ``run23_own_checks.txt``, ``run23_release.txt``, ``run23_clock_*.txt``, ``run23_views_readback.txt`` and ``run23_cell_list.txt`` those of run 23, and ``run24_signoff.txt``, ``run24_own_checks.txt``, ``run24_release.txt``, ``run24_clock_*.txt``, ``run24_views_readback.txt`` and ``run24_cell_list.txt`` those of run 24. ``run16_clean_rebuild.txt`` compares a clean checkout's checkpoints with the main build's, and ``own_check_faults.txt`` shows each physical check failing on a damaged database.
