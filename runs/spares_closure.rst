Closing the spared top
======================

Release 1.1 puts 490 spare cells into the top (``a420f51``, record "Spare cells at the top: trial at global route") and builds the frozen top, the kit-update ECO and the metal-only ECO on them. The first clean runs and the sign-off probes beside them found three faults that release 1.0.1 had not met. Each one came from the strip's bottom rows or a partition pin next to them, and each was fixed in the flow before the next run.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it found
     - fix
   * - clean ``make signoff``
     - ``a420f51``
     - the partition gave SIGNOFF PASS; the top's sign-off stopped without a verdict when the disk filled while the DRC windows were written (our own builds beside it had taken the space)
     - space freed; run stopped
   * - ``--only electrical`` on the kit-ECO top of a build of ``a420f51``
     - ``a420f51``
     - two load pins at 352 and 349 ps at SS, over 320 ps
     - a second strong buffer at the top of a net's detour (``d3664dc``), 13 of 13 items then
   * - sign-off of the metal ECO on that build
     - ``d3664dc``
     - LVS: ``_12305_`` open at ``u_part2/start_block[1]``; every other group passed that had finished (below)
     - the partition abstract's pin strips (``5cf965a``)
   * - clean ``make signoff``
     - ``5cf965a``
     - the partition gave SIGNOFF PASS again; in the frozen top's ECO a second round of slew repair left 355 shorts, and two rounds on the markers raised them to 666; run stopped
     - single nets mended one by one (``2da5693``)
   * - the same build, frozen top's ECO again, then the kit ECO
     - ``2da5693``
     - frozen ECO clean; in the kit ECO a round for 28 slew misses left 310 shorts
     - the kit ECO mends slew misses net by net (``d870cd4``)
   * - the same build, kit ECO and metal ECO again
     - ``d870cd4``
     - both clean; the partition ECO's sign-off on this build gave SIGNOFF PASS; the top's pins had moved (below)
     - the pins of release 1.0.1 held (``e6b1032``)
   * - our build of ``e6b1032``: the top from its floorplan, then both ECOs and the metal ECO; sign-off of the three top configurations
     - ``e6b1032``
     - see "The build of e6b1032" and "Sign-off"
     -
   * - clean ``make signoff``
     - ``492f7ad``
     - both partition configurations SIGNOFF PASS; the three tops fail routing alone, 16 M5 end-of-line keep-out markers at two pins of each partition
     - the abstract's obstruction beyond a pin net's end starts outside the keep-out (``ec60371``)
   * - clean ``make signoff``
     - ``e7c94dc``
     - all five configurations SIGNOFF PASS, the project's checks pass
     -

Slew at the end of a detour
---------------------------

With the spares in, the bottom rows of M6 over RAM 2 are nearly full (record "Spare cells at the top: trial at global route", section "The edge rows"). The router took two long nets between the formatter's gap and the gap between RAMs 2 and 3, 52 and 57 um apart, up beside the RAM, across the band above it and down again, with 270 and 235 um of wire. On the updated kit their loads read 352 and 349 ps at SS behind the strong buffer that the kit ECO put beside the driver. Each net that still misses behind that buffer, and whose wire is more than twice the span of its pins, now gets a second ``BUFx12f`` at the top of its detour, where the band has rows (record "Kit-update ECO", section "Detours round staging RAM 2").

A pin strip that was not metal
------------------------------

The partition's abstract moves the partition's own wire that runs on from a pin, on the pin's layer and at its width, into the pin's port, so that the top's wire ending on the pin does not meet it as an obstruction (record "Hand-off views of the frozen design"). The match was by shape alone. At ``start_block[1]`` the obstruction above the pin on the same M5 track was the keep-out of another net's wire that starts 0.97 um into the block, and the abstract gave the pin a port from 0 to 1.093 um where the pin's own metal ends at 0.084 um. The spared top's router ended ``_12305_`` on that strip at 0.27 um, and the sign-off LVS of the flat layout found the net open::

    fail opens: 1 of 49087 nets open: _12305_ (u_part2/start_block[1] on M5 at 332.508 118.572 um does not reach _31603_/Y)

The frozen top and both ECOs held that wire, so all three would have failed. Now only the part of such an obstruction that lies within the extent of the pin's own net joins the port, and the rest stays an obstruction. Two pins of the partition changed (``start_block[1]`` and the pin at x 57.22 um), the other joins did not, and the partition's layout, netlist and timing views are unchanged. The top's router then ended ``_12305_`` on the pin's metal.

