Floorplan
=========

The block is a flat 3:2 rectangle with its long sides north and south. The eight SRAMs stand along three edges of the core with their pin edges toward the logic, because each blocks Metal1 to Metal4 and has all of its signal pins on one edge. The data flow sets the rest: the DSP stream enters at the centre of the west edge, the AXI port at the north edge between the two window SRAMs, and the sample stream leaves at the east edge beside the overlap unit and its row SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Macros
     - Orientation
     - Place
   * - ``win0``, ``win1``
     - R0, pins south
     - Along the north edge, ``win1`` in the north-east corner, ``win0`` west of it with the AXI gap between them.
   * - ``row0``, ``row1``, ``row2``
     - MX, pins north
     - A column in the south-east corner, ``row0`` at the bottom, with 140 um channels between them.
   * - ``bp0``, ``bp1``, ``bp2``
     - MX, pins north
     - Along the south edge from the south-west corner, 30 um apart.

The units are placed by the tools, pulled by their connections: the interpolator along the pin edges of ``win0`` and ``win1``, the fabric half of the fetch below the AXI gap, the transform at the centre, the overlap unit between the row column and ``win1``, the intake at the west pins and the bitplane decoder above the plane SRAMs.

Sizes
-----

The floorplan script sizes the core from the netlist after every flop has been mapped to its scan twin. The starting utilization is 52%, counted as standard cells and macros over the core. The buffers, ties, clock tree and hold cells that placement and the later stages add come on top of it, and the floorplan check holds a repaired database between the start and 70%.

.. math::

   A_\text{core} = \frac{A_\text{cells} + A_\text{macros}}{0.52}, \qquad
   W = \sqrt{1.5\,A_\text{core}}, \qquad H = W / 1.5

The macros take :math:`A_\text{macros}` = 5 x 784.48 x 191.34 + 3 x 236.8 x 191.34 = 886,440 um2. The script rounds the width up to the site (0.48 um) and the height up to the row (3.78 um). The core sits 10 um inside the die on every side (snapped to 10.08 um and 11.34 um by the site and row grid), which leaves room for the pins and the supply straps' ends.

For the netlist of 94,592 cells (15,804 flops, buffers and ties not counted) the script finds these figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Standard cells after scan mapping
     - 1,714,895 um2
   * - Core area from the formula
     - 5,002,567 um2
   * - Core, rounded to sites and rows
     - 2,739.36 x 1,829.52 um (484 rows)
   * - Die
     - 2,759.52 x 1,852.20 um
   * - Utilization at the start
     - 51.9%

The edges must then hold the macros with room to spare, which gives these bounds:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Edge
     - Demand
     - Bound
   * - North
     - ``win0``, the 350 um AXI gap and ``win1``
     - W > 1,919 um
   * - South
     - Plane SRAMs (770.4 um) and the row column (784.48 um), with the south pins between them
     - W > 1,675 um
   * - East
     - Row column (854.0 um), ``win1`` (191.34 um) and the east pins between them with the halos
     - H > 1,085 um

Halos of 20 um keep the cells off every macro. The rows under a macro and its halo are cut, and a hard placement blockage covers the same area during global placement. The two row channels are 140 um high. The band of ``row0`` or ``row1`` fills the bottom of its channel, and a soft blockage covers the rest of each channel, so that global placement leaves the channel's mouth to the wires that cross it. Every signal of a row SRAM leaves its channel through the west mouth, because the macros above and below block Metal1 to Metal4. With 100 um channels, global routing overflowed by one or two tracks in about 950 cells of the grid at the mouths and above ``row2`` (run 12), so the channels were widened to 140 um.

SRAM interface bands
--------------------

The read path of an SRAM leaves about 0.8 ns after the macro's clock-to-output, so its read-data register, its input registers and its ``sg13g2_dlygate4sd3_1`` cells must stand next to its pins. The floorplan script finds them by their wrapper's instance name (``win0.g_din[12].u_dly``) and the read registers by the macro's output nets, because flattening can name a read register after the net that it drives (``u_mc.win_rdata[126]_reg``). It adds the gate that drives a delay cell where there is one (the enables), and places them in rows just outside the halo along the pin edge, in as few rows as hold them. Inside the row channels this is the bottom of the channel. The band cells are fixed during global placement and legalized with the rest afterwards.

