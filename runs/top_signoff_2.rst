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

Sign-off of top-route-10
------------------------

The whole sign-off ran on ``top-route-10`` with the pending list of ``top-route-7``. Every check passed on the design, and the four that failed did so only because their pending rows no longer had anything under them. The one open item was DRC::

    FAIL  lvs          ... fail pending/shorts: nothing fails under the pending row lzhc_top:lvs:shorts: remove the row
    FAIL  electrical   ... fail pending/slew/*: nothing fails under the pending row lzhc_top:electrical:slew/*: remove the row
    FAIL  ir           ... fail pending/drop/VDD: nothing fails under the pending row lzhc_top:ir:drop/VDD: remove the row
    FAIL  routing      ... fail pending/shorts: nothing fails under the pending row lzhc_top:routing:shorts: remove the row
    OPEN  drc          ... fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (239.55, 106.25) in lzhc_top
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.13167 hold_slack_ns=0.00702 ... power_mw=201.52 ... synth_cells=30227

Both V0.M1.AUX.3 markers, this one and that of ``top-route-7``, sit on an M1 pin of a cell (an OR2x2 and an OAI21x1) where the router ran a 36 nm M1 wire of its own between two M1-M2 vias of the same net, over the pin and its V0::

    _21540_ NEW M1 ( 239553 106227 ) ( * 106245 )
    _21540_ NEW M1 ( 239553 106245 ) ( * 106263 )
    _21540_ NEW M1 ( 239553 106227 ) VIA12
    _21540_ NEW M1 ( 239553 106263 ) VIA12

The merged M1 is then wider than the V0 below it, which the rule forbids. The router does not know the V0 layer. The top's router calls now start at M2 (``ROUTER_BOTTOM_LAYER``), so the top's wires reach M1 pins only by vias. The partition was routed with M1 wires too, and its sign-off DRC drew 39 of its 192 windows and found no such marker, but the other windows are unchecked.

The project's clock check on ``top-route-10`` read a flat skew of 100.7 ps at SS against 100 ps, from the partitions' earliest flop (417.4 ps) to output buffer RAM 0 (518.0 ps). Three SRAMs were clocked after every flop of the top (508.5 to 511.6 ps against 501.1 ps in the flow), each behind its own BUFx8. The ECO now upsizes such a buffer to BUFx12f, which took 14 ps off RAM 0 in a trial.

Sign-off of top-route-11
------------------------

``top-route-11`` is ``top-route-10``'s global route, routed again with the router starting at M2 and finished by the ECO with the SRAM clock round. The router left no marker, and the routed top holds no M1 wire of the router. The ECO upsized the clock buffers of three SRAMs (output buffer RAM 0 and staging RAMs 2 and 3), which the flow then put at 477.9 to 498.3 ps against the flops' 455.6 to 502.0 ps at SS.

With the four stale rows taken off the pending list, the whole sign-off passed (``signoff_lzhc_top.txt`` beside this record)::

    PASS  mutants      2 of 2 items passed, 957 s
    PASS  lvs          7 of 7 items passed, 1128 s
    PASS  electrical   13 of 13 items passed, 1875 s
    PASS  slack        36 of 36 items passed, 1885 s
    PASS  ir           2 of 2 items passed, 2630 s
    PASS  routing      6 of 6 items passed, 3331 s
    PASS  drc          3 of 3 items passed, 3750 s
    SIGNOFF PASS lzhc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-7``
     - ``top-route-11``
   * - setup slack, ``func``, SS / TT / FF
     - +54.1 / +247.6 / +340.5 ps
     - +135.6 / +278.6 / +359.0 ps
   * - hold slack, ``func``, SS / TT / FF
     - +25.8 / +14.2 / +7.9 ps
     - +26.0 / +13.7 / +7.2 ps
   * - shift mode, setup / hold (worst corner)
     - +1,043 / +7.9 ps
     - +1,045 / +7.2 ps
   * - IR drop, VDD / VSS
     - 1.78% / passed
     - 1.13% / 1.16%
   * - worst slew
     - 0.327 ns (over)
     - 0.254 ns
   * - router and sign-off shorts
     - 4 (VSS into the partitions)
     - 0
   * - DRC markers in the drawn windows
     - 1 (V0.M1.AUX.3)
     - 0 in 303 of 1,512 windows
   * - mutants
     - 24 of 30
     - 28 of 30
   * - power (workload, TT)
     - 202.2 mW
     - 201.5 mW
   * - cells of the top after synthesis
     - 28,712
     - 30,227

The DRC deck runs on a drawn 303 of the 1,512 windows, so most of the top's area is not checked by it. The mutant draw changed with the RTL; survivors 20 and 28 are those of the record "Top mutant check", which are believed unreachable from the ports but not proved so.

Clean rebuild
-------------

The signed-off databases were built on this machine stage by stage with the committed scripts, the partition in the last session and the top here. ``make gds-lzhc_top`` from a clean clone of ``e1eb014`` then rebuilt both levels to GDS in 1,281 s. The partition came out with the same 28,314 cells and 4,415.5 um2 as the signed-off one, but its flow slack differed by up to 1.8 ps (setup 70.2 against 71.5 ps at SS), so its views and the whole top that follows them differ from ours. That top ended its ECO with a hold slack of -0.7 ps at FF, left by its setup round. The ECO now repairs hold again after a setup round (``e8faf19``, which leaves the signed-off runs unchanged since they ran no setup round), and the second clean rebuild ended at::

    SUMMARY design=lzhc_top stage=6_final wns_slow=12.1 hold_slow=23.1 wns_fast=261.5 hold_fast=0.4 tns=0.0 tns_hold=0.0 insertion_slow=461.0 skew_slow=54.5 ... cells=45781
    router violations: 0

Neither clean rebuild was signed off. Its setup slack at SS (12.1 ps in the flow) is below the 25 ps that the frozen design aims to keep for the kit update.
