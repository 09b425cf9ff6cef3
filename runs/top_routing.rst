Top: clock tree and routing
===========================

The top was placed from the synthesis of the RTL with port registers on both streams, with the timing views and LEF of the routed partition (``part-route-4``). Every timing figure rests on the typical-only SRAM views and on the partition's timing model, so all of them are estimates.

Outline and placement
---------------------

The partition came out 109.30 um wide, 11 um more than the placement abstract, so four partitions and three 11.88 um channels left side margins of 15.2 um, too narrow for rows. We widened the band between the staging RAMs and the partitions from 24 to 30 um instead of narrowing the channels, because that band carries M2 and M4 past the RAMs. The outline is now 515.16 x 257.58 um. The last staging RAM still stands beside the output buffer, and its pins then faced only 9.7 um of rows, so each RAM now gives way westward until the RAM east of it faces a full row piece.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - reg to reg (ps)
     - overflow at 0.25 (markers)
   * - top-place-4
     - RTL with port registers, earlier abstract
     - -79.8
     - 86.5
     - 109
   * - top-place-5
     - routed partition's views, 30 um band
     - -26.0
     - 17.5
     - 214
   * - top-place-6
     - stream pins only beside the strip, ports buffered
     - -32.4
     - 7.5
     - 133

At placement every failing path is still a stream port, for example ``in_data[116]`` into ``u_dispatch.pin_data[116]`` at -32.4 ps. Before the tree the constraints find no clock arrival and add the neighbours' whole 595 ps to the input budgets. We judge the top after the tree instead, where the constraints are read again with the real mean arrival.

Clock tree
----------

The first tree of the top was built against the partition's placement abstract. That abstract was written before the partition had a tree, so its clock pin loaded as much as all 3,842 flops. The tree builder drove each partition pin from a leaf with a slew of 1,155 ps and then delayed every other sink through chains of up to 11 buffers to match, which gave 652 to 800 ps in the tree alone and 871 ps at the SRAMs. With the routed partition's views its clock pin loads 2.8 fF and its own tree adds 245 ps at SS (233 to 279 ps over the slew range of its table).

.. list-table::
   :header-rows: 1

   * - sinks at SS (ps)
     - placement abstract
     - routed views, then pins beside the strip
   * - partitions, with their own tree
     - 685 to 695
     - 444 to 457
   * - top flops
     - 818 to 854
     - 437 to 467
   * - SRAMs
     - 843 to 871
     - 458 to 475

The top's flops and SRAMs are balanced to the partitions' pin-to-register latency, and the spread over every sink is 38 ps at SS and 32 ps at FF. The SRAMs hang on their own buffers as in the partition.

After the tree the constraints give the streams the neighbours' shift against the real mean arrival (174 ps at SS with placement wires). Setup then met with 34.2 ps and hold with 6.5 ps at FF.

Global route
------------

.. list-table::
   :header-rows: 1

   * - try
     - WNS SS (ps)
     - hold FF (ps)
     - cells
     - overflow
   * - slew repair on global routes, output pins along the whole east edge
     - -193.7
     - -78.2
     - 52,525
     - 567 markers
   * - no slew repair here, pins beside the strip, M6 at 0.15
     - -27.8
     - -153.1
     - 42,230
     - 98 markers
   * - constraints read after the wire estimate
     - 41.1
     - 8.0
     - 42,230
     - 195 markers, 23 tracks
   * - M6 at 0.05
     - 51.3
     - 8.0
     - 41,347
     - 1 marker, 1 track
   * - M6 at 0.0
     - 51.8
     - 8.0
     - 41,277
     - none

Three causes showed up in turn.

- The router's slew repair on global routes buffered every net that crosses a macro for sharper edges (``RSZ-9972``, 8,188 nets, 11,334 buffers), which no limit asks for. The repair on global routes is now timing only. Slew and load are repaired behind the tree and again on the routed design.
- The output pins were spread along the whole east edge, up to 130 um north of the strip, and ``out_first`` reached its pin through 38 fF of wire at a slew of 312 ps. Both stream groups now keep to the edge beside the strip.
- The top's constraints compute the neighbours' shift from the mean clock arrival when they are read, and the stage read them before any wire was estimated. The shift came out at 348 ps rather than about 160, and hold repair put 1,774 buffers on the output ports. The routing stages now estimate or extract first.

The overflow that remained is all on M6 over staging RAMs 2 and 3, where M6 is the only horizontal layer. The staging read registers (``u_staging.out_word``, four words of 256 bits) meet in one 4:1 selection for ``format_data`` and one for ``drain_data`` at the east end, so up to three read words and the write word cross each RAM. We let M6 keep all its tracks, which is what cleared the global route. The cure at the cause is in the RTL: a selection next to each RAM, passed east one word a hop, so that one read word crosses each RAM.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route WNS / hold FF (ps)
     - router violations left
   * - top-route-1
     - M6 keeps all its tracks
     - 51.8 / 8.0
     - 2,312, nearly all M6 shorts and spacing and V6 cut spacing
   * - top-route-2
     - no top signal over a partition, partitions on the M5 strap pitch
     - 30.1 / 8.0
     - 3,500, the same kinds
   * - top-route-3
     - partition pins six tracks apart (``part-route-6``)
     - 21.8 / 8.1
     - 1,473, of them 1,105 M6 shorts

