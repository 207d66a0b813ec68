Run 15: ECO and the sign-off of record
======================================

Run 15 is run 14's routed database after ``flow/eco.tcl`` and ``flow/final.tcl``, built by make at commit 48432be, with ``signoff run signoff/vdec.toml --record`` into ``build/signoff/vdec`` and ``make own-checks`` beside it.

The ECO split seven gated clock roots that drove 16 pins each, repaired 51 slew, 78 capacitance and 10 fanout misses with 63 buffers, resized 10 cells for setup and added 58 hold buffers, and routed 291 nets again. After that routing the router's first pass left 3,294 violations and its later passes none. Antenna repair then found 83 nets, added 146 diodes and 5 jumpers, and the router cleared its 4,457 new violations again. Timing on the new extraction:

.. code-block:: text

   eco before repair: slow setup -1.444 ns hold 0.11 ns
   eco before repair: fast setup 2.523 ns hold -0.063 ns
   final: slow setup -1.126 ns hold 0.129 ns
   final: fast setup 2.524 ns hold 0.036 ns

The ECO's repair had estimated +0.020 ns. The new worst paths start at the overlap unit's row buffer registers and end at its sample and row SRAM write registers, behind drive-1 flops and buffers that drive routes of 0.2 to 0.3 pF (``run15_worst_paths.txt``). These are the nets that the ECO routed again, so its estimate of a rerouted net is the weak point.

Sign-off
--------

The run's verdict is not known: the run had reported every check but drc, whose extra rules were still running when this record was written, so no report.json, verdict or runs/signoff.csv exists for it. Every other check produced its report. These passed: ``lock``, ``design``, ``size``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``grid``, ``macros``, ``routing``, ``power``, ``ir``, ``corners``, ``parasitics``, ``sdc``, ``constrained`` and ``exceptions``. ``rebuilt`` and ``frozen`` had nothing to judge. The misses, each in ``signoff/pending``:

.. code-block:: text

   FAIL  placement    legal: 5 overlaps and 1 cell off its row, left by the ECO
   FAIL  antenna      nets: 2 nets, ratios 587.23 and 216.03 on Metal3 (at most 200)
   FAIL  electrical   slew/func/slow_1p08V_125C: 75 pins over, worst row2.wdata[17]_reg/D 4.547 ns
                      capacitance/func/slow_1p08V_125C: 106 pins over, worst 430.3 fF (at most 300)
   FAIL  slack        setup/func/slow_1p08V_125C: -1.4538 ns, 129 of 32199 endpoints, 118.6 ns in all
                      hold/shift/fast_1p32V_m40C: -0.000288 ns, scan_in[10] to u_ovl.pix_data[32]_reg/SCD
   FAIL  clocks       slew/func/typ_1p20V_25C: 425.93 ps (at most 150), 88 of 15796 pins
   FAIL  lvs          shorts: 3, at the overlapping cells
   drc (not ended; read from its marker files): 19 markers so far, M1.a 2 and M1.b 7 of the
                      main deck and M1.c1 10 of the extra rules, all at the overlapping cells

Against the trial run on the database before the ECO, the recovery misses in shift, the functional hold misses, the clock fanout misses and 59 of the 61 antenna nets are gone, and the setup miss fell from -2.181 to -1.454 ns. IR drop is 0.38% on VDD and 0.41% on VSS with every TopMetal2 pin as an ideal source.

The own checks, on the same database (``run15_own_checks.txt``, ``run15_clock_tree.txt``):

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Check
     - Result
     - Figures
   * - Cell list
     - PASS
     - 0 instances outside the approved list, 0 drive-16 cells off the clock nets
   * - Clock tree
     - FAIL
     - ``clk_core`` 1.837 to 2.404 ns, skew 0.567 ns (pass); ``row0`` clocked 0.268 ns ahead of its earliest interface register, over 0.25 ns
   * - Hold cells
     - PASS
     - 1,294 cells, 1.01% of the cell area
   * - Floorplan and scan
     - FAIL
     - 1 cell inside an SRAM halo; utilization 59.5%, outline 1.499, every chain link, domain and length pass
   * - Scan shift
     - PASS
     - 16 chains, 3,072 bits, 0 mismatches, on ``final.v``
   * - Four-state reset
     - PASS
     - no unknown control output in 2,700 core and 3,024 fabric cycles, on ``synth.v`` and ``final.v``

The floorplan check first failed ``chain_links`` as well, because it followed a chain back only through buffers and hold repair had put delay cells on some scan links. The check now also follows ``sg13g2_dlygate*`` cells, and the scan shift simulation had already shown every chain intact.

Not checked in this run: the stricter antenna deck of the kit's closing notes, and the views against a reader at the SoC level.
