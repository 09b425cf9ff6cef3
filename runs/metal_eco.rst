Metal-only ECO of STATUS bit 6
==============================

``make eco-metal`` builds ``STATUS`` bit 6 from spare cells on the routed top of the kit-update ECO, by metal alone, into ``build/lzhc_top_metal_eco``. The spares, taps and repeaters are those of the route plan (record "Route plan of the metal-only ECO"). This record covers the stage's first runs, on the kit-ECO top of a build of ``a420f51`` with the 490 spares, on the updated kit.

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

    metal ECO: stall register in cluster out_edge, nand form, 42.1 um of taps and gates
    metal ECO: 4 strong buffers from spare_out_edge_SDFHx1_0 to spare_regs_OAI22x1_0, 281.2 um along x and y
    metal ECO: 8 spare cells used, 20 nets changed, 7 of them new
    metal ECO route: 49062 nets held with 1045250 shapes, 20 nets to route
    metal ECO route: 0 router markers
    metal ECO route: 20 nets spliced into the patched DEF
    metal ECO wiring: 49062 unchanged nets compared, 0 differ; 20 changed nets, 20 of them with new wiring or pins
    router violations: 0

The global route took 19 of the 20 nets (the old inverter's output keeps only its driver), 713 um in all, and the detailed router ended with no marker. The antenna check found no violation.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - fix and patched DEF
     - 5.6
   * - scratch route and splice
     - 21.0
   * - wiring check, outputs, router check and extraction
     - 34.4
   * - GDS
     - 63.6
   * - picture
     - 27.7

Each layout step ran on four threads. The stage was run twice on the same start, and both runs gave the same bytes of every output (6_final.def, .v, .spef and .gds).

We ran the sign-off command's frozen check alone (``--only frozen``) on the stage's DEF, with the ``[frozen]`` table of the metal ECO's configuration (start ``build/lzhc_top_eco/6_final.def``; keep ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``) in a configuration of our own under ``build/``. It passed 6 of 6 items in 385 s, each with 0 changes:

.. list-table::
   :header-rows: 1

   * - figure
     - stage
     - sign-off
   * - changed nets
     - 20 (13 of the start, 7 new)
     - ``nets_rerouted`` 20
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0

The two counts agree. Sign-off counts the seven new nets and ``_29664_``, which lost its wire with its load, as rerouted, like the stage.

Layers
------

The changed nets hold wire on M2 to M7 and vias on V1 to V6, and no other net's wiring changed on any layer. Their wire by layer, before and after (``reports/layers_start.txt`` and ``layers_final.txt``; before counts the 13 nets of the start):

.. list-table::
   :header-rows: 1

   * - layer
     - before (um)
     - after (um)
   * - M2
     - 21.1
     - 8.6
   * - M3
     - 38.8
     - 10.4
   * - M4
     - 8.0
     - 150.7
   * - M5
     - 14.9
     - 146.7
   * - M6
     - 182.4
     - 342.0
   * - M7
     - 62.4
     - 18.2

Most of the new wire crosses the output buffer and RAMs 2 and 3 on M6, the only horizontal layer over them.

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
     - 55.1
     - 55.0
     - 31.8
     - 31.8
   * - ``func`` FF
     - 285.8
     - 285.4
     - 12.0
     - 12.0
   * - ``shift`` SS
     - 1040.3
     - 1040.3
     - 31.8
     - 31.8
   * - ``shift`` FF
     - 1110.7
     - 1110.7
     - 12.0
     - 12.0

No total negative slack in any of them. The changed nets after the fix (``reports/changed_nets_final.rpt``, setup at SS and hold at FF through each net):

.. list-table::
   :header-rows: 1

   * - net
     - routed (um)
     - slew at SS (ps)
     - setup (ps)
     - hold (ps)
     - before: setup, hold (ps)
   * - ``stalled_terms_n``, ``stalled_next``
     - 1.6, 0.5
     - 53.9, 36.7
     - 144.6
     - 49.8
     - new
   * - ``spare_out_edge_SDFHx1_0_QN_scan``
     - 1.1
     - 50.0
     - 803.5
     - 21.1
     - 1060.5, 13.3 (scan path only)
   * - ``stalled_n_1`` to ``stalled_n_4``
     - 69.7, 87.9, 104.4, 33.9
     - 26.0, 39.1, 76.7, 15.1
     - 803.5
     - 110.1
     - new
   * - ``status_stalled_read``
     - 18.9
     - 83.4
     - 447.4
     - 57.9
     - new
   * - ``_23003_`` (``!out_ready``)
     - 9.3
     - 52.9
     - 142.7
     - 45.9
     - 164.8, 39.4
   * - ``net1257`` (``out_valid``)
     - 110.7
     - 175.1
     - 149.2
     - 69.2
     - 174.7, 56.4
   * - ``net6512`` (reset)
     - 166.5
     - 123.5
     - 282.2
     - 252.5
     - 305.0, 263.4
   * - ``_29663_`` (``others_n``)
     - 15.2
     - 79.5
     - 447.4
     - 57.9
     - 512.9, 47.7
   * - ``_29632_`` (``not_status``)
     - 27.7
     - 146.0
     - 502.6
     - 86.2
     - 520.2, 96.7

The extracted figures are close to the plan's estimates (783 ps on the run to the bridge, 186 ps on the next state, every slew under 90 ps on the new nets). The taps lost 22 to 26 ps on their existing paths, and the worst of them keeps 142.7 ps.

Seen to fail
------------

``make eco-metal-fault`` moves one straight wire of ``clknet_0_clk_core``, a net the fix does not touch, by one M7 track in a copy of the spliced DEF (``tests/faults/eco_def.py --move-wire``) and runs the last session on it. The session failed with exit status 1, named the net and wrote no output (``metal_eco_fault.txt``)::

    metal ECO wiring: 49062 unchanged nets compared, 1 differ; 20 changed nets, 20 of them with new wiring or pins
    metal ECO wiring: net clknet_0_clk_core differs from the start
    metal ECO wiring: 1 unchanged nets have other wiring than at the start

The logic was also read back from ``6_final.v``: the spare flop's data is 1 only for ``out_ready`` low, the ``out_valid`` flop set and the core reset released, and bit 6 of the read word is the old bit ORed with the select of ``STATUS`` and the stored bit, for every value of the nets at the edges of both cones.

.. image:: metal_eco_route.png

Open
----

- The start holds three load pins over the top's own slew limit of 290 ps that the kit ECO left, two of them over the cells' 320 ps (``load_slew14280/A`` 347.1 ps and ``load_slew17210/A`` 345.2 ps, both at the end of a run across RAM 2 from a ``BUFx12f`` that the kit ECO put beside the driver). The fix holds those nets, so they read the same after it (347.1 and 345.2 ps), and the sign-off ``electrical`` check of this database will fail on them, as it will on the kit ECO's. They are the kit ECO's to mend.
- The sign-off configuration of the metal ECO was not run here beyond its frozen check, so equivalence with the patched netlist, DRC, LVS and the electrical and slack checks are still to be read from it. The scan shift and four-state runs were not run on the new netlist.
- The stage has not yet been run on a clean build of the same commit.
- Timing rests on the typical-only SRAM views and on our own extraction, so it is an estimate until sign-off.
