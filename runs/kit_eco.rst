Kit update ECO on the frozen levels
===================================

The frozen partition (``part-eco-1``, signed off as ``part-signoff-2``) and the frozen top (``top-route-11``, signed off as ``top-signoff-3``) were taken onto the updated kit by ``make eco-kit`` (``flow/kit_eco.tcl``). The updated kit is the one that ``make kit-update`` writes: Liberty without the 23 banned cells, and 10% more wire capacitance on M1 to M7 in the wire estimates and the extraction rules. The ECO reads each frozen routed database, replaces the banned instances, extracts the frozen wires with the updated rules, times both corners on the updated Liberty and repairs only what then misses. The top reads the ECO partition's abstract and timing views.

Frozen levels
-------------

Neither frozen level holds a banned instance, because the frozen flow already kept every banned cell out of use. On the updated kit nothing missed its margin, so the ECO ran no round at either level and wrote each database unchanged::

    kit update: 0 banned instances at the start
    kit update: 0 instances swapped to an allowed twin, 0 rebuilt, 0 banned instances left
    kit ECO: 0 ends under the hold margin, 0 slew, load or fanout misses
    kit ECO: 0 ends under the setup margin of 10 ps
    kit ECO: 0 nets at router markers
    kit ECO changes: 0 of 28314 standard cells (0.00%, limit 4%): 0 added, 0 removed, 0 resized, 0 moved; 0 macros or blocks moved

The top printed the same lines with 0 of 43,878 cells. Both ECO DEFs are byte-equal to the frozen ones, and the ECO partition's LEF is equal to the frozen abstract. Its Liberty views differ by the new wire capacitance (the slow view's clock tree path at its fifth slew point went from 254.2 to 259.1 ps).

The sign-off figures below come from ``signoff run --only slack,electrical,clocks`` on the ECO configurations (``signoff/lzhc_part_eco.toml`` and ``signoff/lzhc_top_eco.toml``), which time the updated kit's corners. The flat figures come from ``make checks-eco`` on those runs' netlists and parasitics. Every item passed.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (``part-eco-1``, ``top-route-11``), installed kit
     - ECO (``part-kit-eco-1``, ``top-kit-eco-1``), updated kit
     - limit
   * - partition setup at SS, sign-off (ps)
     - 88.4
     - 83.4
     - 0
   * - partition hold at FF, sign-off (ps)
     - 9.4
     - 9.4
     - 0
   * - partition clock latency and skew, sign-off (ps)
     - 205.5 / 23.1
     - 209.8 / 24.1
     -
   * - top setup at SS, sign-off (ps)
     - 135.6
     - 131.7
     - 0
   * - top hold at FF, sign-off (ps)
     - 7.2
     - 6.6
     - 0
   * - top clock latency and skew, sign-off (ps)
     - 457.6 / 42.8
     - 472.4 / 43.6
     -
   * - flat setup at SS, func (ps)
     - 68.9
     - 50.4
     - 0
   * - flat hold at FF, func (ps)
     - 7.0
     - 6.3
     - 0
   * - flat insertion at SS / FF (ps)
     - 509.6 / 301.8
     - 526.8 / 311.1
     - 595
   * - flat skew at SS / FF (ps)
     - 90.7 / 51.9
     - 94.5 / 53.6
     - 100
   * - SLVT share, partition / top
     - 1.3% / 1.8%
     - 1.3% / 1.8%
     - 35%
   * - banned instances, partition / top
     - 0 / 0
     - 0 / 0
     - 0
   * - changed standard cells, partition / top
     -
     - 0 / 0
     - 4%

The scan shift (4 and 21 chains, 5,418 and 31,082 scan flops) and the four-state reset runs pass on the ECO netlists too. The kit update costs 5 ps of setup in the partition, 4 ps at the top and 18.5 ps flat. The worst flat path is the same before and after, from the ``u_dispatch.in_ready`` register to the ``in_ready`` output port. Insertion grows by 17.2 ps at SS and skew by 3.8 ps. The frozen design kept 30 ps of insertion and 25 ps of flat setup for this update, and used 17.2 and 18.5 ps of them. The cost record of the update (``kit_update_cost.rst``) read the same databases with the flow's own extraction, which leaves out sign-off's via resistances, and found 59.4 ps flat, 518.4 ps of insertion and 91.3 ps of skew. The figures here use sign-off's parasitics.

On the clean frozen build
-------------------------

