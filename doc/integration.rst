Integration notes
=================

The controller carries two LZHC match selectors. Each is delivered as the hardened block ``lzhc_top``, a 540 x 270 um rectangle that holds four hardened partitions (``lzhc_part``) and its own top logic. We hand over two designs of it. The frozen design signed off on the original kit, and the ECO design re-closes it on the updated kit. These notes give what chip integration must match around either one.

.. list-table::
   :header-rows: 1

   * - design
     - layout
     - state
   * - frozen
     - both levels built by one ``make signoff`` from a clean checkout of ``179ce18``, release 1.2 (the partition that of releases 1.0 to 1.1, byte for byte)
     - SIGNOFF PASS at both levels
   * - ECO
     - the kit-update ECO of that run, on the updated kit; the design to tape out
     - SIGNOFF PASS at both levels, in the clean run and in a release run (README, section "What is closed and what is open")

Release 1.2
-----------

Release 1.2 mends two faults of the output buffer and lays the top out again. The flow, the floorplan, the pin table and the spare cells are those of release 1.1. Integration sees these changes:

.. list-table::
   :header-rows: 1

   * - item
     - 1.1
     - 1.2
   * - output stream
     - under long output stalls, a block can come out with pages of another block, and the output can stop with blocks in flight (record "Output buffer: pages granted twice and grants during a raw release")
     - every block is complete and correct under any backpressure (interface note, section "Output stream")
   * - registers
     - ``STATUS`` bit 6 reads the output stall in the metal-ECO design only
     - ``STATUS`` bit 6 reads the output stall in the frozen and the kit-ECO design (interface note, section "Registers")
   * - designs handed over
     - frozen, kit-ECO and metal-ECO; the metal-ECO design is the one to tape out
     - frozen and kit-ECO; the kit-ECO design is the one to tape out. The metal-only ECO of 1.1 is not needed, because bit 6 is in the RTL
   * - ports, pins, outline, LEF pins
     -
     - unchanged, from the same pin table
   * - netlists, SPEF, LEF obstructions, Liberty, scan chains
     -
     - regenerated, because the top was placed and routed again. The partition is unchanged. The chain lengths are in section "Scan"

Release 1.1
-----------

Release 1.1 is built by the same flow as 1.0.1 with three changes that integration sees:

.. list-table::
   :header-rows: 1

   * - item
     - 1.0.1
     - 1.1
   * - ports and pins
     - 
     - unchanged: the floorplan places every signal pin at its 1.0.1 place from a table (``flow/lzhc_top_pins.txt``), so the ports, layers, pin shapes, pin order, outline and supply pins are those of 1.0.1. Left to its pin placer, the flow had moved 340 of the 398 pins by up to 6.1 um once the partition's abstract was corrected
   * - registers
     - ``STATUS`` bits 6 to 31 read 0
     - ``STATUS`` bit 6 reads the output stall (``out_valid`` high and ``out_ready`` low, registered each ``clk_core`` cycle, reset 0) in the metal-ECO design; bits 7 to 31 read 0 (interface note, section "Registers"). The frozen and kit-ECO designs of 1.1 still read 0 in bit 6
   * - designs handed over
     - frozen and kit-ECO
     - frozen, kit-ECO and metal-ECO (``make views-metal_eco`` at ``e7c94dc``); the metal-ECO design is the one to tape out
   * - spare cells
     - none
     - 490 in the top, in 35 clusters: ``SDFHx1`` flops on the core clock tree and scan chains with D tied low, NAND2, NOR2, inverters, AOI22, OAI22, ``BUFx2``, ``BUFx12f`` and tie cells (plan, section "Top"). The metal ECO uses 8 of them
   * - netlists, SPEF, LEF obstructions, Liberty
     - 
     - regenerated: the top was placed and routed again with the spares, so every view but the pins differs from 1.0.1. The timing arcs keep their names, and ``STATUS`` reads through the same register port

The spare flops sit on the core chains, so each chain that holds one is longer than in 1.0.1. The chains keep their ports, and a chip-level test program must take the lengths from the 1.1 netlist (section "Scan").

Kit update
----------

The kit update arrived after the RTL freeze and is taken as an ECO. It changes two things:

- These cells are taken out of use: the drive-1 SLVT flops and latches, the SLVT clock gates, and the three-by-three-input AOI and OAI gates (``AOI333``, ``OAI333``) in every Vt.
- Wire capacitance per unit length rises by 10% on M1 to M7, both in the placement estimates and in extraction.

