Run 29 probe: clean-up of the gated tree
========================================

Run 28's tree-stage database (the gated register transfer level 14c6f22, 4 threads) failed the own clock tree check on its placement estimate: ``clk_core`` insertion 3.253 ns and skew 0.614 ns. Its latest register, ``u_ovl.u_pred.g_row[11].entry[15]_reg``, was clocked through eight trunk buffers (1.64 ns), five of the builder's latency-balancing delay buffers (``delaybuf_80`` and ``_82`` to ``_85``, 0.56 ns), a leaf buffer, a gate copy and the gate's two-level subtree of ``sg13g2_buf_16`` (``report_checks -format full_clock_expanded``, slow corner). The builder's log reads ``Balancing latency for clock clk_core: inserted 186 delay buffers`` (205 with ``clk_fab``), and every gated net of exactly 8 registers (141 of them) got three buffers: a root and two leaves.

The probe loaded that database at the slow corner with placement parasitics, applied the procedures of ``flow/trim_delay_buffers.tcl`` and ran ``scripts/check_clock_tree.tcl`` on the result. The SRAM clock pins were already on the tree in this database, so the earliest pin that bounds the delay-buffer removal was an SRAM's (2.639 ns); in the flow the SRAMs are off the tree at that point and the earliest register bounds it.

.. code-block:: text

   clk_core, placement estimate, slow corner     buffers  min ns  max ns  skew ns  SRAM leads
   run 28 tree stage                             4,244    2.639   3.253   0.614    0.066-0.142
   delay buffers removed (121 of 205)            4,138    2.639   3.113   0.474    0.066-0.142
   gated subtrees of <= 8 collapsed (229, 458    3,821    2.639   3.113   0.474    0.066-0.142
     leaves), then delay buffers removed (84)
   as above, and 314 gates hung one level up     3,728    2.558   3.161   0.603    0.066-0.142
     (23 emptied leaves removed)

The second row removes what the builder added on the latest paths; the collapse removes one buffer level from small gated groups and 458 buffers, but leaves the latest pin where it was (then the ``u_itx.u_tp_in`` shift registers behind ``u_cg_shift`` copies, 3.113 ns, still behind two delay buffers that also feed early registers). Hanging gates one level higher moved the gate's load and wire onto the upper net and slowed that net's other sinks: both figures got worse, and it was dropped. The collapse and the removal went into flow/cts.tcl (b83e7cc); the full tree stage of that commit is run 29's record build.