The ECO was then run on the frozen databases of the clean build ``n3`` (record "Closure of the frozen design"). The partition again needed nothing (0 of 28,306 cells changed). At the top, the extracted wires of the updated kit left 17 misses of the top's own 290 ps slew limit, which the frozen ECO keeps tighter than the cells' 320 ps because sign-off's extraction reads a few per cent higher. One round of slew repair mended 14 of them::

    kit ECO: 0 ends under the hold margin, 17 slew, load or fanout misses
    kit ECO hold_1: 604 nets to route again
    kit ECO: 0 ends under the hold margin, 3 slew, load or fanout misses
    kit ECO: 0 ends under the setup margin of 10 ps
    kit ECO: 0 nets at router markers
    kit ECO changes: 1231 of 46645 standard cells (2.64%, limit 4%): 757 added, 0 removed, 474 resized, 0 moved; 0 macros or blocks moved

Most of the 757 new cells are buffers that the slew repair puts on nets into the staging RAMs and partitions against their neighbours' noise. Two earlier runs on the same database went wrong and led to the present script:

- The loop went on for the last miss, and its second and third rounds left 968 and 1,249 shorts over the staging strip, as the frozen ECO had done. The rounds now stop, as the frozen ECO's do, once no more than ten misses of the tighter limit remain.
- With one round, 1,278 cells changed and the project's change check found none moved, but the sign-off command's frozen check failed on placement (89 start cells moved, such as ``_43025_`` from 343.656, 0.81 to 342.9, 0.54 um). Those were cells that repair had upsized and legalization had then moved, which our check counted as resized only. Sizing now takes no cell larger than the one it replaces, and every standing cell stays locked in its place, so a resized cell keeps its site. The frozen check then passed (``--only frozen``: 6 of 6 items, 342 s).

Sign-off in the clean run
-------------------------

The clean ``make signoff`` of ``71847a2`` built and signed off both ECO configurations after the frozen ones, on the updated kit's corners. Excerpts are in ``signoff_lzhc_part_eco.txt`` and ``signoff_lzhc_top_eco.txt``::

    SIGNOFF OPEN lzhc_part_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record
    FAIL  electrical   11 of 13 items passed, 1646 s
            fail slew/func/SS: 1 pins over; worst _43009_/C2 0.336 ns (at most 0.32)
    SIGNOFF FAIL lzhc_top_eco (not signed off): 29 passed; failed: electrical; open: levels; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure, updated kit
     - ``lzhc_part_eco``
     - ``lzhc_top_eco``
   * - setup at SS / FF
     - +85.1 / +281.0 ps
     - +67.1 / +343.0 ps
   * - hold at SS / FF
     - +28.4 / +9.6 ps
     - +32.8 / +11.8 ps
   * - IR drop
     - 0.41%
     - 1.13% VDD, 1.16% VSS
   * - power, workload at TT
     - 40.8 mW
     - 202.3 mW
   * - faults of the ECO's own checks
     - 3 of 3 caught
     - 3 of 3 caught

The top's frozen check passed (6 of 6 items). The one slew miss lies at the end of a 53 um wire that a BUFx2 (``load_slew14880``) drives along the south edge across staging RAM 2, where no repeater can stand. Our extraction read it at 343 ps against the ECO's 290 ps limit, one of the three misses that the rounds are allowed to leave. The kit ECO now gives each net that still misses a BUFx12f beside its driver (``4dada30``). On the same frozen databases the ECO stage then left two misses of the tighter limit, at 311 and 315 ps on wires that strong buffers already drive, and 1,234 cells changed. That ECO was signed off on its own, outside a clean ``make signoff``.

Sign-off in the clean run of 99970e2
------------------------------------

The clean ``make signoff`` of ``99970e2`` (record "Release 1.0: clean sign-off of 99970e2") built the same frozen databases and ran the ECO stage with the slew fix of ``4dada30``. Excerpts are in ``signoff_99970e2_lzhc_part_eco.txt`` and ``signoff_99970e2_lzhc_top_eco.txt``::

    SIGNOFF OPEN lzhc_part_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record
    PASS  electrical   13 of 13 items passed, 1885 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail lzhc_part: build/signoff/lzhc_part_eco/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN lzhc_top_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, record

The ECO stage changed 1,234 of 46,645 standard cells at the top (760 added, 474 resized, none moved; 2.65%) and none at the partition, and left two load pins over the top's own 290 ps slew limit, both within the cells' 320 ps. The top's frozen check passed 6 of 6 items. Side by side with the frozen design in the same run (sign-off figures, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - ``lzhc_part``
     - ``lzhc_part_eco``
     - ``lzhc_top``
     - ``lzhc_top_eco``
   * - setup ``func`` SS / FF
     - +90.2 / +282.1
     - +85.1 / +281.0
     - +82.2 / +336.4
     - +67.5 / +343.4
   * - hold SS / FF
     - +28.1 / +9.5
     - +28.4 / +9.6
     - +32.8 / +11.4
     - +32.8 / +11.8
   * - flat insertion / skew at SS (project check)
     - 
     - 
     - 492.7 / 77.8
     - 504.2 / 76.2
   * - IR drop, worst net
     - 0.41%
     - 0.41%
     - 1.16%
     - 1.16%
   * - power, workload at TT
     - 40.7 mW
     - 40.8 mW
     - 201.9 mW
     - 202.3 mW
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN
     - SIGNOFF PASS
     - SIGNOFF OPEN

