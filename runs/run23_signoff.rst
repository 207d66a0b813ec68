Run 23: third ECO round and the sign-off Liberty, through make signoff
======================================================================

Run 23 ran ``make signoff`` in a clean clone of commit d7963b4 with ``build/`` linked to an empty folder, on 8 threads for every stage (``FLOW_THREADS``), in one go from synthesis to the own checks. RTL is frozen at 89a5844. Two changes against run 22 (flow of 85df6ea):

- A third ECO round (``flow/eco_electrical.tcl``, checkpoint ``5_5_elec``) after the second. It counts fanout on every signal net without antenna diodes and splits each net over 8 by the location of its loads, sizes up or buffers the driver of every pin within 10% of its slew or capacitance limit (at 1.1 times sign-off's capacitance scale), repairs hold, and routes only what it touched.
- Every stage from the tree on reads the standard cell Liberty that sign-off reads (the ORFS platform's copy, revision 0.1.3) instead of the kit's 0.1.4, whose pin capacitance ranges made run 22's final stage read 0.170 ns less setup slack than sign-off. Synthesis and placement keep the kit's copy, so every checkpoint up to ``3_place.odb`` is built as in run 22.

During detailed routing the clone's checkout was moved to 21a1d12, which changes only ``signoff/pending`` (the electrical row taken out) and the flow document; no stage's inputs changed, and the sign-off step read the empty pending list.

Before the run, the third round was tried on run 22's second-round database in a build folder of its own (4 threads, run 22's Liberty): it split 36 nets, sized one driver, buffered two nets and routed 105 nets with 0 violations; with the final stage on its result, ``signoff run --only slack,electrical,clocks`` passed every electrical item (the only failure was the electrical row of signoff/pending, which then covered nothing), setup +0.110 ns, hold +0.058 ns, clocks pass.

Stage times (UTC, 2026-12-22, from the checkpoints' dates): start 01:18:50, synthesis 01:19:46, floorplan 01:20, placement 01:22, clock tree 01:25:52, global route 01:30, detailed route 02:08 (38 min), first ECO round 03:01 (53 min), second round 03:51 (50 min), third round 04:45 (54 min, of which most is the router's first passes over the whole block), final, GDS and views 04:52, sign-off 05:13, own checks 05:19. About 4 hours in all.

Results by class
----------------

.. code-block:: text

                                             run 22                    run 23
   sign-off verdict (make signoff)          FAIL (electrical)         SIGNOFF PASS, 28 passed, 6 not applicable
   setup, sign-off, func slow               +0.118 ns                 +0.123 ns (u_mc.g_hlane[2].tap2[0]_reg to
                                                                        u_mc.g_hlane[1].u_hlane.sum_q[11]_reg)
   hold, sign-off, worst                    +0.054 ns (shift, fast)   +0.047 ns (shift fast, u_rdf.mem[6][122]_reg
                                                                        to scan_out[15]); func fast +0.050 ns
   flow final setup / hold (scaled)         -0.052 / +0.046 ns        +0.123 / +0.050 ns
   setup correlation, flow against sign-off 0.170 ns (2.02%)          0.0004 ns (0.005% of the period)
   capacitance over the limit               1 pin (370.7 fF)          0 (worst SRAM A_DOUT 36.6 of 64 fF)
   slew over the limit                      0 (worst 2.502 of 2.507)  0 (worst 2.405 ns of 2.507)
   fanout over 8, sign-off                  0                         0 (worst 8)
   signal nets over 8 loads, diodes aside   36 (constant test nets)   0 (36 split by the third round)
   clock pin slew, typical                  pass                      67.4 ps (limit 150)
   port register skew, func slow            -                         clk_core 0.124 ns, clk_fab 0.030 ns (limit 0.5)
   clk_core skew / insertion, routed        0.582 / 2.529 ns (pass)   0.611 / 2.473 ns (skew fails by 11 ps)
   clk_core skew / insertion, tree stage    0.647 / 2.931 ns          0.647 / 2.879 ns (placement estimate)
   SRAM lead over earliest interface flop   0.052 to 0.145 ns         0.018 to 0.145 ns
   clk_fab skew, routed                     0.177 ns                  0.169 ns
   hold cells                               1.00%                     0.73% (940 cells)
   IR drop VDD / VSS                        0.345 / 0.373%            0.367 / 0.380%
   power at the workload, typical           153.1 mW                  153.0 mW
   DRC main deck / LVS                      0 / clean                 0 / clean (312,677 instances compared)

Electrical. The third round found the same 36 signal nets over 8 loads as on run 22's database, all of them nets that sign-off's modes hold constant (the test enables of the clock gates and of the scan flops, up to 46 loads), and three pins near a limit, and it split, sized and buffered them (``5_5_elec`` log). Sign-off's electrical check passed every item at every corner and mode. The round read hold at the fast corner of -0.002 ns on the second round's extraction, which the second round's own rerouting had left, and repaired it to +0.050 ns.

Correlation. The final stage read +0.123 ns of setup and +0.050 ns of hold; sign-off read +0.1226 and +0.0505 ns in the functional mode (+0.0474 ns in shift mode, an output hold path that the flow's functional report does not time). With the sign-off Liberty, the flow and sign-off now agree to well within 2% of the period, so the repair margins of the flow document carry over to sign-off as they are.

Clock tree. The own check fails on skew by 11 ps: 0.611 ns against 0.6. The flops alone span 1.974 to 2.473 ns (0.499 ns); the two earliest pins are the clock pins of ``win1`` (1.862 ns) and ``bp1`` (1.868 ns), which the tree stage hangs one buffer above their read registers' leaf and which lead their earliest interface flop by 0.116 and 0.145 ns. Run 22 had the same tree stage and read 0.582 ns routed (its earliest pins were the same two SRAM clocks); why run 23 ends 29 ps wider has not been traced. The latest pins are ``row0``'s band registers (2.473 ns). The cause is the tree stage's rule for SRAM clock pins, which looks at the lead over the SRAM's own registers and not at the block's earliest flop. The fix, not yet made, is to hang an SRAM pin lower where its lead allows, so that no SRAM pin is earlier than the block's earliest flop by more than the skew left. The tree-stage aims of 0.5 and 2.5 ns on estimates were not met either (0.647 and 2.879 ns); -balance_levels and -obstruction_aware had given the same tree on run 22's placement.

Verdicts. ``make signoff`` ended ``SIGNOFF PASS`` (28 passed; lock, frozen, rebuilt, levels, faults and record not applicable) and exited non-zero because the own clock tree check failed; every other own check passed (cells, hold cells, floorplan, scan shift through all 16 chains, four-state reset on the synthesized and final netlists). ``signoff run signoff/vdec.toml --release --out build/signoff/release`` on the same build, after ``make signoff``, ended ``SIGNOFF PASS`` (29 passed, the record figures compared this time; lock, frozen, rebuilt, levels and faults not applicable, lock because the clone has no locked limits beside it). ``run23_signoff.txt`` and ``run23_own_checks.txt`` are the log excerpts, and the release run is in ``run23_release.txt``. This build is release 1.0.
