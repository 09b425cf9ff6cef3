Metal-only ECO of STATUS bit 6
==============================

``make eco-metal`` builds ``STATUS`` bit 6 from spare cells on the routed top of the kit-update ECO, by metal alone, into ``build/lzhc_top_metal_eco``. The spares, taps and repeaters are those of the route plan (record "Route plan of the metal-only ECO"). This record covers the stage's run on the kit-ECO top of a build of ``d870cd4`` with the 490 spares, on the updated kit. The stage's first runs were on a build of ``a420f51``, and their figures are kept where they compare.

The start
---------

The kit ECO of this build mends slew misses net by net, with a strong driver and, on a detour round a RAM, a second buffer at the detour's top (``d3664dc``, ``d870cd4``). It left no slew, load or fanout miss, so the two load pins over 320 ps that the first build's start carried (``load_slew14280/A`` 347.1 ps and ``load_slew17210/A`` 345.2 ps) are gone. From ``build/lzhc_top_eco/logs/6_final.log``::

    kit ECO: 0 ends under the hold margin, 28 slew, load or fanout misses
    kit ECO: 26 nets over the slew limit
    kit ECO: 3 load pins over the slew limit left
    kit ECO: 3 nets over the slew limit on a detour
    kit ECO: 0 load pins over the slew limit left
    kit ECO: 0 slew, load or fanout misses left
    kit ECO changes: 31 of 47049 standard cells (0.07%, limit 4%): 29 added, 0 removed, 2 resized, 0 moved; 0 macros or blocks moved

The stage
---------

The router moves the wires of neighbouring nets and clock trunks as well as those it is given, and neither FIXED wiring nor dont_touch stops it (design review, section "Spare cells and metal-only ECO", finding M3). Over the staging strip M6 is full in places, so a moved neighbour could push a load past the slew limit where no cell is left to repair it, and a moved clock trunk would change insertion. The stage therefore routes only the nets that the fix changes, and checks that nothing else moved. It runs in three sessions:

1. ``flow/metal_eco.tcl`` reads ``build/lzhc_top_eco/6_final.odb`` as the kit ECO reads it and makes the fix (``flow/metal_eco_patch.tcl``). The spare logic and tie nets are dont_touch, so the mark is lifted for each edit and put back. A changed net is one whose pins differ from the start, new nets included. Their wires are removed, and the patched DEF is written with the list of changed nets.
2. ``flow/metal_eco_route.tcl`` reads the patched DEF in a session of its own. Every other net is made special, with its own shapes as special wiring, so that both routers take it as fixed metal. The changed nets are routed alone (``global_route``, then ``detailed_route``), and only their entries are copied from the routed DEF into the patched DEF.
3. ``flow/metal_eco_final.tcl`` reads the spliced DEF and compares the DEF it writes with the start's. Every part but the nets and the via definitions must be equal to the byte (cells with their masters and places, fill, pins, power wiring), no via definition may change, and every net that is not on the list must have exactly the start's entry, connections and wiring. Any difference fails the stage before an output is written. The outputs follow as in the kit ECO, with the router's own check, the antenna check and the extraction.

The GDS is streamed by the kit ECO's rule with the partition's ECO GDS, and ``6_final.png`` shows the changed nets.

Results
-------

From the logs of ``make eco-metal``::

    metal ECO: stall register in cluster outbuf1_east, nor form, 37.0 um of taps and gates
    metal ECO: 3 strong buffers from spare_outbuf1_east_SDFHx1_0 to spare_regs_OAI22x1_0, 257.1 um along x and y
    metal ECO: 8 spare cells used, 19 nets changed, 7 of them new
    metal ECO route: 49253 nets held with 1043014 shapes, 19 nets to route
    metal ECO route: 0 router markers
    metal ECO route: 19 nets spliced into the patched DEF
    metal ECO wiring: 49253 unchanged nets compared, 0 differ; 19 changed nets, 19 of them with new wiring or pins
    router violations: 0

