M6 over the staging RAMs
========================

The four staging RAMs (``fakeram7_256x256``) stand in the strip under the partitions. Their LEF obstructs M1 to M4, and M5 and M7 run north to south, so M6 is the only layer on which a wire can run east or west across a RAM. ``top-route-11`` routed clean, but its global route gave M6 no reserve, and the records did not show why it closed where ``top-route-8`` and ``top-route-9a`` to ``9d`` left markers at the east edge of RAM 2. The kit-update ECO will route nets there again. We wrote a check of M6 over the RAMs, measured ``top-route-11`` with it, and changed the strip until every global-route cell over a RAM stays at or below 85% of its free tracks.

The check
---------

``make check-m6-demand`` reads a global route (``M6_GLOBAL_ROUTE``, by default ``build/lzhc_top/6_1_global_route.odb``) and ``make check-m6-demand-routed`` a routed database (``M6_ROUTED``, by default ``build/lzhc_top/6_final.odb``). ``make m6-demand`` runs these and the ECO top's (section "The ECO top"). All run ``checks/m6_demand.tcl`` in the place-and-route tool and judge against ``M6_LIMIT`` (85).

- The cells are the router's own gcells, 0.57 um square with 8 or 9 M6 tracks, taken over a RAM where their centre lies over it.
- A cell's capacity is its M6 tracks less those that a strap or an obstruction closes, that is, within half a wire and the spacing that the strap's width asks for (0.072 um beside a 0.288 um strap in the LEF's spacing table, against 0.032 um between wires).
- A cell's usage is the number of tracks that cross its east edge: guides of the global route, where a wire of the clock tree's non-default rule takes three tracks, or routed M6 wires, merged along each track.
- The wires that cross the edge nearest each RAM's middle are also counted by net group. Each net is traced through buffers and inverters to its first other driver and its last loads. The groups are matched in order on the net's name, its driver and its loads, and the check prints the patterns: clock, the staging write word, the read chains (the RAMs' output registers, the kept chain nets and the drain and formatter data registers), the partition loads, sequences, controls (RAM address and enable pins and other partition pins), scan, and other.

The router saves each gcell's track count and usage in the database. That usage is the east edge's, and it takes in blocked tracks and the reserve of the layer's adjustment, so it cannot be read as wires against free tracks. The congestion report lists only overflowed edges, so it shows no cell at 89%. The check therefore counts tracks and guides itself and requires them to give the router's own figures in every cell: on ``top-route-11`` all 34,398 cells over the RAMs agree, and a database where they do not fails the check. Usage from routed wires is not held to the router's figures, because the detailed router does not keep to gcells.

The check failed as it must on ``top-route-11``'s global route, and on the new strip with ``M6_LIMIT=75``::

    FAIL m6 demand over the staging RAMs (guides): RAM 0 has 1317 cells over 85%, highest 100.0%; RAM 1 has 3314 cells over 85%, highest 100.0%; RAM 2 has 3509 cells over 85%, highest 100.0%; RAM 3 has 1199 cells over 85%, highest 100.0%
    FAIL m6 demand over the staging RAMs (guides): RAM 0 has 1724 cells over 75%, highest 83.3%; RAM 1 has 1123 cells over 75%, highest 83.3%; RAM 2 has 1717 cells over 75%, highest 83.3%

Each run takes about 3 s.

top-route-11
------------

The global route of ``top-route-11`` is that of ``top-route-10``. Wires across the middle of each RAM, by group:

.. list-table::
   :header-rows: 1

   * - RAM
     - write
     - read chains
     - clock
     - controls
     - other
     - tracks used of free
     - densest 4 um band
   * - 0
     - 258
     - 263
     - 8
     - 5
     - 14
     - 564 of 1,169 (48.2%)
     - 43 of 49, y 0 to 4 um
   * - 1
     - 256
     - 515
     - 4
     - 16
     - 26
     - 823 of 1,169 (70.4%)
     - 44 of 49, y 0 to 4 um
   * - 2
     - 256
     - 514
     - 5
     - 8
     - 113
     - 904 of 1,169 (77.3%)
     - 57 of 63, y 4.6 to 8.6 um
   * - 3
     - 0
     - 1
     - 12
     - 1
     - 355
     - 393 of 1,169 (33.6%)
     - 47 of 53, y 10.8 to 14.8 um

Partition loads and sequences are 1 or 0 on every RAM, and scan is folded into other. The placer puts the formatter in the gap between RAMs 1 and 2, while the output buffer stands at the east end, so over RAM 2 the other wires are mostly the formatter's beats on their way to the output buffer. Over RAM 3 they are the output buffer's read words and the same beats. Every RAM has cells at 100%, and 1,199 to 3,509 cells over 85%. On the routed database the counts across the middle are the same within 3 wires (550, 820, 895 and 367), and 1,013 to 3,593 cells per RAM are over 85%.

Why top-route-11 closed
-----------------------

``top-strip-0`` takes the synthesis of the frozen RTL through the committed flow to global route. It gives exactly ``top-route-9a``'s figures (127.7 ps setup at SS, 8.5 ps hold at FF), so it stands for the global route of the runs that left markers. Against ``top-route-10``'s global route, from which ``top-route-11`` was routed:

.. list-table::
   :header-rows: 1

   * - RAM 2
     - ``top-strip-0`` (frozen RTL)
     - ``top-route-10`` (RTL 2823316)
   * - tracks across the middle
     - 916 of 1,169
     - 904 of 1,169
   * - densest 4 um band across the middle
     - 62 of 63
     - 57 of 63
   * - bottom 4 um at the east edge (x 385.3 um)
     - 48 of 49
     - 42 of 49
   * - bottom 8 um at the east edge
     - 107 of 111
     - 96 of 111
   * - die area above 100% (router's estimate)
     - 3.8%
     - 3.9%

The markers of ``top-route-8`` and ``9a`` to ``9d`` lay at the east edge of RAM 2 at y 3.4 to 4.1 um. With the read chain of 2823316 in place of one selection at the east end, the bottom 4 um there went from one free track to seven, while the count across the middle hardly moved. That is why ``top-route-11`` closed. The margin was local, and with no reserve on M6 any change of the netlist could fill those rows again. Note that the groups follow the names of the revised RTL, so on the frozen RTL most read-word wires count as other.

The strip
---------

We first gave M6 the same 15% reserve as the partition (``ROUTE_ADJUSTMENTS``). The router then keeps a cell of *n* free tracks to the whole part of 0.85 *n*, which is the 85% rule, but it never keeps back a cell's last free track. Where the straps leave a gcell row over a RAM a single free track, that cell filled, so those rows (nine in all) are now closed to the global route over the RAMs. The router leaves the first gcell row and column of a region as they are, so each closing region starts one gcell further south and west. With that reserve alone the global route overflowed (``top-strip-1`` and ``2``), because RAMs 1 and 2 each carry two read-chain words and the write word, about 770 tracks of some 910 that the reserve leaves, with the read chains crowded into the rows of the RAMs' read pins.

Two floorplan changes took the load off:

- Staging RAM 1 is mirrored (MY), so its pins face east into the gap before RAM 2, where the formatter, the ends of the read chains and RAM 2's pins already stand. Only RAM 0's read word now crosses RAM 1 (164 read-chain wires, against 515).
- RAMs 1, 2 and 3 stand 5.13, 10.8 and 9.45 um above the south edge, on channels that global placement keeps free of cells. The lowest bits of the words that pass them run there on M2 to M6, and the rows above them are that much lower.

The outline, the partitions' places, the channels and the pin sides are unchanged, and the placed top passes the flow's target check (72 items). The register, reset and scan pins now spread along the south edge from 138.1 to 454.5 um, against 263.4 to 350.8 um before, because a raised RAM no longer bounds their stretch.

.. list-table::
   :header-rows: 1

   * - global route
     - ``top-route-11``
     - ``top-strip-7``
   * - RAM 0: tracks across the middle, highest cell, cells over 85%
     - 564 of 1,169 (48.2%), 100%, 1,317
     - 534 of 1,169 (45.7%), 83.3%, 0
   * - RAM 1
     - 823 of 1,169 (70.4%), 100%, 3,314
     - 522 of 1,174 (44.5%), 83.3%, 0
   * - RAM 2
     - 904 of 1,169 (77.3%), 100%, 3,509
     - 633 of 1,174 (53.9%), 83.3%, 0
   * - RAM 3
     - 393 of 1,169 (33.6%), 100%, 1,199
     - 269 of 1,169 (23.0%), 66.7%, 0
   * - densest 4 um band across RAM 2
     - 57 of 63
     - 39 of 50
   * - die area above 100%, tightest spot (router's estimate)
     - 3.9%, 123%
     - 1.0%, 110%
   * - global route overflow, router markers
     - 0, 0
     - 0, 0

From ``top-strip-7``'s check::

    m6 RAM 2 (u_staging.g_macro[2].u_sram.u_macro, x 353.38 to 386.63 um): 629 wires across x 370.50 um: clock 2, write 256, read 238, load 3, sequence 1, control 5, scan 1, other 123
    m6 RAM 2: highest cell 5 of 6 free tracks (83.3%) at x 353.40 to 353.97, y 94.05 to 94.62 um; 0 cells over 85%
    PASS m6 demand over the staging RAMs (guides): every cell at or below 85%, highest RAM 0 83.3%, RAM 1 83.3%, RAM 2 83.3%, RAM 3 66.7%

Each run went from the floorplan to global route in our own build, on the synthesized netlist of 2823316 and the signed-off partition's views. What was tried:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
   * - ``top-strip-1``
     - 15% reserve on M6
     - 14 overflow; 135 cells of a single free track full over RAM 2
   * - ``top-strip-2``
     - and single-track rows closed
     - 46 overflow (20 after the incremental route), on RAMs 0 to 2
   * - ``top-strip-3``
     - reserve, all staging RAMs mirrored top to bottom (MX)
     - 7 to 31% across the RAMs, 71 overflow in the band above them
   * - ``top-strip-4``
     - reserve, formatter, drain and output buffer logic held east of RAM 3
     - 20,000 overflow, -343 ps setup
   * - ``top-strip-5``
     - as ``top-strip-2``, RAM 1 mirrored
     - 13 overflow at the west edge of RAM 2
   * - ``top-strip-6``
     - and channels of 5.13, 8.1 and 8.1 um
     - 12 overflow
   * - ``top-strip-7``
     - channels of 5.13, 10.8 and 9.45 um
     - clean
   * - ``top-strip-8`` to ``10``
     - channels under RAMs 2 and 3 of 9.45 and 8.1, 12.15 and 8.1, 10.8 and 8.1 um
     - 2, 2 and 1 overflow
   * - ``top-strip-11``
     - ``top-strip-7`` with the south pins held to their old stretch
     - 3 overflow, one cell over RAM 2 at 88.9%

Timing
------

``top-strip-7`` was routed and taken through the ECO. The flow's summaries:

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-route-10`` and ``11``
     - ``top-strip-7``
   * - global route: setup SS, hold SS, hold FF
     - +138.6, +22.7, +8.0 ps
     - +33.6, +21.1, +8.1 ps
   * - detailed route (router violations)
     - +140.6, +25.3, +7.1 ps (0)
     - +44.7, +16.5, +6.3 ps (0)
   * - ECO
     - +125.5, +25.3, +7.4 ps
     - +25.9, +22.6, +0.4 ps

Every setup figure of ``top-strip-7`` is set by an output port, the worst after the ECO being ``out_data[86]`` behind 13 hold buffers that the flow put in for the slow corner's neighbour shift at FF. That is the output-port pessimism left open in the record "Top: clock tree and routing", and a clean rebuild of the committed flow ended at +12.1 ps (record "Top of the revised RTL: power grid, read chains and sign-off"), so the figure moves with each placement more than with the strip. It still stands at the frozen design's aim of 25 ps only just. The whole flow, floorplan to ECO, took 296 s in our build (placement 27 s, tree 46 s, global route 28 s, detailed route 44 s, ECO 144 s), and gave the same figures on a second run from the committed scripts.

On the closure builds
---------------------

The strip of ``top-strip-7`` was taken onto the closure flow, where the partition is routed from M2 and the partitions' clock pins carry balance buffers (``n4``, a clean clone of ``3e1351a``). The top's netlist is the same, but its placement differs, and the global route overflowed by one track over a cell at RAM 2's east edge (x 385.9, y 15.4 um, capacity 7, usage 8 after the reserve). With RAM 2 raised to 13.5 um it overflowed by one track in each of two cells at the output buffer (x 456.0 and 472.5 um, y 3.4 and 6.3 um). The flow stops at global route on any overflow, so neither went further.

Counting ``top-strip-1`` to ``11`` as the first attempt, these are the second and third. The strip was put back to the layout of ``top-route-11`` for the frozen design, and the target stands in ``signoff/pending`` as ``lzhc_top_m6_demand``. On the closure build ``n3`` (the strip of ``top-route-11``, RTL 2823316) the check reads::

    m6 RAM 0: across the middle 566 tracks used of 1169 free (48.4%)
    m6 RAM 1: across the middle 851 tracks used of 1169 free (72.8%)
    m6 RAM 2: across the middle 958 tracks used of 1169 free (82.0%)
    m6 RAM 3: across the middle 426 tracks used of 1169 free (36.4%)
    FAIL m6 demand over the staging RAMs (guides): RAM 0 has 1394 cells over 85%, highest 100.0%; RAM 1 has 3539 cells over 85%, highest 100.0%; RAM 2 has 4580 cells over 85%, highest 100.0%; RAM 3 has 1091 cells over 85%, highest 100.0%

The best figure stays that of ``top-strip-7``, 83.3% at most, on a top that this record describes but that was not signed off. The cause is the same in every run: M6 is the only horizontal layer over the RAMs, and the two read-chain words and the write word that cross RAMs 1 and 2 take most of it.

The ECO top
-----------

The 85% figure is an aim of the closure review, not a target of the specification. Since ``35d378b`` it runs as ``make m6-demand``, apart from ``make checks``, on the frozen top and on the ECO top, and ``make signoff`` prints its result apart from the verdicts. The row stays in ``signoff/pending``.

The ECO's incremental routes start from the loaded database, and the grid that they save does not hold the usage of the nets that they did not route: the count and the router's figures differed in 15,953 cells of the ECO top's final database, and in 21,991 after one more incremental route on it, and the check refused both. ``checks/m6_global_route.tcl`` routes a final database globally once more, whole, with the global route stage's settings, and ``make check-m6-demand-eco`` reads that for the ECO top, ``make check-m6-demand-final`` for the frozen top. In the clean run of ``35d378b`` (record "Release 1.0.1"), giving the tracks used across each RAM's middle and the cells over 85%:

.. list-table::
   :header-rows: 1

   * - source
     - RAM 0
     - RAM 1
     - RAM 2
     - RAM 3
   * - frozen top, the flow's global route
     - 48.4%, 1,394
     - 72.8%, 3,539
     - 82.0%, 4,580
     - 36.4%, 1,091
   * - frozen top, final database routed again
     - 48.5%, 1,288
     - 72.6%, 3,385
     - 82.1%, 4,710
     - 36.5%, 1,276
   * - ECO top, final database routed again
     - 48.4%, 1,340
     - 72.7%, 3,384
     - 81.1%, 3,983
     - 36.6%, 1,087
   * - frozen top, routed wires
     - 47.4%, 1,384
     - 71.9%, 3,319
     - 79.7%, 4,132
     - 34.4%, 939
   * - ECO top, routed wires
     - 47.4%, 1,366
     - 71.8%, 3,256
     - 79.7%, 4,045
     - 34.4%, 936

The kit ECO did not raise M6 demand over the strip. Its wires cross each RAM's middle on the same number of tracks but for RAM 1 (two read-chain wires fewer), and fewer of its cells are over 85%. Every source still has cells at 100% over every RAM.

Open
----

- The margin is thin. Neighbouring channel heights and the old pin stretch left 1 to 3 tracks of overflow, so a change of the netlist can bring overflow back. The flow then stops at global route instead of filling cells.
- The ECO top is counted on a global route made for the check, not on the ECO's own incremental routes, whose saved grid the check cannot confirm.
- In the routed database of ``top-strip-7`` the detailed router packs wires more tightly than the global route, and 58 to 675 cells per RAM count over 85% (against 1,013 to 3,593 on ``top-route-11``). The aim is judged at global route.
- ``top-strip-7`` was not signed off: no DRC, LVS, IR drop or sign-off timing was run on it, and its timing rests on the typical-only SRAM views, so it is an estimate.
- The aim is missed on the frozen and the ECO top, and the miss stands in ``signoff/pending``.
