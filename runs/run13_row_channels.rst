Run 13: row channels and routing adjustments
============================================

Global routing of run 12, with the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, had not removed its overflow after 50 extra iterations and began to drop the clock nets' non-default rules. A second global route of the same database with 0.45, 0.30 and 0.10 finished with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          611105        267343           43.75%             0 /  1 / 447
   Metal3          873296        406650           46.56%             1 /  0 /  6
   Metal4          987021        112332           11.38%             0 /  1 / 502
   Metal5         1189730        138915           11.68%             2 /  0 /  5
   Total          3661152        925240           25.27%             3 /  2 / 960

Binned in squares of 200 um, every overflowing grid cell but twelve lay in the south-east corner, between x = 2,400 and 2,800 um and y = 200 and 800 um: the two channels of the row SRAM column and the band above ``row2``. Each row SRAM has its 140 signal pins on the channel side, and every one of its nets leaves the channel through the west mouth, because the macros above and below block Metal1 to Metal4. The overflowing cells list the ``rowN.rdata`` nets, the overlap unit's row buffer nets and the gated clocks of its edge filters.

The channels were widened from 100 to 140 um, which the east edge allows (the column grows from 774 to 854 um against 1,638 um free below ``win1``), and the adjustments of the second try were kept for every stage, the placer's routability included.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Run 13
   * - Global routing overflow
     - 960 (not converged at 0.65, 0.5, 0.15)
     - 0
   * - Setup WNS at placement, ideal clocks (ns)
     - -0.003
     - -0.015
   * - Setup WNS after the tree and repair (ns)
     - -0.081
     - -0.022
   * - Setup WNS after global routing and repair (ns)
     - not run
     - -0.188
