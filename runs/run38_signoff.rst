Run 38: release 1.3, make signoff of 5d113ab
============================================

Run 38 built the decoding fixes of aaef869 and the clock steps of 5d113ab. It ran in one clean clone with ``build/`` linked to an empty folder, on 8 threads for every stage. ``make detailed_route`` and ``make eco`` ran there on aaef869; the clone was then brought to 5d113ab and ``make signoff`` ran on. Its content stamps found the inputs of every stage up to the first ECO round unchanged (5d113ab changes only the clock steps of the later rounds, the own checks and documents) and rebuilt from the second ECO round on. ``signoff run signoff/vdec.toml --release --out build/signoff/release`` followed on the same build.

Stage times (UTC, 2026-12-24, from the checkpoints' dates): start 17:12, floorplan 17:14, placement 17:16, clock tree 17:20, global route 17:27, detailed route 18:24 (57 min), first ECO round 19:38 (74 min), second 20:59 (81 min), third and final database 22:10 (71 min), GDS 22:12, views and sign-off run to 22:47, own checks to about 22:55. The machine also ran the bench, mutants, CI in a clean clone and the probes below, each on 4 threads or fewer.

Decoding fixes
--------------

The bitplane decoder read 128 flag bits after a row-skip bit of 1 in a Norm-6 residual row with no columns, because its count of 0 wrapped. It now takes that bit as 0. A configuration that loaded while rows 6 and 7 of the last Cr block of a picture that stopped early were still in the overlap unit made the unit tag them as rows of the last macroblock row, so row 7 left as a group of one word. The overlap unit now takes the picture size with row 0 of each macroblock, and the interpolator takes ``rnd`` and ``luma_bilinear`` with each macroblock. The bench's ``edges`` run gained the cases ``narrow_planes`` and ``picture_stop``. On the RTL of 9e545d4 the first faulted at command word 7 (``cmd_fault high with no protocol error``) and the second got ``last 1`` on east word 40 (``expected last 0 data 8b6d7f68838d9174, got last 1 data ad8d876b2f1f1f1f``). On aaef869 both pass. ``make bench`` passed with 28 of 30 and 18 of 20 mutants caught and the same four survivors as release 1.2 (3, 20, 92 and 106).

Clock tree at the slow corner with scaled capacitance
-----------------------------------------------------

The own clock tree check extracted the routed database without the 1.12 scaling of sign-off's slow corner. On this run's routed tree before the ECO rounds (``5_2_route.odb``) the check of 9e545d4 read 0.657 ns of ``clk_core`` skew and the check of a417e43, which scales, read 0.698 ns; both fail there (``run38_route_clock_tree.txt``). The latest pins were ``row0`` read and write registers in the row SRAM channel at 2.53 ns. The earliest were whole branches near the root (``mb`` and ``u_itx`` registers from 1.83 ns) and, once those moved, the SRAM clock pins, which hang on branches above their read leaves. Sizing the latest pins' leaves up slowed the branch above them (each trial read 0.705 to 0.706 ns).

The clock steps of the second and third ECO rounds therefore size the highest buffers of early subtrees down (doc/flow.rst, section Second ECO round). Tried on ``5_2_route.odb`` in a session that wrote nothing, they sized 8 buffers down and read 0.549 ns (``run38_route_clock_steps.txt``). In the flow:

.. code-block:: text

   database, reading (slow corner, capacitance x1.12)          clk_core pins        skew
   5_2_route, own check of a417e43                             1.834 to 2.532 ns    0.698 ns
   second round, on the first round's extraction, before       1.812 to 2.520 ns    0.708 ns
   second round, after its steps (12 buffers sized down)       1.910 to 2.492 ns    0.582 ns
   third round, on the second round's routed extraction        1.935 to 2.483 ns    0.548 ns (no step needed)
   final database, own check                                   1.951 to 2.502 ns    0.551 ns

In the second round every batch was undone and the buffers were kept one at a time. That round's extraction read -0.801 ns of setup before its repair, and a batch moved the worst path by 6 ps, so it missed the rule that setup stays at or above its value before where that is negative. The third round found the skew under its aim of 0.55 ns and sized nothing.

The own check fails on the final database for another reason: ``row0.macro/A_CLK`` (2.139 ns) is clocked 0.006 ns after its earliest interface register (2.133 ns), outside the lead of 0 to 0.25 ns. The routed tree had the same lead before the ECO rounds. The clock steps keep every lead no worse than they find it, so they did not cause it and did not mend it. It stands in signoff/pending under ``check_clock_tree``. Sign-off times the paths at the SRAM pins and passes hold and setup there.

Results
-------

.. code-block:: text

                                            release 1.2, run 36          run 38
   sign-off verdict (make signoff)          SIGNOFF PASS, 28 passed      SIGNOFF PASS, 28 passed
   power at the workload, typical           90.912 mW                    91.501 mW
   setup, sign-off, worst                   +0.183 ns                    +0.0156 ns
   hold, sign-off, worst                    +0.048 ns                    +0.0498 ns
   flow final setup / hold                  +0.183 / +0.049 ns           +0.016 / +0.050 ns (slow setup, fast hold)
   clk_core insertion / skew, own check     2.198 / 0.580 ns (nominal)   2.502 / 0.551 ns (capacitance x1.12)
   SRAM lead over earliest interface flop   0.054 to 0.159 ns            -0.006 to 0.142 ns (row0 misses)
   clk_fab insertion / skew                 1.719 / 0.365 ns             1.732 / 0.316 ns
   hold cells                               1.05% (1,360 cells)          1.18% (1,521 cells)
   synthesized cells                        94,455                       93,749
   die area                                 5,097,203 um2                5,094,500 um2
   utilization after repair                 59.9%                        60.0%

Setup is 0.17 ns thinner than in release 1.2. The first round's extraction read -0.801 ns, the second round's sizing repair brought it to +0.201 ns on placement estimates for its split nets, and its routing took it back to +0.008 ns; the third round repairs no setup.

The release run on the same build (``-j 6``) ended ``SIGNOFF PASS`` (29 passed, ``record`` among them, which holds its figures to those that ``make signoff`` wrote to runs/signoff.csv; lock not applicable in the clone), with the same worst paths (``run38_worst_paths.txt``). ``make signoff`` exited with an error, because the own clock tree check failed; every other own check passed (cells, hold cells 1.18%, floorplan and scan targets, scan shift through all 16 chains, four-state reset on both netlists). The integration notes' tables in ``doc/release/`` were written by ``scripts/integration_tables.py`` from this build and the sign-off run of ``make signoff``. The kit's extra DRC rules were not run on this GDS. ``make ci`` in a clean clone of 0b1a8a6 with an empty HOME passed in 8 minutes 29 seconds.

``run38_signoff.txt``, ``run38_release.txt`` and ``run38_own_checks.txt`` are the log excerpts, ``run38_worst_paths.txt`` the worst path of each mode and check from the release run, ``run38_clock_*.txt`` the clock arrivals of each corner, ``run38_cell_list.txt`` the cell list report, ``run38_views_readback.txt`` the views' read-back and ``run38_final.png`` the layout.
