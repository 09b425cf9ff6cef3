Spare cells at the top: trial at global route
=============================================

The metal-only ECO of release 1.1 builds its fix from spare cells, and the top has none. ``flow/spares.tcl`` puts clusters of spares into the top after the first global placement, and the rest of the placement stage, the clock tree and the global route then run as before. The design review, section "Spare cells and metal-only ECO", asks for strong spare buffers at both ends of every run across a staging RAM or the output buffer (M2), and for no spare cluster where the strip's M6 closure is thin, no global-route overflow and M6 counts at RAM 2 no higher than the frozen top's (M4). We ran the stage as a trial, through global route only, to see what it does to the strip.

The stage is opt-in. ``make SPARES=1 global-route-lzhc_top`` runs it at the top. Without ``SPARES``, or with ``SPARES=0``, the placement skips it, and a stamp in ``build/lzhc_top/settings`` reruns the top's placement whenever the switch changes. The settings stand in the section ``SPARES`` of ``flow/lzhc_top.tcl``, which no frozen stage reads.

The stage
---------

Every cluster holds the same cells, each with its inputs on the cluster's own tie cells:

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - inputs
     - why this one
   * - ``BUFx12f_ASAP7_75t_L``
     - 1
     - low
     - the kit ECO's slew driver, placed first so that it stands nearest the cluster's anchor
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - D low
     - the design's own scan flop (its flops are LVT)
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - low, high
     - the design's gates are mostly RVT
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - low
     -
   * - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - low, high
     -
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
     - the design's most used buffer
   * - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     -
     -

The flops take ``clk_core`` and ``scan_en`` and are placed ahead of the scan stitch, so that they join the core chains, and they are left free of dont_touch, so that the tree builder sees them. The logic, the ties and the tie nets are dont_touch. No spare is a banned cell of the kit update (no SLVT, no AOI333 or OAI333). The cells stand fixed on free sites, with a site either side, through both global placements. After the timing-driven placement the flops are released to the legalizer and to sizing like any other flop.

The clusters are anchored by query on the placed design:

- at both ends of every run across a staging RAM, and across RAM 3 and the output buffer's west half, which stand too close for rows between them, at the RAMs' middle height and 7 um from the edge;
- at the medians of ``u_regs`` and ``u_drain``, and at the middle of the ``in_*`` and ``out_*`` pins;
- every 54 um along the middle of the band above the RAMs;
- in a column just west of the keep-out in the formatter's gap, since that keep-out is as wide as a flop's reach;
- wherever a point of a strip row outside the keep-outs would still lie over 40 um from a spare flop, at the place that reaches the most such points.

The keep-outs are the half of the formatter's gap next to RAM 2 (x 307.4 to 353.4 um, up to the band) and the bottom 8 um of the gaps beside RAMs 2 and 3. RAM 2's west end falls in the first, so its cluster stands in the band just above the RAM's north-west corner (x 354.4, y 87.0 um).

Runs
----

Each run went from the floorplan to global route in our own build, on the synthesis of the committed RTL and the partition's views from the same build, with three threads. ``top-spares-0`` is the frozen flow in that build, and its global route gave exactly the check figures of release 1.0.1 (record "M6 over the staging RAMs", section "The ECO top").

.. list-table::
   :header-rows: 1

   * - run
     - change
     - spares
   * - ``top-spares-0``
     - frozen flow, ``SPARES=0``
     - none
   * - ``top-spares-1``
     - three inverters a cluster, ties placed first
     - 510 in 34 clusters
   * - ``top-spares-2``
     - as 1, band clusters every 60 um
     - 510 in 34 clusters
   * - ``top-spares-3``
     - as 1, the ends beside RAMs 2 and 3 in the band
     - 525 in 35 clusters
   * - ``top-spares-4``
     - committed stage: two inverters, strong buffer first
     - 490 in 35 clusters

From the placement log of ``top-spares-4``::

    spares: keep-out x 307.36 to 353.38, y 0.00 to 86.00 um
    spares: farthest point outside the keep-outs 39.9 um from a spare flop, at x 51.0 y 69.3 um; 0 of 9020 points beyond 40 um
    spares: farthest point in the strip 42.5 um from a spare flop, at x 403.6 y 0.1 um; 33 of 9940 points beyond 40 um
    spares: 490 cells in 35 clusters, 70 flops

The 33 points beyond 40 um all lie in keep-outs, the farthest at the bottom of the gap between RAMs 2 and 3.

Results
-------