``make checks-eco`` passed every check in that run (``checks_99970e2.txt``): 0 banned instances at both levels, the changes above, flat timing (setup +67.2 ps at SS, hold +9.6 ps at FF), the clock tree (504.2 / 307.7 ps, skew 76.2 / 48.3 ps), SLVT 1.3% and 2.3%, scan shift through all 4 and 21 chains, four-state reset, and the stand-alone SDC of the ECO views with a largest difference of 0.000000 ps on every endpoint.

Sign-off in the clean run of 35d378b
------------------------------------

The partition ECO's frozen check now starts from the frozen partition's final netlist, which the command takes for the kinds ``ports``, ``netlist`` and ``clock_tree``, and the 'tool:' row is gone. Placement, pins, pin order and outline at that level rest on ``make checks-eco``, which found the two DEFs equal. The clean ``make signoff`` of ``35d378b`` built the same ECO databases as the run of ``99970e2``, and both ECO configurations passed::

    PASS  frozen       3 of 3 items passed, 89 s
    SIGNOFF PASS lzhc_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lzhc_top_eco: 31 passed; not applicable: antenna, rebuilt, record

``make checks-eco`` passed every check. The release runs and the figures are in the record "Release 1.0.1".

Trial on banned cells
---------------------

Since the frozen levels gave the replacement nothing to do, ``make eco-kit-trial`` puts banned cells into a copy of each level (``tests/cases/kit_banned_input.tcl``): four scan flops become ``SDFHx1_ASAP7_75t_SL``, two clock gates their SLVT twins, a NOR2 becomes an ``AOI333xp33`` and a NAND2 an ``OAI333xp33``, each with its inputs tied in threes so that the function stays. Standing cells are locked, and the copy is routed clean. The copy fails the banned-cell check, and the ECO on it (``part-kit-trial-1``) replaces all eight::

    FAIL lzhc_part banned instances 8 (limit 0)
    kit update: clockgate$_1 ICGx4_ASAP7_75t_SL -> ICGx4_ASAP7_75t_L
    kit update: abandon_block_port\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL -> SDFHx1_ASAP7_75t_L
    kit update: _23328_ AOI333xp33_ASAP7_75t_R -> AO333x1_ASAP7_75t_R + INVx1_ASAP7_75t_R
    kit update: _23403_ OAI333xp33_ASAP7_75t_R -> OA333x1_ASAP7_75t_R + INVx1_ASAP7_75t_R
    kit update: 6 instances swapped to an allowed twin, 2 rebuilt, 0 banned instances left

The flops and clock gates keep their footprint and place, so only their Vt changes. The AOI333 and OAI333 have no allowed twin in any Vt, and each becomes its non-inverting gate and an inverter, the smallest pair with the same function. The rebuilt NOR2 lay on a near-critical path, and the pair left 1.2 ps of setup at SS in the flow. The setup round sized one cell, and its routing left three M1 opens on the nets around the new gates::

    kit ECO setup: 3 shorts or opens left, not extracted
    kit ECO: 67 nets at router markers
    kit ECO markers_1: 66 nets to route again
    kit ECO markers_1: 1 shorts or opens left, not extracted
    kit ECO: 2 nets at router markers
    kit ECO markers_2: 1 nets to route again
    kit ECO: 0 nets at router markers

The first marker round cleared those opens but left one on ``clk_core`` at the root buffer by the south edge, a net that it had not been given. The router disturbs clock trunks on its own in an ECO. In an earlier run of the trial, the marker rounds also took every clock net with a pin near a marker, and the opens moved along the tree for three rounds before they ended. The rounds now take neighbouring clock nets only at a marker on a clock net, and up to five rounds are allowed. The partition trial ended at 17.1 ps of setup at SS in the flow, with insertion 1.1 ps later than at its start, and changed 13 of 28,314 standard cells (4 added, 2 removed, 7 resized, none moved).

The top trial (``top-kit-trial-1``) ran on the trial partition's new views, whose abstract differs from the frozen one around the rebuilt gates and the root buffer. It replaced its own eight banned cells in one round, found no marker against the new abstract, and changed 12 of 43,878 cells. Sign-off's routing check passed on it with that abstract (6 of 6 items, no open, short or rule marker).

We then ran the frozen check of the sign-off command on both trials, against the frozen DEFs. At each level it failed on exactly the two rebuilt instances, and every other item (ports, pins, pin order, outline, logic) passed::

    FAIL  frozen       5 of 6 items passed
            fail placement: 2 changes: _23328_ (removed), _23403_ (removed)