The frozen flow already kept those cells out of use. Its list of cells not to use bars every flop, latch and clock gate outside LVT, and the ``AOI333`` and ``OAI333`` gates in every Vt. Both final netlists of the frozen design hold no banned instance. The ECO therefore had no cell to replace for the ban, and what it closed is the added capacitance. The partition needed no change. At the top, one round of slew repair on the updated kit added 760 buffers and swapped 474 cells for cells of the same or a smaller size (1,234 of 46,645 standard cells, 2.65%), with a strong buffer beside the driver of each net still over the slew limit. No partition, macro, pin or standing cell moved, so the outline, the pins and the LEF are the same for both designs. In release 1.1 the top's kit ECO, on the spared top, changed 14 of its 46,921 standard cells (13 strong drivers and 1 detour buffer for the nets over the slew limit, added one by one), again with no cell, macro or pin moved (clean sign-off run of ``e7c94dc``). In release 1.2 the top's kit ECO added 16 buffers, one for each net over the slew limit, to the 46,103 standard cells of the new top, with no cell removed, resized or moved (clean sign-off run of ``179ce18``).

Hand-off views
--------------

``make views`` writes the views of both designs into ``build/views/frozen`` and ``build/views/eco`` (``make views-frozen`` or ``make views-eco`` for one of them). The views below are those of the clean sign-off run of ``99970e2``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corners
   * - ``lzhc_top.gds``
     - the layout, with the four partitions' GDS merged in
     -
   * - ``lzhc_top.lef``
     - abstract with signal pins, supply pins and obstructions
     -
   * - ``lzhc_top.pins``
     - pin order (section "Pins")
     -
   * - ``lzhc_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the block
     - SS, TT, FF
   * - ``lzhc_top.v``, ``lzhc_part.v``
     - final netlists of both levels, for flat timing
     -
   * - ``lzhc_top.spef``, ``lzhc_part.spef``
     - parasitics of both levels as the flow extracts them
     - all three
   * - ``lzhc_top_func_*.sdc``, ``lzhc_top_shift_*.sdc``
     - constraints of each mode, one file for each corner
     - SS, TT, FF

Each Liberty view is written in a session that holds only its own corner, because with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at chip level. The views are written without the SDC's driving cells, so the clock port's driver is not counted into every arc. ASAP7 has one set of extraction rules, so one SPEF serves all three corners. The ECO's SPEF is extracted with the updated kit's rules, which carry the 10% on M1 to M7.

The SDC stands alone. It sources no helper and computes nothing, and every figure that the committed constraints derive in the session is written out for its corner. The port budgets count from a reference register (``-reference_pin``) whose clock arrival is nearest the mean of the block's registers, and the neighbours' shift (section "Clock") is added to the budgets as a figure. The header of each file gives the corner, the mean arrivals and the shift. The figures come from the delivered netlist and SPEF, whose extraction differs slightly from sign-off's own.

We check the stand-alone SDC against the committed constraints with ``make check-views-sdc``. The top is timed on the delivered netlist and SPEF twice, once under the mode's committed files as sign-off reads them and once under the stand-alone file, at SS and at FF in both modes. Every setup and hold endpoint must keep its slack, and the timer must hold the same constraints. On the views of ``top-route-11`` every endpoint matched exactly (run record "Hand-off views of the frozen design"), and the check runs in every ``make signoff``.

Pins
----

The block's signal pins lie on three edges. Their order is fixed, because the port registers sit next to their pins, and the ECO may not move them. ``lzhc_top.pins`` lists every signal pin with its edge, layer and the centre of its shape in um, along the south edge from west to east and along the west and east edges from south to north. It is written from the final database by the views step.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (frozen)
   * - west
     - input stream (``in_*``), 131 pins
     - M4
     - y = 47.4 to 67.0 um
   * - east
     - output stream (``out_*``), 138 pins
     - M4
     - y = 6.7 to 47.6 um
   * - south
     - register port, scan, resets and both clocks, 130 pins
     - M5
     - x = 263.4 to 350.8 um

``clk_core`` is at the centre of the south edge (x = 270.0 um). Signals use M1 to M7, and M8 and M9 carry power only, so no chip signal can cross the block. In the LEF the supply pins are the grid's M1 and M2 rails and its M6 to M8 straps. The M9 straps, on which the bumps land, stand in the LEF as obstructions, so the bump connection must be taken from the GDS (section "Power").

Timing
------

