Run 8 and 9: starting utilization and the scan enable tree
==========================================================

Up to run 7 the floorplan sized the core for 52% with the standard cells counted 15% larger, to leave room for the buffers, ties and clock tree that later stages add. That put the start at 47.3%, below the specification's 52% starting utilization. Run 8 counts the cells as they are after scan mapping, so the core shrank from 2,871.84 x 1,916.46 um to 2,739.36 x 1,829.52 um, and the floorplan check now holds a database from before repair to 52% within one point and a repaired one between the start and 70%. Its figure on the run 7 database, 47.3%, fails as it should.

Run 8 then missed the core clock by 0.773 ns on a single path into an SRAM enable:

::

   row2.req_q_reg/Q (sg13g2_sdfrbpq_1)             0.369
   _149613_/Y (sg13g2_inv_2)                       0.524
   _149614_/Y (sg13g2_nor2_1)      slew 30.634     0.634
   row2.u_dly_men/X (sg13g2_dlygate4sd3_1)         8.196
   slack (VIOLATED)                               -0.773

The gate that holds ``A_MEN`` low in scan shift reads ``scan_en`` straight from the port net, which had every scan flop on it and no buffer. The functional constraints hold ``scan_en`` at 0 by case analysis, and repair skips a net that is held constant, so the port net kept its 30 ns slew, and the timer carried it into the gate's output. The net is a real one in shift mode, and the fanout limit of 8 holds there too. The placement script now releases the case analysis of ``scan_en`` and ``test_mode`` while ``repair_design`` runs, and sets it again for timing repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - WNS core (ns)
     - WNS fab (ns)
     - Instances
   * - 8, core sized for 52% at the start
     - -0.773
     - +1.056
     - 116,809
   * - 9, scan enable repaired
     - -0.207
     - +1.044
     - 119,647

The worst paths of run 9 are the row SRAM read data into the wrappers' read registers (``row1.macro/A_DOUT[44]``, -0.207 ns), the macro's slow-corner clock-to-output that the plan names as the limiting path. An SRAM clock up to 0.25 ns ahead of its flops, as the clock plan gives, is meant to close them. The reset tree is built from drive-1 buffers. It meets recovery with 0.93 ns to spare and is to be rebuilt with the clock tree. Hold, the clock tree and routing were not run.