With those two names under ``except`` in a scratch copy of the partition configuration, the check passed (``frozen.except allows 2 changes``). That is the use of ``except`` in the ECO configurations: it lists only instances that the kit update forces out, and it is empty now.

Checks seen to fail
-------------------

Each new check failed once on a bad input, and the ECO configurations keep the proofs as faults, which ``signoff run --only faults`` passed at both levels:

- ``check-banned-LEVEL``: one ``SDFHx1_ASAP7_75t_L`` of the ECO partition netlist made ``SDFHx1_ASAP7_75t_SL``, and one ``ICGx5_ASAP7_75t_L`` of the top made SLVT (``FAIL lzhc_part banned instances 1``).
- ``check-eco-changes-LEVEL``: 5% of the partition's standard cells moved by one site (``5.00% of the standard cells changed, over 4%``), one partition SRAM moved, one partition block of the top moved, and the top's ``out_valid`` pin moved by one track.
- A missing or cut-off DEF gives FAIL with exit code 2.

The frozen design's own checks (flat timing, clock tree, SLVT share, scan, four-state) were shown to fail when they were written. The ECO runs them unchanged on the ECO netlists and parasitics, with the clock tree held to the limits of 595 and 100 ps in place of the frozen design's aim of 565 ps and without its 25 ps setup aim.

Run times
---------

On this machine, with 4 threads:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - ``make kit-update``
     - 1 min 46 s
   * - ``make eco-kit`` (both ECOs, views, GDS, pictures)
     - 2 min 53 s
   * - ``make eco-kit-trial`` (both levels, from the frozen databases)
     - 7 min 31 s
   * - partition sign-off, ``--only slack,electrical,clocks,frozen``
     - 6 min 21 s
   * - top sign-off, ``--only slack,electrical,clocks,frozen``
     - 20 min 38 s
   * - ``make checks-eco``
     - 2 min 33 s
   * - frozen check on the partition trial / routing and frozen checks on the top trial
     - 2 min 10 s / 18 min 41 s
   * - ``--only faults``, partition / top
     - 17 s / 1 min 37 s

The ECO script itself took 12 s at the partition and 35 s at the top on the frozen levels, where it ran no round. The GDS streams, pictures and views take the rest of ``make eco-kit``. Each of the four rounds of the partition trial took about 40 s.

Detours round staging RAM 2 (release 1.1)
-----------------------------------------

With the spare cells in the top (``a420f51``), the kit ECO added only 4 cells, and sign-off's ``electrical`` check of the ECO top failed::

    fail slew/shift/SS: 2 pins over; worst load_slew14280/A 0.352 ns (at most 0.32), load_slew17210/A 0.3493 ns (at most 0.32)

Both nets run between the formatter's gap and the gap between RAMs 2 and 3, close to the south edge, 52 and 57 um apart. The bottom rows of M6 over RAM 2 are full (113 and 117 of 120 tracks at RAM 2's edges, record "Spare cells at the top: trial at global route"), so the router took them up beside the RAM, across the band above it and down again: 270 and 235 um of wire. The frozen top already routed them so, and the strong driver that the kit ECO puts beside each driver could not bring 270 um under 320 ps on the updated kit.

The kit ECO now takes each net that is still over the limit after that round, and whose wire is more than twice as long as the span of its pins, and puts a second ``BUFx12f`` at the top of its detour, where the band above the RAM has rows (``d3664dc``). On the same frozen databases:

.. list-table::
   :header-rows: 1

   * - net
     - buffer at
     - wire before
     - wires after, to / from the buffer
   * - ``net16584`` (``load_slew14280``)
     - x 358.2, y 86.4 um
     - 269.8 um
     - 113.0 / 94.8 um
   * - ``net16797``
     - x 392.7, y 65.6 um
     - (305 ps, the third miss of the 290 ps limit)
     - 125.0 / 67.8 um
   * - ``net16922`` (``load_slew17210``)
     - x 372.8, y 86.1 um
     - 235.3 um
     - 112.1 / 110.1 um

The ECO then changed 7 cells, left no load pin over the 290 ps limit and no router marker, and ``signoff run signoff/lzhc_top_eco.toml --only electrical`` passed 13 of 13 items. The other checks of that configuration were run in the clean build of ``d3664dc``.

Open
----

- Until ``62dab1e`` the frozen check could not judge an ECO that changed nothing: with the frozen DEF as start it stopped with ``error run: frozen.start is the final layout itself``. With the frozen netlist as start it compares ports, netlist and clock tree, and the partition's placement, pins and outline rest on the project's change check.
- In the first runs on the frozen levels of ``top-route-11`` equivalence, the testbench and gate-level runs, placement, grid, routing, antennas, power, IR drop, DRC and LVS were not run on the ECO databases. The clean ``make signoff`` of ``71847a2`` ran every check on both ECO configurations.
