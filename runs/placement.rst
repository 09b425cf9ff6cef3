First placement of both levels
==============================

Both levels were taken through floorplan, power grid, scan swap, stitching and placement with the flow under ``flow/``. The partition used the netlist synthesized from the RTL of the layout flow's first commit, with ``CONTEXTS`` = 2. The top used the top netlist of the same synthesis and the partition's early abstract, written from this placed partition. Every figure rests on ideal clocks, placement parasitics and the typical-only SRAM views with the specification's derates, so all of them are estimates.

Outlines
--------

The partition's outline follows from its first synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis (13,121 cells)
     - 2,135
   * - growth from the scan swap (3,843 flops to ``SDFH``)
     - 280
   * - taps and end caps (about 2,600)
     - 75
   * - macros (six 256x64, two 128x64)
     - 4,775
   * - total
     - 7,265

At 53% this asks for 13,700 um2 of core. The height is set by the two columns of three 42 um banks with their halos (134 um) plus a band of rows along the south edge for the port registers, which gives 139.32 um (516 rows). The width is then 98.28 um, so the outline is 98.28 x 139.32 um (aspect 1.42). This is narrower than the first estimate of 109 um, because the partition synthesized to half the estimated cell count.

At that width the two head files cannot face each other across the insert, since the rows between each file and its column would fall under 14 um. They stand back to back at the north edge instead, each facing 18 um of rows towards its column, and the insert sits around and below them.

The top is sized from the partition's abstract. Its height holds a partition (139.32 um), a staging RAM (84 um), a band of rows between them and the halos, and its width is twice that. What the four partitions and three channels leave across is split between a west and an east margin. The channels are 11.88 um, because the partitions step on a 0.432 um grid that holds both the sites and the M5 tracks of their pins.

Partition
---------

The partition placed at 53.4% utilization with no overflow in global routing (15.5% of the routing resource used).

::

    worst slack max 47.434
    tns max 0.000
    Total          1282761        199153           15.53%             0 /  0 /  0

The worst path runs from ``u_window.pair_tag[1]`` to ``g_context[0].u_compare.count_limit[2]`` through a ripple of nine full adders (``FAx1``, RVT), 1,062 ps of 1,101 ps. It meets, but it is the first path to watch once the tree adds skew. The next group runs from ``seq_ready`` into ``u_resolver.credit``, which means that input is not registered at the pin.

Top
---

The first top run missed by 240 ps and overflowed 567 gcells on M6. The two causes are separate.

- Every failing setup path starts at a stream port (``out_ready`` into ``u_drain.fifo_count`` and the drain's clock gates, ``in_data`` into ``u_dispatch.pin_data``, ``rst_core_n``). Before the tree the SDC finds no clock arrival, so it adds the neighbours' full 595 ps to every stream budget. ``in_data`` to its pin register has 16 ps left before setup, whatever the layout does. Register-to-register paths meet (2.2 ps in the last run).
- The overflow sits on M6 over and beside staging RAMs 1 and 2. The nets there are the staging read registers (``u_staging.out_word``, four times 256 bits) on their way to the 4:1 selection of ``format_data`` and ``drain_data``. Only M6 crosses a staging RAM horizontally, because the RAM blocks M1 to M4.

We tried three floorplans.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - overflow (gcells)
   * - top-place-1
     - 18 um band above the staging RAMs, M6 straps every 4.32 um, south pins over 120 um of the edge
     - -239.6
     - -4,822
     - 567
   * - top-place-2
     - outline cut to 482.76 x 241.38 (14 um band), M6 straps every 8.64 um, south pins only where no RAM stands, pin-edge blockage
     - -289.3
     - -4,848
     - 2,467
   * - top-place-3
     - 24 um band, 6 um row halo beside every macro in place of the blockage
     - -243.5
     - -4,464
     - 750

The second run showed that the band above the staging RAMs is where M2 and M4 pass them, so narrowing it tripled the overflow. The third run widened the band, which left the outline at 503.28 x 251.64 um, 4% over the first estimate on each side. The blockage of the second run also caught tap cells and was replaced by a wider row halo.

The target check of the third run first failed on chain 20. Its last flop was the first stage of a synchronizer whose D comes through an inverter, which the stitch script had not looked through. The stitch now follows buffers and inverters, and the check passes on both levels.

Open
----

- The top misses the placement target of -59 ps. The port paths need the SDC to count a planned clock arrival before the tree, and the drain's ``out_ready`` logic should be behind a register at the pin, as the plan asks of every port.
- The remaining M6 overflow needs the staging read data to be selected next to each RAM and passed east one word a hop, so that 256 bits rather than up to 1,024 cross each RAM.
- Not run: hold with a built tree, IR drop, routing and DRC. The bump source points of the top's M9 straps are not yet handed to the sign-off configuration.
