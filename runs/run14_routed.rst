Run 14: first routed design and the ECO
=======================================

Run 13 went on through detailed routing. The router started from 43,321 violations, mostly shorts and spacing on Metal2 (13,107 and 9,133), and ended with none after its later iterations. ``check_antennas`` then found 61 nets over the ratio of 200. On parasitics extracted from the routed database, timing was:

.. code-block:: text

   final: slow setup -1.444 ns hold 0.11 ns
   final: fast setup 2.523 ns hold -0.063 ns

The worst path was a routing detour on the overlap unit's row SRAM write data, a ``sg13g2_nand2_1`` driving 0.31 pF behind a chain of ``sg13g2_buf_1`` fanout buffers:

.. code-block:: text

     4    0.145    0.949    1.030    7.775 ^ _085384_/Y (sg13g2_nand2_1)
     1    0.310    2.899    2.735   10.510 v _085424_/Y (sg13g2_nand2_1)
                   2.912    0.163   10.673 v row2.wdata[24]_reg/D (sg13g2_sdfrbpq_1)
                                    -1.444   slack (VIOLATED)

A trial run of the sign-off command on this database (not the record, its folder was ``build/signoff/pre``) passed ``lock``, ``design``, ``size``, ``bench``, ``structure``, ``placement``, ``grid``, ``coverage``, ``crossings``, ``parasitics``, ``corners``, ``equiv``, ``macros``, ``power``, ``exceptions``, ``constrained``, ``sdc``, ``routing``, ``ir``, ``gatesim`` and ``lvs``, and failed these:

.. code-block:: text

   FAIL  antenna      nets: 61 nets break an antenna rule
   FAIL  electrical   slew/func/slow_1p08V_125C: 145 pins over; capacitance: 132 pins over;
                      fanout: 7 pins over; worst clkbuf_0_u_mc.forward_gclk/X 16 (at most 8)
   FAIL  slack        setup/func/slow_1p08V_125C: -2.1811 ns, 170 of 32198 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.02788 ns, 3 endpoints miss
                      recovery/shift/slow_1p08V_125C: -2.951 ns, core_rst_n to u_cmd.fifo_vec[104]_reg/RESET_B
                      hold/shift/fast_1p32V_m40C: -0.20632 ns, u_rdf.g_wgray_r[1].u_sync.d_reg/Q to
                      u_rdf.g_wgray_r[1].u_sync.stage[0]_reg/D, 103 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 426.47 ps (at most 150), row2.wdata[40]_reg/CLK; 88 pins over

The causes and fixes:

* Slew, capacitance and setup after routing: the repairs at placement and global routing saw shorter wires than the router made. ``flow/eco.tcl`` now repairs slew, capacitance, setup and hold on the extracted parasitics of the routed database, legalizes only the new cells, and routes the touched nets again. Extraction runs in a session of its own (``flow/extract.tcl``), because after ``extract_parasitics`` in the same session the router stopped on wires that it could not read back (DRT-1010 on the SRAM pin nets).
* Fanout on clock nets: the tree builder left the root buffer of seven gated branches driving 16 pins, over the kit's limit of 8, and those leaves had the slow clock edges. The ECO splits each such buffer into two of the same cell, half of the loads each.
* Antennas: the ECO adds diodes after its routing and routes them.
* Recovery in shift: with ``test_mode`` high the raw reset ports reach some 4,000 flops, a tree of about 10 ns. The shift constraints bounded them to one fabric period. The resets are static for a shift period of 40 ns, so they are now bounded to that.
* Hold in shift: every miss was on a synchronizer's first stage or a FIFO word read in the other domain. In shift the two clocks come from one tester clock but their trees are not balanced to each other, and the scan muxes select SCD, so these D pins carry no shift data. The shift constraints now give these paths the bound of the functional mode.
