Top of the revised RTL: power grid, read chains and sign-off
===========================================================

The whole sign-off of ``top-route-7`` (record "Top sign-off") left the top with VSS shorts into the partitions, 1.78% of IR drop on VDD, one slew pin and a DRC marker. The top was then built again from its floorplan, first on the frozen RTL with a new power grid, and at last on the two RTL changes of the plan's section "RTL freeze" (``top-route-10``).

VSS shorts into the partitions
------------------------------

Routing and LVS both reported VSS against the M6 obstruction of each partition at y = 192.24 um. A probe of the power wiring found 136 core-grid M6 straps of the top inside the partitions' outlines, some running 25 um in::

    VSS M6 u_part0 0.0 192.096 46.172 192.384 shape=STRIPE
    VSS M6 u_part0 0.0 183.456 67.772 183.744 shape=STRIPE

The partition's abstract blocks only the shapes that it holds, and the grid generator cut the core straps only at those shapes, so they ran on between them and ended on an M6-M7 via. One of them met a partition wire that the abstract does not show. The partitions' own grid now has a halo of 1 um, which cuts the core grid at their outlines. No top M5 or M6 strap is left inside a partition, and the partition grid lands 1,470 M6-M7 vias on each partition's pins.

IR drop
-------

The drop was judged in a load-only estimate of our own (the partitions at 40.69 mW each, the SRAMs at 3 mW, the bump points of the sign-off configuration, no standard-cell load), which read 1.63% on ``top-route-7`` against sign-off's 1.78%. The drop sits at the partitions, so the path from the bumps into them was widened:

.. list-table::
   :header-rows: 1

   * - grid
     - estimate
   * - as on ``top-route-7``
     - 1.63%
   * - M9 straps 4 um wide instead of 1.6 um
     - 1.36%
   * - M7 over the partitions at 5.4 um instead of 10.8 um
     - 1.24%
   * - both (kept)
     - 1.00%

The M9 straps keep their centres under the bumps. M7 over a partition carries no signal, because global routing gives the top no capacity there.

Slew
----

Sign-off read 0.327 ns on the input of a load buffer of the ECO, which the flow's own extraction had under the cells' 0.32 ns. The ECO now repairs the top to 290 ps, and it repairs again whatever slew misses setup repair leaves.

Routing over staging RAM 2
--------------------------

On the frozen RTL the new grid routed as ``top-route-8`` had, with markers at the east edge of staging RAM 2, where M6 is the only horizontal layer::

    Violations left: 3 Cut Spacing on V6, 1 Short on M6.
      2 at ( 385.15 3.36 ) - ( 385.82 4.10 ): more nets than tracks
    Cure: fewer wires over blocks (most over u_staging.g_macro\[2\].u_sram.u_macro)

About 900 wires cross the middle of that RAM on M6, with up to 55 in a 4 um band at its bottom, against some 56 free tracks there. Of these, 257 are the write word on its way to RAM 3, and most of the rest are the read words of RAMs 0 to 2 on their way to the drain and formatter registers. What we tried:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``top-route-9a``
     - new power grid only
     - 4 router markers at the same place
   * - ``top-route-9b``
     - the staging RAMs on a grid of their own with half the M6 straps
     - 68 markers at the RAM's east edge, where its straps met the core's at other heights; reverted
   * - ``top-route-9c``
     - global-route capacity over the staging RAMs cut on M6 by 35%, then by 12%
     - global-route overflow of 1,020 and 654 tracks; the buses have no other way past the RAMs; not kept
   * - ``top-route-9d``
     - a second detailed-route call from the first one's wires
     - 3 markers at the same place; the call is kept, as it costs nothing on a clean route
   * - ``top-route-10``
     - RTL changes: the read words reach the drain and formatter through a chain with one kept step beside each staging RAM, and the formatter's ``best`` is reset
     - 0 router markers, in 80 s of detailed routing

On ``top-route-10`` the M6 count across RAM 2 is 901, against 905 before, so the chain has not lowered the M6 load over that RAM, and we have not shown why this route closed where the earlier ones did not. The margin over staging RAM 2 is small, and a change in the top's netlist can bring the markers back.

ECO
---

The ECO's hold round added buffers on 22 hold ends and repaired 71 slew misses under the new limit. The router's incremental pass on the 1,156 touched nets then left 2,271 markers, nearly all M1 spacing at the cells of the round. The marker round routed the 7,891 nets at those markers again and left none::

    ECO hold_1: 1156 nets to route again
    ECO hold_1: 1 shorts left, not extracted
    ECO markers_1: 7891 nets to route again
    ECO: 0 nets at router markers
    SUMMARY design=lzhc_top stage=6_final wns_slow=124.7 hold_slow=24.7 wns_fast=301.3 hold_fast=4.0 tns=0.0 ...

.. image:: lzhc_top_route.png