The changed abstract also changed the top's pin and cell placement, because both placers read the block's pins: 340 of the top's 398 pins moved by up to 6.1 um along their edges against release 1.0.1 (with the old abstract and the spares they had not moved), and every later figure of the top differs from the trial's.

Pins of release 1.0.1
---------------------

A re-release of a hardened block keeps its pins, or the chip's own routes to it must change. The top's floorplan now places every signal pin from a table, ``flow/lzhc_top_pins.txt``, which ``flow/pin_table.py`` wrote from the floorplan DEF of release 1.0.1 (``e6b1032``). The floorplan DEF of the new flow equals that of release 1.0.1 line for line, except that the pins are FIXED where the pin placer had left them PLACED.

Slew repair in the ECO rounds
-----------------------------

On the new placement the frozen top's ECO found 42 hold ends and 152 slew, load or fanout misses. Its first round (repair_design and hold repair, 1,948 nets routed again) was clean. The round rule then ran a second full round for the 13 misses left, which routed 1,330 nets of the staging strip again and left 355 shorts, and two rounds on the router's markers raised them to 666. The kit ECO on the repaired frozen top met the same thing: a round of repair_design for 28 slew misses routed 795 nets again and left 310 shorts.

The misses that such a round is run for are a few long nets in the strip, while repair_design buffers every net that it can improve and the router then moves their neighbours in rows that are nearly full. Both ECOs now mend the nets that are still over the limit one by one, with the kit ECO's strong buffer beside the driver and the detour buffer (``flow/slew_nets.tcl``). In the frozen ECO the rounds after the first run only for hold or an unbuffered port. In the kit ECO no round of repair_design runs for slew alone, and load or fanout misses take one of their own.

.. list-table::
   :header-rows: 1

   * - stage, same start
     - before the change
     - after
   * - frozen top's ECO
     - 355 shorts after the second round, 666 after two marker rounds
     - 12 strong buffers and 1 detour buffer, 0 markers, no load pin over 290 ps
   * - kit ECO of the top
     - 310 shorts after its first round
     - 26 strong buffers and 3 detour buffers; 31 cells changed (29 added, 2 resized), 0 markers, no load pin over 290 ps

The build of e6b1032
--------------------

The top of this build was laid out from its floorplan with the flow of ``e6b1032``, on the partition and partition ECO of the clean start of ``5cf965a``, whose layouts, netlists and views are byte-equal to this commit's (the partition's flow did not change after it). From the flow's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - no overflow; setup +113.5 ps at SS and hold +8.0 ps at FF (the flow's own estimate, ``scan_en`` free); RAM 2's bottom 8 um at its edges 109 and 112 of 120 M6 tracks
   * - detailed route
     - 0 markers
   * - frozen top's ECO
     - 78 hold ends and 107 slew, load or fanout misses, one round (1,820 nets routed again), then 4 nets mended by a strong driver each; 0 markers; setup +74.3 ps at SS, hold +9.5 ps at FF, insertion 448.0 ps and skew 55.4 ps at SS; 46,921 cells, 7,201.2 um2, 62.3%
   * - kit ECO
     - 14 slew, load or fanout misses, 13 strong drivers and 1 detour buffer, 14 of 46,921 cells changed, 0 markers, no load pin over 290 ps
   * - metal ECO
     - 8 spares (4 strong buffers between the output edge and the register bridge), 20 changed nets routed alone, 49,119 other nets byte-equal to the start, 0 markers

Against the frozen top of release 1.0.1 (46,645 cells, 7,041.4 um2, 62.2% at the flow's last stage), the spares and the flow changes cost 276 cells, 159.8 um2 and 0.1 point of utilization. The spares themselves are 490 cells and 65.8 um2.

Sign-off
--------

The sign-off runs on our build of ``e6b1032`` had not finished when this section was first written. The clean ``make signoff`` of ``492f7ad`` (flow of ``e6b1032``) then gave SIGNOFF PASS for both partition configurations and failed the three tops on the routing check alone, with 16 M5 end-of-line keep-out markers where the top's wires end on two pins of each partition, beside the obstruction that the corrected abstract leaves on the rest of the pin's track (record "Release 1.1: the first clean sign-off run"). ``ec60371`` starts that obstruction outside the rule's keep-out. The clean ``make signoff`` of ``e7c94dc`` (flow of ``ec60371``) gave SIGNOFF PASS for all five configurations, with the layout figures of the table above to the last digit, and the project's checks passed (record "Release 1.1").

