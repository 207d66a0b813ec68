Run 10 to 12: clock tree
========================

The first tree (run 10) was built on the placement of run 9 with the SRAM clock pins left on ``clk_core``. The tree builder put the eight SRAMs and the 108 clock gates on one macro tree and balanced it against the register tree with chains of delay buffers, so the SRAMs were clocked late instead of ahead of their read registers. The worst path after repair was the row SRAM read:

.. code-block:: text

   3.344 ^ delaybuf_46_clk_core/X (sg13g2_buf_16)
   3.357 ^ row1.macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
  10.243 ^ row1.macro/A_DOUT[44] (RM_IHPSG13_1P_512x64_c2_bm_bist)
  10.703 v _131885_/Y (sg13g2_nand2_2)
  11.138 ^ _131886_/Y (sg13g2_o21ai_1)
  11.386 ^ row1.rdata[44]_reg/CLK, after 19 buffers of the register tree
  -0.599   slack (VIOLATED)

Three causes showed in the path. The SRAM clock arrived 0.39 ns after its read register, the read register had a load-enable multiplexer (0.6 ns) between the macro and its D pin, and the trunk had a repeater every 100 um, so that the register tree was 19 buffers deep.

The fixes were these:

* The SRAM wrappers load the read register every cycle. The macro changes ``A_DOUT`` only on a read (the kit's model holds it otherwise), so the enable served no function. The floorplan finds the read registers by the macro's output nets, because flattening had named the window read registers after the interpolator's port and left them out of the bands.
* ``flow/cts.tcl`` takes the SRAM clock pins off the net before the tree is built, then hangs each one a buffer above the leaf that clocks most of its read registers, and moves it further up while any of its interface registers is clocked first.
* Repeaters every 200 um, and clock wires on Metal3 to Metal5, estimated as Metal4.

Run 11 tried the SRAM hook and the repeater distance on the placement of run 9. Run 12 is the full change, from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 10
     - Run 11
     - Run 12
   * - ``clk_core`` insertion, latest pin (ns)
     - 3.536
     - 2.900
     - 3.072
   * - ``clk_core`` skew (ns)
     - 0.574
     - 0.592
     - 0.897
   * - SRAM lead over first interface flop (ns)
     - -0.197 to -0.002
     - -0.056 to 0.126
     - 0.051 to 0.399
   * - Setup WNS after repair, slow (ns)
     - -0.599
     - not repaired
     - -0.081
   * - Hold WNS after repair, fast (ns)
     - 0.037
     - not repaired
     - 0.033
   * - Hold buffers
     - 1,354
     - not repaired
     - 460

The insertion, skew and lead figures are those of ``scripts/check_clock_tree.tcl``: late arrivals at the slow corner with the 5% derate, on parasitics estimated from placement with the platform's clock wire resistance. Those estimates are not the routed figures. In run 12 the latest pins are the read and input registers of the row SRAMs in the channels of the south-east column, and ``row0`` is clocked 0.40 ns ahead of its first interface flop, over the 0.25 ns that the plan allows.