In each run the count stopped falling after ten rounds, and the extraction refused the shorts. The markers of the second run sit in two places::

    412 M6 markers at x 440-480 um, y 100-120 um
    374 M6 markers at x 320-360 um, y 100-120 um
    253 M6 markers at x 320-360 um, y 0-20 um
    69 at ( 33.12 118.27 ) - ( 34.55 118.30 ): more nets than tracks

Most lie along the south edge of each partition, at its pins. The partition's pins were placed two M5 tracks apart, and 159 of its 195 pins stood at that 96 nm pitch in clusters of up to 45. Below a partition the top's wires must turn from M5 onto M4 or M6, and at that pitch their vias cannot be staggered. Above the pins the partition's abstract closes M6, and in the first run, where M7 over the partitions was open, the router dropped onto the pins from M7 and broke the V6 spacing. The partition's pins are now six tracks apart. The rest lie over staging RAM 2, where M6 runs full.

The third run halved the count, and its markers still lay along the partitions' south edges and over staging RAMs 2 and 3. At the partitions every short was between a top net and the partition itself, on M6, just inside its edge::

    violation type: Short
        srcs: net:_13534_ inst:u_part0
        bbox = (80.1810, 118.2720) - (80.2500, 118.3040) on Layer M6

The abstract written with whole layers closed (``-bloat_occupied_layers``) closes M1 to M6 from 42 nm below the partition's south edge, so no wire can reach a pin from below on M5, and the router climbed onto each pin through a V5 whose M6 patch lies in the closed area. The abstract now keeps the partition's own shapes, grown to their spacing, and the top's global route gets no capacity over a partition except a 1 um strip along its south edge.

``top-route-4`` ran with that abstract from the floorplan on. The global route had no overflow, with 87.9 ps of setup slack at SS and 8.0 ps of hold at FF. The router went from 7,293 violations to none in five rounds, and the only markers left were twelve between the VDD and VSS straps on M8, which stood 0.4 um apart where straps of 0.5 um and wider need 0.5 um::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (0.0000, 6.2000) - (515.1600, 6.6000) on Layer M8

.. list-table::
   :header-rows: 1

   * - top-route-4
     - WNS SS (ps)
     - hold FF (ps)
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
     - cells
   * - after the tree
     - 30.8
     - 7.1
     - 522 / 319
     - 52 / 31
     - 38,902
   * - global route
     - 87.9
     - 8.0
     - 567 / 359
     - 92 / 63
     - 41,124
   * - routed, extracted
     - 84.5
     - 7.3
     - 488 / 295
     - 62 / 37
     - 41,124
   * - after the ECO stage
     - -51.0
     - -1.7
     - 487 / 295
     - 62 / 37
     - 41,889

Insertion counts from ``clk_core`` to every flop and SRAM of the top, and to the partitions' flops through their timing views, whose own tree takes 245 ps at SS. The global route's figure is an estimate on global routes, and the extracted one is 78 ps lower.

The ECO stage made things worse. It reads the constraints after the extracted parasitics, so the neighbours' shift follows the extracted mean arrival, and 131 output ports then missed hold at FF by up to 19 ps. It also found 44 slew, load and fanout misses. Its hold buffers, its long-wire buffers and the 589 nets routed again cost ``out_bytes[0]`` 140 ps, on a 44 fF wire from ``u_drain.out_bytes[0]`` to its pin. Setup had been repaired before those routes existed, so nothing won it back.

The ECO now works in rounds, each routed again and extracted: slew, load and hold first, then setup judged on the wires of the first round. The M8 straps first moved to 0.6 um apart, which still broke the rule (1.6 um straps need 1 um), and now stand 1 um apart.

``top-route-5`` is ``top-route-4`` with both changes. Placement, tree and global route came out the same. The router left no violation at all, and the ECO went as follows::

    ECO: 131 ends missing hold, 44 slew, load or fanout misses
    ECO hold: 592 nets to route again
    SUMMARY design=lzhc_top stage=6_eco_hold wns_slow=-44.9 hold_slow=23.7 wns_fast=285.1 hold_fast=-1.2 ...
    ECO: 1 ends under the setup margin
    ECO setup: 2 nets to route again
    SUMMARY design=lzhc_top stage=6_eco_setup wns_slow=70.5 hold_slow=23.7 wns_fast=285.0 hold_fast=-1.3 ...
    router violations: 0