Against the frozen flow at global route, after the stage's repair (the flow's summaries, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-spares-0``
     - ``top-spares-4``
   * - cells, of them spares
     - 43,137
     - 43,521, 490
   * - cell area, utilization
     - 6,763.3 um2, 62.0%
     - 6,860.8 um2, 62.0%
   * - setup / hold at SS
     - +134.2 / +26.5
     - +142.2 / +24.0
   * - setup / hold at FF
     - +310.0 / +8.0
     - +311.0 / +8.0
   * - insertion / skew at SS
     - 537.6 / 91.0
     - 519.8 / 67.9
   * - first global route before repair, setup at SS / hold at FF
     - +87.0 / -7.6
     - -7.8 / -13.9
   * - global route overflow markers
     - 0
     - 0
   * - RAM 2 across the middle, cells over 85%
     - 958 of 1,169 (82.0%), 4,580
     - 948 of 1,169 (81.1%), 3,846
   * - RAM 2 west edge (x 353.4 um), bottom 8 um / whole column
     - 104 / 986 of 120 / 1,169
     - 118 / 971 of 120 / 1,169
   * - RAM 2 east edge (x 385.9 um), bottom 8 um / whole column
     - 105 / 954 of 120 / 1,169
     - 120 / 942 of 120 / 1,169
   * - RAM 0, 1 and 3 across the middle, cells over 85%
     - 48.4%, 1,394; 72.8%, 3,539; 36.4%, 1,091
     - 47.9%, 1,276; 73.1%, 3,159; 38.1%, 1,184

The signed-off top has 46,645 placed cells at 62.2% after its ECO stage. The 490 spares are 1.05% of that count and 65.8 um2 of cell area, 0.05 points of utilization. The placed trial passed the flow's target check (72 of 72 items), with 9,480 scan flops on chains of 2,335, 2,335, 2,335 and 2,336 flops against 2,317 and 2,318. After global route, one spare flop had been sized to ``SDFHx2``, all 70 were clocked from leaf buffers of the tree, and no spare stood in a keep-out.

From ``make check-m6-demand`` on ``top-spares-4``::

    m6 RAM 2: 8526 cells; across the middle 948 tracks used of 1169 free (81.1%)
    m6 RAM 2: highest cell 9 of 9 free tracks (100.0%) at x 353.40 to 353.97, y 83.22 to 83.79 um; 3846 cells over 85%
    FAIL m6 demand over the staging RAMs (guides): RAM 0 has 1276 cells over 85%, highest 100.0%; RAM 1 has 3159 cells over 85%, highest 100.0%; RAM 2 has 3846 cells over 85%, highest 100.0%; RAM 3 has 1184 cells over 85%, highest 100.0%

The check fails on the frozen top too, and the aim stays in ``signoff/pending``. What the review asked of the spare stage holds: no overflow, and at RAM 2 fewer tracks across the middle and fewer cells over 85% than the frozen top.

The edge columns
----------------

The check counts whole RAMs, so we also summed the same router cells in the first and last column over RAM 2, in a session that sources the check and reads its tables. The whole columns carry fewer tracks than in the frozen top, but their bottom 8 um, where the markers of the earlier routes lay, lost their free tracks in every trial:

.. list-table::
   :header-rows: 1

   * - run
     - RAM 2 middle, cells over 85%
     - bottom 8 um, west / east edge (of 120)
     - incremental global route
   * - ``top-spares-0``
     - 82.0% (958), 4,580
     - 104 / 105
     - clean
   * - ``top-spares-1``
     - 81.4% (951), 4,132
     - 118 / 120
     - 1,467 overflow, rerouted to 0
   * - ``top-spares-2``
     - 80.6% (942), 3,829
     - 116 / 118
     - clean
   * - ``top-spares-3``
     - 82.0% (959), 3,861
     - 118 / 120
     - 1,302 overflow, rerouted to 0
   * - ``top-spares-4``
     - 81.1% (948), 3,846
     - 118 / 120
     - 390 overflow, rerouted to 0

No spare net crosses those cells. The nets that do are the design's own, moved by a placement that the spares perturb, and moving the clusters beside RAMs 2 and 3 into the band (``top-spares-3``) did not help and put one track more across RAM 2's middle. The frozen top's 15 free tracks there are a property of its placement, not a margin that the floorplan holds, which is what the record "M6 over the staging RAMs" found for the strip trials of the closure flow. The global route has no overflow, but the detailed router may again leave markers at RAM 2's bottom corners.

The worst setup path before repair at global route was the output port ``out_last`` from ``u_drain.out_last`` (-7.8 ps), which the stage's repair then mended. The repair warns that all 70 spare ties hold too many pins, and leaves them so, since they are dont_touch.