The global route took 18 of the 19 nets (the old inverter's output keeps only its driver), 542 um in all. Its first pass lacked tracks on 38 gcell edges and it ended with none over capacity. The detailed router found 3 spacing faults on M6 in its first pass and 1 in its second, and ended with none, with 493 um of wire. The antenna check found no violation.

The build's logs do not time the steps, so the times below are the gaps between the last outputs of successive steps, which assumes that they ran one after another. The fix step's start was not recorded.

.. list-table::
   :header-rows: 1

   * - step
     - ``a420f51`` (s)
     - ``d870cd4`` (s)
   * - fix and patched DEF
     - 5.6
     - not recorded
   * - scratch route and splice
     - 21.0
     - 16.5
   * - wiring check, outputs, router check and extraction
     - 34.4
     - 28.8
   * - GDS
     - 63.6
     - 41.7
   * - picture
     - 27.7
     - 22.6

Layers
------

The changed nets hold wire on M2 to M7 and vias on V1 to V6, and no other net's wiring changed on any layer. Their wire by layer, before and after (``reports/layers_start.txt`` and ``layers_final.txt``, where before counts the 12 nets of the start):

.. list-table::
   :header-rows: 1

   * - layer
     - before (um)
     - after (um)
   * - M2
     - 21.2
     - 6.3
   * - M3
     - 34.2
     - 5.9
   * - M4
     - 33.9
     - 144.3
   * - M5
     - 14.8
     - 99.6
   * - M6
     - 73.6
     - 240.9
   * - M7
     - 0
     - 4.9

The vias went from 76, 68, 13, 4, 4 and 0 on V1 to V6 to 82, 73, 61, 73, 31 and 16. Most of the new wire crosses the output buffer and RAMs 3 and 2 on M6, the only horizontal layer over them (106.1 um of ``stalled_n_1``). The hop across RAM 2 (``stalled_n_2``) took 58.6 um of M4 in the rows on either side of the RAM and changed tracks over it, which gives it 48.2 um of M6, 21.0 um of M5 and 4.5 um of M7.

Timing
------

``make eco-metal-timing`` times the start and the fixed top alike, on their own extracted wires with the updated kit, in a session for each mode (``func`` with ``scan_en`` held low):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - ``func`` SS
     - 39.8
     - 39.8
     - 32.1
     - 32.1
   * - ``func`` FF
     - 255.9
     - 256.0
     - 11.9
     - 11.9
   * - ``shift`` SS
     - 986.8
     - 986.8
     - 32.1
     - 32.1
   * - ``shift`` FF
     - 1085.8
     - 1085.8
     - 11.9
     - 11.9

No total negative slack in any of them. The worst setup path at SS is ``u_drain.out_bytes[0]`` to its output port, before and after. On the first build the fixed top had 55.0 ps at SS and 12.0 ps at FF in ``func``, so the fix moves the design's figures by at most 0.1 ps on either build, and the difference between the builds lies in their starts.

The changed nets after the fix (``reports/changed_nets_final.rpt``, setup at SS and hold at FF through each net, before from ``changed_nets_start.rpt``):

.. list-table::
   :header-rows: 1

   * - net
     - routed (um)
     - slew at SS (ps)
     - setup (ps)
     - hold (ps)
     - before: routed (um), setup, hold (ps)
   * - ``stalled_terms``, ``stalled_terms_n``
     - 1.6, 1.2
     - 27.8, 22.7
     - 499.8
     - 64.6
     - new
   * - ``stalled_next``
     - 0.8
     - 19.9
     - 260.7
     - 15.6
     - new
   * - ``spare_outbuf1_east_SDFHx1_0_QN_scan``
     - 1.4
     - 50.8
     - 820.0
     - 21.4
     - 1.2, 1059.4, 13.7 (scan path only)
   * - ``stalled_n_1`` to ``stalled_n_3``
     - 113.9, 132.5, 33.9
     - 45.4, 102.0, 17.1
     - 820.0
     - 97.9
     - new
   * - ``status_stalled_read``
     - 13.2
     - 84.6
     - 384.5
     - 62.4
     - new
   * - ``net7233`` (reset)
     - 63.5
     - 29.7
     - 301.1
     - 234.3
     - 58.0, 304.4, 364.6
   * - ``net180`` (``out_valid``)
     - 62.5
     - 51.8
     - 122.4
     - 59.1
     - 60.2, 125.9, 58.4
   * - ``net8769`` (``out_ready``)
     - 13.8
     - 28.1
     - 172.4
     - 15.6
     - 1.3, 184.2, 35.6
   * - ``_29663_`` (``others_n``)
     - 12.4
     - 84.8
     - 384.5
     - 62.4
     - 6.8, 454.3, 51.2
   * - ``_29632_`` (``not_status``)
     - 27.3
     - 149.2
     - 501.8
     - 86.3
     - 26.1, 519.1, 95.1

The run to the bridge and the slews are close to the plan's estimates (820.0 against 823.8 ps, and 102.0 against 99.1 ps on ``stalled_n_2``). The next state came out 54 ps under its estimate (260.7 against 314.4 ps), and its hold at FF 15 ps over it (15.6 against 0.9 ps). Every slew of a changed net is under 150 ps, against the top's own 290 ps limit.

The taps lost 3.3 to 11.8 ps of setup on their existing paths, the most on ``out_ready``'s copy, which gained a 12 um branch to the NOR2. The worst of them keeps 122.4 ps. Hold through ``net7233`` and ``net8769`` is now set by the new path into the spare flop (234.3 and 15.6 ps). The read word's bit 6 now passes the OAI22 instead of the inverter, which costs 69.8 ps on ``others_n`` and leaves 384.5 ps.

Logic
-----

We traced each input of the spare cells back through buffers and inverters in ``6_final.v``. The second NOR2 takes ``out_ready`` from the port through its input buffer and three buffers (two of them hold buffers). The first NOR2 takes the QN of ``u_drain.out_valid`` through one buffer, and the QN of ``u_reset.core_rst_n`` through nine buffers and two inverters. So the spare flop's data is ``core_rst_n & out_valid & !out_ready``. The OAI22 takes ``others_n`` (``AND3x1 _50008_``) on A1 and A2, ``not_status`` (``OR5x1 _49977_``) on B1 and the flop's QN through the three ``BUFx12f`` on B2, and drives the D of ``u_reg_bridge.reply_data[6]``. The flop keeps its clock, scan enable and scan input. This was a reading of the connections. On the first build the cones were also evaluated for every value of the nets at their edges, and that was not repeated here.

.. image:: metal_eco_route.png

The picture covers the same area as the plan's. It shows the changed nets as routed and the eight spares. From the east, ``stalled_n_1`` leaves the flop's cluster and runs straight on one M6 track across output buffer RAMs 1 and 0 and staging RAM 3 to the buffer west of RAM 3. ``stalled_n_2`` goes on west and steps up and down over RAM 2 where it changes tracks, then runs through the formatter's gap to the third buffer, and ``stalled_n_3`` drops to the read gate by the register bridge. The taps of the reset and ``out_valid`` still cross output buffer RAM 1 as in the start, the reset's on another track, since the stage routes every changed net again from end to end.

Seen to fail
------------

``make eco-metal-fault`` was run on the first build (``a420f51``). The stage's scripts have not changed since, and it was not run again on this build. It moves one straight wire of ``clknet_0_clk_core``, a net the fix does not touch, by one M7 track in a copy of the spliced DEF (``tests/faults/eco_def.py --move-wire``) and runs the last session on it. The session failed with exit status 1, named the net and wrote no output (``metal_eco_fault.txt``)::

    metal ECO wiring: 49062 unchanged nets compared, 1 differ; 20 changed nets, 20 of them with new wiring or pins
    metal ECO wiring: net clknet_0_clk_core differs from the start
    metal ECO wiring: 1 unchanged nets have other wiring than at the start

Sign-off
--------

The full sign-off of the metal-only ECO configuration on this build is reported in the record "Closing the spared top". This record claims no sign-off result of its own.

On the first build the sign-off command's frozen check alone (``--only frozen``), with the ``[frozen]`` table of the metal ECO's configuration in a configuration of our own under ``build/``, passed 6 of 6 items with ``nets_rerouted`` 20 and no cell added, removed, resized or moved. It was not run on its own on this build.

Open
----

- The fixed top's slew, capacitance and fanout were read here only on the changed nets. Every other net keeps the start's cells and wiring, and the start has no miss, but the whole check is sign-off's.
- The scan shift and four-state runs were not run on the new netlist for this record.
- The stage ran once on this build. On the first build it was run twice, and both runs gave the same bytes of every output (6_final.def, .v, .spef and .gds).
- Timing rests on the typical-only SRAM views and on our own extraction, so it is an estimate until sign-off.