- ``clk_core`` is 850 MHz and ``clk_reg`` 100 MHz, asynchronous to each other. No path is timed between them at chip level. The block synchronizes every bit that crosses.
- Every stream port is registered next to its pin. The budgets are 530 ps on the input stream and 470 ps on the output stream, in both directions, counted from the mean clock arrival at the port registers.
- ``rst_core_n`` is timed as data of ``clk_core`` (530 ps) and ``rst_reg_n`` as data of ``clk_reg`` (4.0 ns). A pulse of one cycle is enough.
- The register port is a four-phase handshake on ``clk_reg`` with 4.0 ns budgets in both directions.
- The uncertainty is 35 ps for setup and 8 ps for hold, and the SRAMs, which have only a typical view, carry 40% of late derate and 10% of early derate.

Clock
-----

The chip's tree must balance the block's ``clk_core`` pin with the clock pins of the neighbours whose port registers face the streams. The neighbours' port registers are taken to sit 595 ps after their pins at SS, and 0.75 and 0.60 of that at TT and FF. The block's own port registers arrive earlier. Its SDC adds the difference (the neighbour shift) to the maximum input delays of the streams and of ``rst_core_n`` and takes it from the minimum output delays, so the budgets hold at chip level without further margin. Any delay that the chip adds ahead of the block's pin must stay within that shift. A larger one would clock the block's port registers after the neighbours' and break the minimum input budgets.

The insertion delay of the block, from its Liberty views (``min_clock_tree_path`` and ``max_clock_tree_path`` at a 20 ps input transition), the mean arrival at its registers and the shift, as the views step measured them:

.. list-table::
   :header-rows: 1

   * - design, corner
     - ``clk_core`` insertion, min / max
     - ``clk_core`` mean arrival at the top's registers
     - neighbour shift
     - ``clk_reg`` insertion, min / max
   * - frozen, SS
     - 371.0 / 455.4 ps
     - 405.4 ps
     - 189.6 ps
     - 83.0 / 91.9 ps
   * - frozen, TT
     - 280.1 / 341.0 ps
     - not written
     - not written
     - 63.1 / 69.7 ps
   * - frozen, FF
     - 226.3 / 275.7 ps
     - 242.3 ps
     - 114.7 ps
     - 51.1 / 56.9 ps
   * - ECO, SS
     - 381.2 / 465.7 ps
     - 418.1 ps
     - 176.9 ps
     - 83.7 / 92.8 ps
   * - ECO, TT
     - 288.6 / 348.8 ps
     - not written
     - not written
     - 63.6 / 70.2 ps
   * - ECO, FF
     - 233.1 / 282.9 ps
     - 249.8 ps
     - 107.3 ps
     - 51.5 / 57.3 ps

The figures are those of the clean sign-off run of ``99970e2`` (``make views`` on its databases): the insertion from its views at a 20 ps input transition, the mean arrival and the shift from the headers of its stand-alone SDC. In the ECO design the clock reaches the block's registers 7 to 13 ps later (the ECO's buffers and the 10% of added wire capacitance), and its SDC's neighbour shift is smaller by the same amount, so any delay that the chip adds ahead of the pin has that much less room. Timed flat through the partitions, the latest flop or macro of the frozen design is clocked 492.7 ps after ``clk_core`` at SS and 299.1 ps at FF, with a skew of 77.8 ps and 47.9 ps, and that of the ECO design 504.2 ps and 307.7 ps, with a skew of 76.2 ps and 48.3 ps (project checks on the same run). In release 1.1 (project checks on the clean run of ``e7c94dc``) the spared frozen top is clocked 461.4 ps at SS and 288.6 ps at FF, with a skew of 73.2 ps and 51.5 ps, and its kit-ECO and metal-ECO designs 473.5 ps and 296.9 ps, with a skew of 74.9 ps and 53.8 ps; the partition and its views are those of 1.0.1. In release 1.2 (project checks on the clean run of ``179ce18``) the frozen top is clocked 475.7 ps at SS and 296.2 ps at FF, with a skew of 70.7 ps and 49.9 ps, and its kit-ECO design 486.9 ps and 303.7 ps, with a skew of 70.4 ps and 50.4 ps. The limits are 595 ps and 100 ps. Each partition's clock pin carries balance buffers that put the centre of its sinks on the centre of the top's own (record "Closure of the frozen design").

Scan
----