Not run
-------

- Detailed routing, the ECO stage, the kit-update ECO and every sign-off check were not run on the trial. Its timing rests on global-route parasitics and the typical-only SRAM views, so it is an estimate.
- The M6 figures come from the global route only. Whether RAM 2's bottom corners route clean is open.
- No route plan of the metal-only fix was made, so M2's check of length, slew and slack on the updated kit is still open, as is the use of the spare flop on a chain by the fix.
- Equivalence, the scan shift simulation and the four-state runs were not run on a netlist with spares.
- The flow's picture of the placed top (``make SPARES=1 place-lzhc_top``) ran, but shows no single cell at its scale. ``spares_trial.png`` shows the placed spares of ``top-spares-4`` alone, drawn from its placement DEF by the viewer with every other standard cell removed from the session.

.. image:: spares_trial.png

Commands
--------

Each make call also set ``PNR`` on its command line, for three threads of the place-and-route tool (``tools/``)::

    make global-route-lzhc_top
    make check-m6-demand
    make SPARES=1 place-lzhc_top global-route-lzhc_top
    make check-m6-demand
    make global-route-lzhc_top

The last call, with the stage off again, reran the top's placement, clock tree and global route, and their databases and the placement DEF were byte for byte those of ``top-spares-0``. The whole build, both levels through global route with the partition's views, took 7 minutes, and each trial about 3.

The edge rows
-------------

Four further attempts went after the bottom rows at RAM 2's edges, each from the floorplan to global route in our own build, on the synthesis of the committed RTL and the partition's views of release 1.0.1. The figures come from ``checks/m6_demand.tcl``, which now prints each RAM's first and last column, summed over the bottom 8 um and over the whole height.

.. list-table::
   :header-rows: 1

   * - run
     - change against ``top-spares-4``
     - bottom 8 um, west / east edge (of 120)
     - global route
   * - ``top-spares-0``
     - frozen flow, no spares
     - 104 / 105
     - clean
   * - ``top-spares-4``
     - none
     - 118 / 120
     - clean
   * - ``top-spares-5``
     - logic spares and ties out of the timing-driven placement, back on their sites after it
     - 113 / 117
     - clean
   * - ``top-spares-6``
     - as 5, with a 50% placement blockage over the bottom 8 um of the gaps beside RAM 2 until legalization
     - 116 / 112
     - clean
   * - ``top-spares-7``
     - a global-route adjustment of M6 over RAM 2's bottom rows (five forms, below)
     - none written
     - 66 to 599 overflow markers

The rows fill from the placement of the design's own cells, and the spares shift that placement a little however they are placed. With the spares out of the timing-driven placement (``top-spares-5``) both edges came 5 and 3 tracks nearer the frozen top, and that form is now the stage in the flow. The blockage of ``top-spares-6`` traded one edge for the other.

The router reserve was the direct way to hold the count down. It failed in every form, always with the same pattern: the first row and the first column of the adjusted region were left with one track each and overflowed, while the rest of the region took the reduction as asked.

.. list-table::
   :header-rows: 1

   * - region over RAM 2 (um from its south-west corner)
     - adjustment
     - overflow markers
   * - bottom 8 um, full width
     - 0.15
     - 72 (column x 352.83 west of the RAM, row y 0)
   * - y 0.6 to 8, 0.1 inside each edge
     - 0.15
     - 72 (column x 353.40, row y 0.57)
   * - same
     - 0.85
     - 599
   * - y 2.9 to 8, on ``top-spares-5``
     - 0.10
     - 67 (column x 353.40, row y 2.85)
   * - y 3.5 to 8, 0.2 inside each edge, on ``top-spares-4`` and ``-5``
     - 0.05
     - 66 on both (column x 353.40, row y 3.42)

A probe of the router's resource report on ``top-spares-6``'s clock-tree database, with no other region set, showed that 0.02 and 0.05 over the last region both took the same 1,048 M6 tracks, about two for each router cell, against the one that 0.05 of nine tracks would give, and 0.10 over a region one column wider took 1,065. We found no setting of the adjustment that keeps one track in each cell.

The aim of no more than the frozen top's tracks at RAM 2's edges is missed: the best form, ``top-spares-5``, leaves 7 and 3 tracks of 120 free in the bottom 8 um, against 16 and 15 in the frozen top. The flow of ``e6b1032`` (the corrected partition abstract and the pins of release 1.0.1, record "Closing the spared top") gives 109 and 112 tracks there at global route, with no overflow, and its detailed router closed those rows without a marker.
