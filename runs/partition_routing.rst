Partition: clock tree, routing and GDS
======================================

The partition was taken from synthesis to GDS with the stages under ``flow/``, then its timing views were written at SS, TT and FF. The deciding runs are below. Every figure rests on the typical-only SRAM views with the specification's derates, so all timing figures are estimates.

Clock tree
----------

The first tree was built on the placement of the earlier netlist (``CONTEXTS`` = 2, 98.28 x 139.32 um). The tree builder reaches the 3,842 flops in five or six levels of ``BUFx12`` and ``BUFx8`` on M5, 222 to 243 ps at SS. The SRAMs were the trouble. A clock pin of the 256x64 or 128x64 loads 25 fF, as much as 25 flops, and at SS a wire of 60 um to it costs 50 ps in ASAP7's M4 and M5. We took their clock pins off the net before the tree, as the stock tree builder would put them on a macro tree of their own, and tried four ways of hanging them back on.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - SRAMs at SS (ps)
     - flops at SS (ps)
     - skew (ps)
   * - on the nearest register leaf
     - up to 417
     - 233 to 262
     - 184
   * - own ``BUFx8`` beside the leaf buffer, fed from the leaf's input
     - 268 to 317
     - 233 to 256
     - 84
   * - own ``BUFx8`` beside the pins, fed from the leaf
     - 308 to 346
     - 233 to 267
     - 113
   * - own ``BUFx8`` beside the pins, fed from the leaf's input
     - 259 to 292
     - 233 to 263
     - 58

The last stands in ``flow/cts.tcl``. The SRAM's own buffer takes the place of the leaf buffer, and the long wire now carries only that buffer's input. The head files at the north edge are still the latest sinks, 30 ps after the flops.

Hold repair is the large cost of the tree. The partition of part-route-4 holds 3,442 hold buffers, 16% of its cells. By their loads, 941 chains end at a scan input, 238 at a flop's D and the rest mostly at SRAM write data and address pins, which want 50 ps of hold. The scan chains are stitched by place before the tree, so two neighbours on a chain may sit on leaves 30 ps apart.

Routing
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - part-route-1
     - earlier netlist, first routing flow
     - 145 router violations left: 113 at the west head file's pins, 32 at south pins lying on M5 straps
   * - part-route-2
     - current RTL (17,523 cells), outline 109.30 x 139.32 from its synthesis, pins kept off the straps, head files moved
     - global route overflowed by one track in 4 gcells on M6 over the head files, so detailed routing did not start
   * - part-route-3
     - M6 keeps 85% of its tracks, the rest 75%
     - no overflow, 4 router violations: the clock pin off the M5 track grid, and two pins of the east head file
   * - part-route-4
     - clock pin on an M5 track, each head file's pin edge at the track phase where it had routed clean
     - no overflow, no router violations
   * - part-route-5
     - a buffer on every port
     - no overflow, no router violations
   * - part-route-6
     - pins six M5 tracks apart, for the top's wires (see the top's record)
     - no overflow, no router violations, 3 slew misses and some hold mended by the ECO stage

The head file violations were all the same. Their pins are 24 nm wide on M4, and their M4 supply rails begin 48 nm inside the file. Where the M3 and M5 tracks fall a little inside the pin edge, the router lands its via inside the file and the M4 patch around it meets the rail::

    violation type: Short
        srcs: net:_04102_ net:VDD
        bbox = (38.8280, 106.1750) - (38.8570, 106.1770) on Layer M4

Moving the west file 32 nm west, so that its pin edge lies on an M5 track, cleared all 113 in a trial route. The east file, which is mirrored, routed clean at a different phase of the 0.144 um period that the M3 and M5 tracks share, and the floorplan now puts each file at its own phase. The south pins were placed before the grid and some fell on the M5 straps, which run down to the edge. The floorplan now closes each strap pair and a track either side to pins.

Final figures
-------------

``part-route-4`` failed one sign-off item, which is fixed in ``part-route-5`` below::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 5 ports meet logic with no buffer or pad between: abandon_valid, load_valid, scan_out[1], scan_out[2], seq_ready

Placement now puts a buffer on every port (``buffer_ports``), and ``part-route-5`` was run again from the same netlist and passed that item. ``part-route-6`` spreads the pins for the top and is the partition that the top now uses. From its stage reports (placement estimates before routing, extracted parasitics after it):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
     - cells
   * - after the tree
     - 57.3
     - 19.5
     - 7.6
     - 286 / 167
     - 61 / 39
     - 22,073
   * - global route
     - 48.5
     - 23.0
     - 8.0
     - 287 / 169
     - 65 / 42
     - 22,728
   * - routed, extracted
     - 65.0
     - 21.3
     - 6.2
     - 267 / 156
     - 58 / 35
     - 22,728
   * - after the ECO stage
     - 64.9
     - 24.2
     - 6.2
     - 267 / 156
     - 58 / 35
     - 22,770

TNS is zero at every stage, and utilization was 53.4% after placement and 55.5% at the end. The ECO stage found three slew misses on the routed design. It resized those cells, added 42 hold buffers, unrouted the 15 nets whose pins had changed and routed them again without a violation. Its first version padded hold up to the 8 ps margin instead, which took 644 buffers and left an open on ``clk_core`` at its pin, so the ECO now mends only hold that fails. The GDS merge kept the SRAMs as empty cells.

The sign-off command was run on ``part-route-5`` and again on ``part-route-6`` with ``--only slack,electrical,clocks,routing,placement``. Both passed every item of those groups. On ``part-route-6``::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    figures: cell_area_um2=3626.8 wire_length_um=1.4844e+05 period_ns=1.176 setup_slack_ns=0.085879 hold_slack_ns=0.006066

Hold at FF is 6.1 ps by sign-off, under the flow's 8 ps margin, and flat timing with the top may read it some picoseconds worse.

The decks, the grid and the antenna check were then run on ``part-route-6`` with ``--only drc,lvs,grid,antenna``::

    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 154 windows; --seed draws others
            note: 15021 markers lie in 15 rules that stock blocks break too, and are not judged

That layout's ECO ran with the first, single-round version of the ECO script. Not run on it: IR drop, power, equivalence, and the flat timing and clock checks with the top. The scan chains were not reordered after the tree, which would save most of the 941 scan hold chains.