Each cell is meant to stand at the x of its macro pin. The script takes that x from the first of the cell's nets that reaches the macro, and for most registers that net is the clock (the SRAM's clock pin at its centre), a supply (its east end) or a tie net that the SRAM shares (``A_DLY``): of the 290 cells of the ``row0`` band, 149 were placed by the clock pin, 76 by ``VDDARRAY!`` and 63 by ``A_DLY``. The rows are then dealt in that order and pushed apart where they crowd, so that after placement 82 to 100 of the 333 to 347 cells on signal pins of each window and row SRAM stand over 100 um from their pin, up to 367 um (``scripts/band_distance.tcl`` on run 20's ``3_place.odb``). With ``BAND_PINS=1`` only signal nets of at most four pins place a cell, and each row is packed about those pins, cells in order, each cluster of abutting cells at the mean of its cells' wanted positions. In run 21 this brought the farthest cell of a window SRAM from 353 to 69 um and of a row SRAM from 367 to 162 um, and the cells over 100 um from 82 to 100 an SRAM to 0 at the windows and 13 to 39 at the rows (the row SRAMs' address delay cells, all wanted near the address pins at the macro's centre). After detailed routing, before the ECO rounds, run 21 had no SRAM pin over a slew or capacitance limit (run 20: 114 violations at SRAM pins) and read -0.447 ns of setup at the slow corner on the flow's extraction (run 20: -1.444 ns). Through both ECO rounds, sign-off's slack, electrical and clocks checks found no SRAM pin over a limit, but a shift-mode output path to ``scan_out[15]`` 10 ns short. Chain 15, the fabric chain, then ended on a read FIFO storage register (``u_rdf.mem[6][122]_reg``), and the bound of 7.518 ns from that storage to the core clock also covered the path to the ``scan_out`` port, whose output delay in shift mode is 16 ns. The storage bounds now end at the other domain's registers in both modes, and with that the same run met every path in both modes (``signoff run --only slack``, 39 of 39). ``BAND_PINS=1`` has been the default since run 22; ``BAND_PINS=0`` gives the earlier floorplan.

The floorplan log of run 20 gives the bands:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - SRAMs
     - Band cells each
     - Rows
   * - ``win0``, ``win1``
     - 217
     - 4
   * - ``row0``, ``row1``, ``row2``
     - 290, 271, 228
     - 6, 6, 4
   * - ``bp0``, ``bp1``, ``bp2``
     - 137, 64, 64
     - 9, 3, 3

Pins
----

The pin order file ``constraints/vdec.pins`` gives, for each edge, its ports in order: from south to north on the west and east edges, and from west to east on the north and south edges. The floorplan script places each line as one ordered group within the stretch below, signal pins on Metal2 (north and south) and Metal3 (west and east).

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Edge
     - Ports
     - Stretch
   * - West
     - ``cmd_data``, ``cmd_valid``, ``cmd_ready``, ``cmd_err``, ``cmd_fault``
     - 200 um centred on the core's centre line
   * - East
     - ``pix_data``, ``pix_valid``, ``pix_ready``, ``pix_last``
     - From 20 um above ``row2`` to 20 um below ``win1``, at the overlap unit's height
   * - North
     - ``m_axi_ar*``, ``fab_rst_n``, ``clk_fab``, ``m_axi_r*``
     - The AXI gap, from 20 um east of ``win0`` to 20 um west of ``win1``
   * - South
     - ``scan_in``, ``scan_en``, ``core_rst_n``, ``clk_core``, ``test_mode``, ``scan_out``
     - 120 um centred on the core's centre, between the plane SRAMs and the row column

Power grid
----------

Signals are routed on Metal2 to Metal5, and the grid uses Metal1, Metal5, TopMetal1 and TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Layer
     - Straps
     - Role
   * - Metal1
     - 0.44 um rails
     - Follow the cell rows.
   * - Metal5
     - 2.0 um, VDD and VSS every 15 um
     - Run east to west over every SRAM and cross its upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), with vias down to them and up to TopMetal1.
   * - TopMetal1
     - 2.2 um, every 75.6 um
     - Run north to south over the core, with via stacks down to the Metal1 rails.
   * - TopMetal2
     - 2.2 um, every 75.6 um
     - Run east to west to the die edge and form the block's supply pins.

``VDD!`` covers only the bottom 38.8 um of an SRAM (its periphery) and ``VDDARRAY!`` the rest, so the 15 um pitch puts at least two VDD straps over each of them. ``VDD!`` and ``VDDARRAY!`` join the ``VDD`` net and ``VSS!`` the ``VSS`` net. The floorplan stage stops on any supply pin that is on no net and on a grid that ``check_power_grid`` finds broken. The static IR drop is judged at sign-off, with the workload's power.

Clock plan
----------

``clk_core`` enters at the centre of the south edge, about 770 um below the centre of the core, and its trunk runs north to the centre with drive-16 buffers. Below the trunk the leaf clusters have at most 8 sinks, because the Liberty's fanout limit of 8 binds clock nets too. The 108 clock gates stand near the trunk, so that gated branches balance with free ones. Each SRAM's clock pin hangs on the branch that feeds its interface band, up to 0.25 ns earlier than those flops, which leaves 0.35 ns of the 0.6 ns skew limit to the flops. ``clk_fab`` enters in the AXI gap and feeds a small tree under it. The tree is built after placement, so the placement reports use ideal clocks.

Scan chains
-----------

Every flop is mapped to its scan twin in the floorplan stage, because ``scan_replace`` crashes once the power grid is built. After global placement and legalization ``flow/scan_stitch.tcl`` stitches 16 chains. It finds each flop's clock by tracing its clock pin back through the clock gates to a clock port, and shares the chains between the domains so that the longest chain is as short as any split allows, the fabric domain taking the highest indices. Each domain's flops are cut by x into stripes of equal count, and each stripe is stitched as a U, north along its west half and back south along its east half, so that both ends of a chain lie near the scan pins on the south edge. A chain never ends on the first stage of a synchronizer, so such a tail swaps places with the flop before it. ``scan_en`` drives every SCE pin, ``scan_in[k]`` the first SCD pin of chain k, and the last flop of chain k drives ``scan_out[k]``, which the RTL ties low until then. ``build/vdec/chains.txt`` lists every chain, one flop a line with its chain, position and clock.