.. list-table::
   :header-rows: 1

   * - top-route-5
     - WNS SS (ps)
     - hold FF (ps)
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
     - cells
   * - routed, extracted
     - 84.6
     - 7.3
     - 487 / 295
     - 62 / 37
     - 41,124
   * - after the ECO's first round
     - -44.9
     - -1.2
     - 487 / 296
     - 62 / 37
     - 41,886
   * - final, after the second round
     - 70.5
     - -1.3
     - 487 / 296
     - 62 / 37
     - 41,886

TNS at SS is zero at the end. The one hold miss left is an output port at FF, by 1.3 ps, against the flow's pessimistic shift described below. The GDS merge put the partition's GDS under its four instances and kept the SRAMs as empty cells. Utilization is 61.8%.

Note that in a session with both corners the constraints apply the slow corner's shift at FF too (about 100 ps against the 595 ps neighbours), where sign-off, one corner at a time, takes 0.6 of 595 ps at FF. The flow's hold at the output ports is therefore some 60 ps more pessimistic than sign-off's.

The sign-off command was run on ``top-route-5`` with ``--only slack,electrical,clocks,routing,placement,macros``. Timing is read there one corner at a time, with the neighbours at 0.6 of 595 ps at FF, and the last hold miss of the flow is gone::

    PASS  placement    4 of 4 items passed
    PASS  slack        36 of 36 items passed
            note: timed by the project's Liberty views as given, not flat: lzhc_part
    FAIL  electrical   8 of 13 items passed
            fail slew/func/SS: 13 pins over; worst load_slew15948/A 0.4107 ns (at most 0.32), load_slew15900/A 0.3518 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready

The slew misses sit on buffers of the ECO's own first round, whose routes came out longer than planned, and setup repair had taken out the buffer of ``out_ready``. The ECO now repeats its first round while slew, load or fanout misses are left, up to three times, and puts a buffer back on any port that lost its own.

The rest of that sign-off run::

    PASS  clocks       16 of 16 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M5: 12 in .../routing/violations.txt: clknet_leaf_0_clk_core and inst:u_part0 at 71.904 118.323 um, ...
    figures: cell_area_um2=6864.7 wire_length_um=7.1067e+05 setup_slack_ns=0.10321 hold_slack_ns=0.006974

The twelve markers lie where the top's clock leaves reach the partitions' ``clk_core`` pins, against the partition's own M5 shapes in its abstract. The router's own check, run on the database, did not report them. They are open.

``top-route-6`` runs the new ECO on the routed design of ``top-route-5``::

    ECO: 131 ends missing hold, 44 slew, load or fanout misses, 1 ports without a buffer
    ECO: 1 ends missing hold, 13 slew, load or fanout misses, 0 ports without a buffer
    ECO: 0 ends missing hold, 1 slew, load or fanout misses, 0 ports without a buffer
    ECO: 119 ends under the setup margin
    SUMMARY design=lzhc_top stage=6_eco_setup wns_slow=15.2 hold_slow=23.1 wns_fast=285.1 hold_fast=4.0 tns=0.0 tns_hold=0.0 insertion_slow=486.8 skew_slow=61.4 ...
    ECO: 0 slew, load or fanout misses left
    router violations: 0

Setup meets at SS with 15.2 ps, short of the 25 ps that the frozen design keeps for the kit update, and hold meets at FF with 4.0 ps. The sign-off command, run on it with ``--only electrical,slack,routing``, passed the first two::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
            note: timed by the project's Liberty views as given, not flat: lzhc_part
    FAIL  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M5: 12 ... clknet_leaf_0_clk_core and inst:u_part0 at 71.904 118.323 um ...
    figures: wire_length_um=7.1038e+05 period_ns=1.176 setup_slack_ns=0.066652 hold_slack_ns=0.004704

Sign-off reads 66.7 ps of setup and 4.7 ps of hold. The routing item fails on the same twelve clock pin markers as before.
 The three hold rounds added 1,463 cells (3.6%), most of them hold buffers on the output ports for the flow's pessimistic shift at FF, and they cost the setup margin.

Open
----

- The staging read structure. Up to three read words and the write word cross each staging RAM on M6, the only horizontal layer there, and M6 keeps all its tracks only to let the global route through. A selection next to each RAM, passed east one word a hop, would leave one read word over each RAM and give the global route its usual reserve again.
- The neighbours' shift in the constraints is one number for every corner of a session, taken from the slow corner, so the flow pads hold at the output ports at FF by some 60 ps more than sign-off asks. A shift for each corner would save most of the ECO's hold buffers and its setup cost.
- The twelve M5 end-of-line markers at the partitions' clock pins.
- Setup margin at SS after the ECO (15.2 ps against 25 ps).
- Not run on the top: DRC, LVS, the power grid and IR drop, power, equivalence, and the flat timing and clock checks across the levels. Insertion and skew above count the partitions through their timing views, so they are estimates until the flat check runs.
