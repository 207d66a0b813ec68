Run 30: the gated tree after routing, and tree variants judged at global route
==============================================================================

Run 29 is ``make signoff`` of b83e7cc (the gated register transfer level with the tree clean-up of flow/trim_delay_buffers.tcl) in a clean clone on 8 threads. Its tree stage read ``clk_core`` 3.111 ns latest and 0.468 ns skew on the placement estimate (run29_clock_cts.txt). The own clock tree check on its detailed-routed database (``5_2_route.odb`` with its extraction, before the ECO rounds) reads far worse:

.. code-block:: text

   clk_core, slow corner, extracted       min ns  mean ns  max ns  skew ns   SRAM leads
   run 29 tree stage (estimate)           2.644   2.944    3.111   0.468     0.059 to 0.142
   run 29 routed, before the ECO rounds   2.395   2.636    3.214   0.819     -0.081 (row2) to 0.152

The latest pins are the ``row0`` interface registers (3.214 ns), and ``row2.macro`` is clocked 0.081 ns after its earliest interface register (the ECO stage's own measure reads 0.104 ns). In release 1.1 routing took 0.46 ns off the tree stage's estimate; here the latest pin rose by 0.10 ns and the earliest fell by 0.25 ns. Read from the routed database with its extraction (``report_checks -format full_clock_expanded`` and the arc delay of every clock buffer):

- Every register on the free-running clock is clocked through five ``sg13g2_buf_16`` delay buffers in series at the root (``delaybuf_181`` to ``_185``, 0.55 ns). The builder splits ``clk_core`` into a register tree (``clkbuf_regs_0_clk_core``) and a tree of the clock gates (``clkbuf_0_clk_core``) and delays the first to balance the second. The removal of flow/trim_delay_buffers.tcl keeps them, since removing them would clock every free register 0.55 ns earlier than the gated ones.
- The slowest clock buffers are ``sg13g2_buf_4`` leaves of 8 registers in the channels of the row SRAMs (0.31 to 0.36 ns a leaf, against 0.15 to 0.2 ns elsewhere; the leaf above ``row0.addr_q[0]_reg`` took 0.51 ns to its pin). The placement estimate does not see their wires' detours.
- ``row2.macro`` hangs on the branch net ``clknet_6_44__leaf_clk_core_regs``, and its own pin wire took 0.133 ns.

Tree variants were then built from run 29's placement in folders of their own (4 threads): the tree stage as in flow/cts.tcl with one change, the own check on the placement estimate, and for two of them the flow's global route with the arrivals read in the same session on the global-route parasitics (slow corner, derated, every register and SRAM clock pin):

.. code-block:: text

   clk_core                                  tree stage (estimate)        global route
                                             max ns  skew ns  buffers     max ns  skew ns  slowest pins
   e0: as b83e7cc (run 29's tree)            3.111   0.468    3,820       3.678   1.034    row0 registers
   e1: branches sg13g2_buf_16                2.991   0.455    3,806       not run
   e2: builder's own buffers (buf_16 all)    2.874   0.494    3,774       3.449   1.107    row2 registers

At global route e0 reads 0.46 ns more insertion and 0.22 ns more skew than run 29 routed, but it shows the same place: the row SRAMs' registers and clock pins (``row0.macro`` 3.04 ns and ``row2.macro`` 3.16 ns at global route in e0, against 2.70 to 2.75 ns for the other six SRAMs). Stronger buffers lower the insertion on the estimate but not the spread, which comes from the channels of the row SRAMs and from the delay buffers at the register tree's root. None of the variants went into the flow. The tree needs the row channels' leaves clustered along the channel and driven from its mouth, and the gated and free trees balanced without the root delay chain; that work is open.
