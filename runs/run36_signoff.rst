Run 36: release 1.2, make signoff of 7c23ddc
============================================

Run 36 ran ``make signoff`` in a clean clone of commit 7c23ddc with ``build/`` linked to an empty folder, on 8 threads for every stage (``FLOW_THREADS``), in one go from synthesis to the own checks, then ``signoff run signoff/vdec.toml --release --out build/signoff/release`` on the same build, once the sign-off run of ``make signoff`` had given its verdict. The flow of 7c23ddc is that of 33a261d (the second ECO round sizes the clock stages above the latest ``clk_core`` pins and buffers clock nets over the fanout limit, doc/flow.rst, section Second ECO round); the commits from 33a261d to 7c23ddc change records and documents only. The RTL is that of 2df2109: release 1.1's frozen RTL with the clock gating of doc/clock_gating.rst and the reset of the reference fetcher's request word.

Stage times (UTC, 2026-12-24, from the checkpoints' dates): start 01:16:22, synthesis 01:17, floorplan 01:17, placement 01:19, clock tree 01:22, global route 01:27, detailed route 02:24 (58 min), first ECO round 03:37 (73 min), second 05:09 (92 min), third 06:20 (71 min), final database 06:20, GDS 06:22, views 06:28, sign-off run to 06:51, own checks to 06:56, release run from 06:51 to 07:12. Until 05:14 the machine (15 cores) also built run 37 (release 1.1 again, at low priority), and from 06:23 it ran the kit's extra DRC rules on this build's GDS, so the rounds took longer than run 24's 43 minutes.

Results by class
----------------

.. code-block:: text

                                            release 1.1, run 24          release 1.2, run 36
   sign-off verdict (make signoff)          SIGNOFF PASS, 28 passed      SIGNOFF PASS, 28 passed
   release run                              SIGNOFF PASS, 29 passed      SIGNOFF PASS, 29 passed
   power at the workload, typical           153.7 mW                     90.9 mW
   setup, sign-off, func slow               +0.077 ns                    +0.183 ns
   hold, sign-off, func fast                +0.034 ns                    +0.049 ns
   hold, sign-off, shift fast               +0.050 ns                    +0.048 ns
   flow final setup / hold                  +0.077 / +0.034 ns           +0.183 / +0.049 ns (slow setup, fast hold)
   clk_core pins, buffers, gates            14,256, 4,420, 406           14,256, 3,680, 762
   clk_core insertion / skew, routed        2.421 / 0.441 ns             2.198 / 0.580 ns
   clk_fab pins, buffers, gates             1,548, 295, 0                1,548, 461, 128
   clk_fab insertion / skew, routed         1.383 / 0.059 ns             1.719 / 0.365 ns
   SRAM lead over earliest interface flop   0.049 to 0.121 ns            0.054 to 0.159 ns
   hold cells                               0.75% (971 cells)            1.05% (1,360 cells)
   clock pin slew, typical                  39.5 ps (limit 150)          68.1 ps
   IR drop VDD / VSS                        0.349 / 0.377%               0.349 / 0.392%
   die area                                 5,094,540 um2                5,097,203 um2
   DRC main deck / LVS                      0 / clean                    0 / clean

The clock figures are scripts/check_clock_tree.tcl's (late, slow corner, 5% derate, extracted wires); buffers count every buffer and inverter on the clock nets, dummy loads and delay buffers included, and gates the clock gates with their copies. ``run36_clock_slow.txt``, ``_typ.txt`` and ``_fast.txt`` give the arrivals at each corner without derates.

Power by class
--------------

Sign-off's per-instance power (``power/instances.tsv``) summed by scripts/power/signoff_breakdown.py into the project's classes, before and after. Release 1.1's figures come from run 37, ``make final`` in a clean clone of 3ebd8ed on 8 threads and sign-off's ``power`` check on it, which read 153.72 mW as run 24 did (``run37_power_breakdown.txt``). Release 1.2's come from this build (``run36_power_breakdown.txt``). The workload is the same locked bench run in both.

.. code-block:: text

                                             release 1.1, run 37    release 1.2, run 36
   class                                     cells           mW     cells           mW
   clock tree buffers and inverters          4,677       63.349     4,101       26.475
   lone-leaf buffers (clkbuf_lone_*)            37        0.664        40        0.216
   SRAM clock delay buffers (clkdelay_*)         1        0.003         0        0.000
   clock gates                                 406        1.408       890        2.771
   clock network (buffers and gates)         5,121       65.424     5,031       29.461
   flops behind a clock gate                 6,943       13.058    13,850       19.579
   flops directly on the tree                8,853       44.348     1,946       10.536
   logic                                   104,337       18.357   105,399       18.804
   SRAMs                                         8       12.532         8       12.532
   total                                   312,502      153.720   313,586       90.912

The clock network falls from 65.4 to 29.5 mW and the flops from 57.4 to 30.1 mW: 6,907 more flops sit behind a clock gate, and the tree reaches the free-running flops through fewer and smaller buffers. Logic (18.4 to 18.8 mW) and the SRAMs (12.5 mW) stay as they were. Cell counts here take every cell on the clock nets, both clocks together, so they differ from the own check's count by clock in the table above.

Verdicts
--------

``make signoff`` ended ``SIGNOFF PASS`` (28 passed; lock, frozen, rebuilt, levels, faults and record not applicable) and exited without error: every own check passed (cells, clock tree, hold cells, floorplan, scan shift through all 16 chains with 3,072 bits and no mismatch, four-state reset on the synthesized and final netlists). Every figure of the sign-off run equals run 35's (power 90.912 mW, setup +0.183 ns, hold +0.047992 ns, 94,455 synthesized cells, die 5,097,203 um2), and so do the own checks' figures and the four surviving mutants, as the flow repeats at a fixed thread count. The release run on the same build ended ``SIGNOFF PASS`` (29 passed, ``record`` among them, which holds its figures to those that ``make signoff`` wrote to runs/signoff.csv; lock not applicable in the clone, which has no locked limits beside it; ``signoff lock`` passes in the repository), and its worst paths and the integration notes' tables read the same figures as the full run. signoff/pending is empty.

The kit's extra DRC rules (signoff/vdec_extra_drc.toml, ``signoff run signoff/vdec_extra_drc.toml --only drc -j 5 --out build/signoff/extra_drc``) started on this build's GDS at 06:23, beside the sign-off and release runs. By 07:35 five of their six parts had ended with no marker (93 rules), and the first part (179 rules from NW.a on) had run 66 minutes without ending; the run was then stopped (``run36_extra_drc.txt``).

Left as they are: ``clk_core`` skew is 20 ps under its limit, with the latest pins on ``row0.wdata`` registers behind the clock gate copy ``u_ovl.u_low_cg.u_icg_split4``. Four mutants survive (doc/clock_gating.rst, section Surviving mutants). The density rules were not run, and no metal fill is drawn.

``run36_signoff.txt``, ``run36_release.txt`` and ``run36_own_checks.txt`` are the log excerpts, ``run36_worst_paths.txt`` the worst setup and hold path of each mode from the release run (scripts/worst_paths.py), ``run36_power_breakdown.txt`` sign-off's power by class (scripts/power/signoff_breakdown.py), ``run36_cell_list.txt`` the cell list report, ``run36_views_readback.txt`` the views' read-back, and ``run36_final.png`` the layout. ``doc/release/`` holds the integration notes' tables, written by ``scripts/integration_tables.py`` from this build and its release run. This build is release 1.2.
