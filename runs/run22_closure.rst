Run 22: closure changes through make signoff
============================================

Run 22 ran ``make signoff`` in a clean clone with ``build/`` linked to an empty folder, on 8 threads for every stage (``FLOW_THREADS``). The flow was that of commit 8acc585 and its two fixes below, RTL frozen at 89a5844, with bands by data pins (``BAND_PINS=1``), clock gates split at the tree stage, rebuffer chains removed after the tree, scaled extraction in every stage after routing and the second round's electrical listing at 1.2 times sign-off's capacitance. The run stopped twice, and make went on from the changed stage each time, since every stage is stamped by the content of its inputs:

- Global routing crashed (signal 11 in ``GlobalRouter::removeNet``) when ``remove_buffers`` took out 22 rebuffer cells on globally routed nets. Chains are now only counted there (8efe2b3). The floorplan ran again on a comment change and came out bit for bit the same, so placement was not redone.
- The first ECO round stopped in detailed routing with DRT-0073, no access point on the three leaf clock buffers that it had moved. The round no longer moves leaf buffers (85df6ea).

The sign-off run and the own checks ran on commit 4a4bad3, whose later changes touch only the bench, documents and the pending list. Stage times (UTC, 2026-12-21): clock tree 19:56, global route 20:04, detailed route 20:50 (46 min), first ECO round 22:53 (47 min), second round 23:36 (42 min), final, GDS and views 23:42, sign-off to 00:00.

Results by class
----------------

.. code-block:: text

                                             run 20                    run 22
   clk_core skew / insertion, routed final  0.603 / 2.451 ns (fail)   0.582 / 2.529 ns (pass)
   clk_core skew / insertion, tree stage    0.643 / 2.798 ns          0.647 / 2.931 ns (placement estimate)
   SRAM lead over earliest interface flop   -0.033 to 0.121 ns        0.052 to 0.145 ns
   clk_fab skew, routed final               0.372 ns                  0.177 ns
   leaves with registers over 300 um        50                        27 (SRAM clock pins hung above leaves)
   clock pin slew (sign-off clocks)         373 ps at 11 pins         pass
   slew over the limit, slow                10 pins                   0
   capacitance over the limit, slow         7 pins                    1 (input12996/X, 370.7 fF)
   fanout over 8 (sign-off, diodes aside)   0                         0
   SRAM pins over a limit                   11                        0
   setup before the ECO rounds (scaled)     -2.290 ns                 -1.329 ns
   setup, sign-off, func slow               +0.320 ns                 +0.118 ns
   hold, sign-off, worst                    +0.058 ns                 +0.054 ns (shift, fast)
   flow final setup / hold (scaled)         +0.328 / +0.048 (nominal) -0.052 / +0.046 ns
   hold cells                               1.06%                     1.00%
   mutants caught, all / control            29 of 30 / 19 of 20       29 of 30 / 20 of 20

Clock tree. The split made 298 copies of the 108 clock gates (406 in all), and no gated leaf spans more than 300 um; the clocks check passes. At the tree stage the own check still reads 0.647 ns of skew and 2.931 ns of insertion on placement estimates, over the aims of 0.5 and 2.5 ns: the latest sinks are the row SRAMs' band registers, whose leaf buffers hang 500 to 970 um from the buffer above them, and the earliest are the SRAM clock pins of ``bp1`` and ``win1``. Routed, the figures are 0.582 and 2.529 ns.

Electrical. The one miss is the input buffer of ``m_axi_rdata[48]``, a drive-1 cell on a 1.3 mm net to ``u_axi.in_beat[48]_reg``: the second round read 244 fF there (under its listing margin) and then routed the net again round its own changes, to 371 fF. Sign-off's fanout items passed at every corner and mode (worst 8), since it counts fanout without antenna diodes. An earlier reading of this run, taken from the timer's raw fanout report, which counts the diodes, had listed three fanout misses (19, 15 and 9); they are not misses. The row in signoff/pending names the capacitance pin only.

Correlation. The final stage read -0.052 ns of setup and sign-off +0.118 ns: 0.170 ns apart, 2.02% of the period against the 2% asked for. Hold agreed within 0.008 ns.

Verdicts. ``make signoff`` ended ``SIGNOFF FAIL`` with 27 checks passed and only ``electrical`` failed, because its row had been taken out of signoff/pending before the run. With the row put back, ``signoff run --only electrical`` ended open (``run22_signoff.txt``). Own checks: cells, clock tree, hold cells, scan shift and four-state reset pass. The floorplan check failed ``chain_links`` at chains 0 and 13, whose last flops reach ``scan_out`` through a hold delay cell that its trace did not follow; with the trace fixed it passes, and the scan shift simulation had passed on the same netlist. The fixed trace was not run on a damaged database. The release run (``--release``) was not run.