The block has 21 chains (``scan_in[20:0]``, ``scan_out[20:0]``) and one ``scan_en``. Shift runs both clocks at 10 ns with ``scan_en`` high. ASAP7's scan flop has only an inverted output, so each flop inverts the bit that it passes on. A chain inverts the pattern end to end where it holds an odd number of such stages, and the test program must take each chain's length and inversion from the table below, for the release that it tests. The figures come from the project's scan shift check, which shifted a pattern through every chain of each design: on the final netlists of the clean sign-off run of ``99970e2`` for release 1.0.1, of ``e7c94dc`` for release 1.1, and of ``179ce18`` for release 1.2. In release 1.1 the 70 spare flops sit on the top's core chains 16 to 19, so those chains are longer; the kit-ECO and metal-ECO designs of 1.1 have the chains of its frozen design (the metal ECO's stall register is a spare flop that was already on its chain). Release 1.2 has one scan flop more at the top, the ``STATUS`` bit 6 register (31,153 in all), and its placement stitched the top's core chains anew, so chains 17 and 18 differ from 1.1 in length and inversion.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, 1.0.1
     - inverts, 1.0.1
     - flops, 1.1
     - inverts, 1.1
     - flops, 1.2
     - inverts, 1.2
   * - 0, 2, 4, 6, 8, 10, 12, 14 (partitions)
     - ``clk_core``
     - 1,354
     - no
     - 1,354
     - no
     - 1,354
     - no
   * - 1, 3, 5, 7, 9, 11, 13, 15 (partitions)
     - ``clk_core``
     - 1,355
     - yes
     - 1,355
     - yes
     - 1,355
     - yes
   * - 16 (top)
     - ``clk_core``
     - 2,317
     - yes
     - 2,335
     - yes
     - 2,335
     - yes
   * - 17 (top)
     - ``clk_core``
     - 2,318
     - no
     - 2,335
     - yes
     - 2,336
     - no
   * - 18 (top)
     - ``clk_core``
     - 2,318
     - no
     - 2,335
     - yes
     - 2,335
     - yes
   * - 19 (top)
     - ``clk_core``
     - 2,318
     - no
     - 2,336
     - no
     - 2,336
     - no
   * - 20 (top)
     - ``clk_reg``
     - 139
     - yes
     - 139
     - yes
     - 139
     - yes
   * - every chain of the ECO designs
     -
     - as the frozen design
     - as the frozen design
     - as the frozen design
     - as the frozen design
     - as the frozen design
     - as the frozen design

Partition *k* holds chains 4 *k* to 4 *k* + 3. No chain mixes the clocks or ends on a synchronizer's first stage.

Power
-----

The specification's 2.5% of static IR drop is shared inside the block, from the bumps to every cell. The top takes 1.5% from the bumps to the partition pins and to its own cells, and each partition takes 1.0% from its M6 pins inward. By budget nothing is left for the chip between its supply and the bumps, so the bumps must be held at the nominal supply. The frozen design uses at most 1.57% (1.16% at the top on VSS and 0.41% in a partition), the ECO design the same to the second decimal, and so do the three designs of release 1.1 (sign-off of ``e7c94dc``) and the two of release 1.2 (sign-off of ``179ce18``), and any share of the unused 0.93% that the chip takes must be agreed with us.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - frozen design
     - ECO design
   * - top, VDD / VSS
     - 1.5%
     - 1.13% / 1.16% (sign-off of ``99970e2``)
     - 1.13% / 1.16% (sign-off of ``99970e2``)
   * - partition
     - 1.0%
     - 0.41% (sign-off of ``99970e2``)
     - 0.41% (sign-off of ``99970e2``)
   * - sum
     - 2.5%
     - at most 1.57%
     - at most 1.57%

The figures rest on bumps 50 um apart for each net, VSS over the 4 um M9 straps at x = 11.7 + 50 *k* um and VDD over those at x = 36.7 + 50 *k* um, in five rows centred at y = 35, 85, 135, 185 and 235 um, each with a 16 um pad. The chip's bump map must match it. The SRAM views carry no power, so the block's figures use the specification's estimates (1.5 mW for each 256x64 or 128x64, 3 mW for each 256x256 or 256x128) and are estimates themselves.

Resets
------

Both resets are synchronous and active low, and each is sampled by a register at its pin. A low level of one cycle is enough, because the block stretches each internal reset to its minimum length.

- A core reset stops the streams from the second clock edge after its pin register samples it low, and clears the block 48 ``clk_core`` cycles later, once the register side has learned of it. Every block in flight is lost, and an output block in progress is cut without ``out_last``. The DMA engine must discard an unfinished block when it sees ``out_first``.
- A register reset affects only the register port. A request in progress is dropped, and the core is not affected.
- At power-on, ``rst_core_n`` must be held low for at least 128 ``clk_core`` cycles and ``rst_reg_n`` for at least 8 ``clk_reg`` cycles, with both clocks running.
