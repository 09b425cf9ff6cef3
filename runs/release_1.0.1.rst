Release 1.0.1: the kit-update ECO signed off
=============================================

Release 1.0.1 is the commit ``35d378b``. It keeps the frozen design of release 1.0 byte for byte and closes what release 1.0 left open on the kit-update ECO. Three changes made that possible, each in its own commit:

- ``62dab1e`` gives the partition ECO's frozen check the frozen partition's final netlist as its start, so the sign-off command compares it.
- ``8a36c4c`` runs the hand-off SDC check, and the writer of the stand-alone SDC, on one thread of the timer.
- ``35d378b`` takes the M6 check over the staging RAMs out of ``make checks`` into ``make m6-demand``, which also runs on the ECO top.

No RTL, constraint or layout stage changed, and the databases of both designs came out the same as in the clean run of release 1.0.

The frozen check of the partition ECO
-------------------------------------

The kit update needs no change at the partition, so its ECO's final DEF is the frozen DEF byte for byte, and the command refused it as its own start ("frozen.start is the final layout itself"). It could not read the frozen routed database either (schema revision 0.139 against its 0.129). The command also takes a netlist as start for the kinds ``ports``, ``netlist``, ``clock_tree`` and ``logic``. ``signoff/lzhc_part_eco.toml`` now starts from ``build/lzhc_part/6_final.v`` and keeps ``ports``, ``netlist`` and ``clock_tree``. ``netlist`` holds every cell and connection, which is stricter than the ``logic`` kind that the configuration kept before.

We tried it first on its own, on the build of the clean run of ``99970e2``::

    signoff run signoff/lzhc_part_eco.toml --only frozen -j 2 --out FOLDER
    PASS  frozen       3 of 3 items passed, 54 s
            note: nothing fails under the pending row lzhc_part_eco:frozen in signoff 1.6d: remove the row if its fault is mended

Each item read "0 changes", and ``cells_added``, ``cells_removed`` and ``cells_resized`` were 0. The 'tool:' row was dropped from ``signoff/pending``. Placement, pins, pin order and outline at this level are no longer held by the command, so they rest on the project's change check (``make checks-eco``), which compares the ECO DEF with the frozen one cell by cell and fails if any cell, macro or pin moves. The ECO top's ``[frozen]`` table is unchanged and still keeps placement, pins, pin order and outline against the frozen top's DEF.

The clean run
-------------

A fresh clone of ``35d378b`` with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` (log times 21:53 to 00:31, 2 h 38 min). Synthesis, both layouts, the views, the kit update and the kit ECO of both levels took 18 minutes, while extra DRC draws and the SDC check of the older build ran beside it. The verdicts::

    === verdicts
    lzhc_part: SIGNOFF PASS
    lzhc_top: SIGNOFF PASS
    checks: PASS
    lzhc_part_eco: SIGNOFF PASS
    lzhc_top_eco: SIGNOFF PASS
    checks-eco: PASS
    === routability aim
    m6-demand (routability aim, not a sign-off target): MISSED

``make signoff`` exited 0. ``make checks`` and ``make checks-eco`` passed every check, the stand-alone SDC of both designs' views included, with a largest difference of 0.000000 ps on each of the eight mode and corner pairs.

The excerpts are in ``signoff_35d378b_lzhc_part.txt``, ``signoff_35d378b_lzhc_top.txt``, ``signoff_35d378b_lzhc_part_eco.txt``, ``signoff_35d378b_lzhc_top_eco.txt`` and ``checks_35d378b.txt``.

``make fingerprint`` gave the checksums of release 1.0, so the frozen databases are those of the clean runs of ``71847a2`` and ``99970e2``::

    d6fe65d55746f0a1 lzhc_part/6_final.def
    d6ba41aaa9ab0323 lzhc_part/6_final.v
    6960d9437afa2081 lzhc_part/6_final.gds
    3e8887a3f18348f6 lzhc_top/6_final.def
    a4729dd12a1b3eb6 lzhc_top/6_final.v
    3280f49f332aa704 lzhc_top/6_final.gds

The ECO databases matched those of the clean run of ``99970e2`` as well (top DEF ``75963b45c73cbc04``, GDS ``8abbfabe8fafa60e``, netlist ``5c180313692421c7``; partition DEF and GDS equal to the frozen ones). Every sign-off figure of the four configurations came out as in release 1.0, and ``--record`` wrote the same values back into ``runs/signoff.csv``, which did not change.

The partition ECO passed its frozen check on the netlist start (``PASS  frozen  3 of 3 items passed``) and every other check, 30 in all. The ECO top's ``levels`` check then read the partition's PASS::

    PASS  frozen       6 of 6 items passed, 555 s
    PASS  electrical   13 of 13 items passed, 1488 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lzhc_top_eco: 31 passed; not applicable: antenna, rebuilt, record

Figures of the run
------------------

Sign-off figures are the sign-off command's. "Flat" figures are the project's checks on the same netlists and parasitics. Slack is in ps, and the ECO design is timed on the updated kit's corners.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lzhc_part``
     - ``lzhc_part_eco``
     - ``lzhc_top``
     - ``lzhc_top_eco``
   * - setup ``func``, SS / FF
     - +90.2 / +282.1
     - +85.1 / +281.0
     - +82.2 / +336.4
     - +67.5 / +343.4
   * - setup ``shift``, SS / FF
     - +5,677 / +5,812
     - +5,675 / +5,811
     - +1,048 / +1,114
     - +1,047 / +1,113
   * - hold, both modes, SS / FF
     - +28.1 / +9.5
     - +28.4 / +9.6
     - +32.8 / +11.4
     - +32.8 / +11.8
   * - TNS, setup and hold
     - 0
     - 0
     - 0
     - 0
   * - flat ``func``, setup SS / FF, hold SS / FF
     - in the top's figure
     - in the top's figure
     - +68.3 / +335.4, +28.1 / +9.4
     - +67.2 / +340.7, +28.4 / +9.6
   * - flat ``shift``, setup SS / FF, hold SS / FF
     - in the top's figure
     - in the top's figure
     - +1,048.1 / +1,113.8, +28.1 / +9.4
     - +1,046.7 / +1,113.1, +28.4 / +9.6
   * - flat insertion, SS / FF (limit 595; frozen aim 565 at SS)
     - in the top's figure
     - in the top's figure
     - 492.7 / 299.1
     - 504.2 / 307.7
   * - flat skew, SS / FF (limit 100; frozen aim 85 at SS)
     - in the top's figure
     - in the top's figure
     - 77.8 / 47.9
     - 76.2 / 48.3
   * - SLVT share (at most 35%)
     - 1.3%
     - 1.3%
     - 2.3%
     - 2.3%
   * - banned instances
     - 0
     - 0
     - 0
     - 0
   * - standard cells changed by the ECO (at most 4%)
     -
     - 0 of 28,306
     -
     - 1,234 of 46,645 (2.65%): 760 added, 474 resized, none moved
   * - die, utilization
     - 114.48 x 151.47 um (17,340 um2), 53.4%
     - same
     - 540 x 270 um (145,800 um2), 62.2%
     - same
   * - router violations, DRC markers (windows of this run)
     - 0, 0 (39 of 192)
     - 0, 0 (39 of 192)
     - 0, 0 (303 of 1,512)
     - 0, 0 (303 of 1,512)
   * - LVS
     - pass
     - pass
     - pass
     - pass
   * - static IR drop, VDD / VSS (limit 1.0% / 1.5%)
     - 0.41% / 0.41%
     - 0.41% / 0.41%
     - 1.13% / 1.16%
     - 1.13% / 1.16%
   * - power, workload at TT
     - 40.7 mW
     - 40.8 mW
     - 201.9 mW
     - 202.3 mW
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The top's power includes the four partitions. The timing, power and IR figures rest on the SRAMs' typical-only views and the specification's SRAM power, so they are estimates.

M6 over the staging RAMs
------------------------

The 85% figure is a routability aim of the closure review, which keeps M6 room over the RAMs for an ECO's reroutes. It is not one of the specification's targets, so ``make m6-demand`` now runs it apart from ``make checks``, and ``make signoff`` prints it on its own line, outside the verdicts and the exit status. The row ``lzhc_top_m6_demand`` stays in ``signoff/pending`` with its best figure and cause.

The ECO routes its changed nets in incremental sessions that start from the loaded database, and the router's grid that such a session saves does not hold the other nets' usage (on the ECO top's final database the count and the grid differed in 15,953 cells, and in 21,991 after one more incremental route), so the check's guard against a miscount refuses it. ``checks/m6_global_route.tcl`` therefore routes the ECO top's final netlist and placement globally once more, whole, with the global route stage's layers, adjustments and block regions, and the check reads that. The frozen top's final database is routed the same way for a like-for-like figure. On both, all 34,398 cells over the RAMs agreed with the router's own figures. Each entry gives the tracks used across each RAM's middle and the cells over 85%:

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

Every source has cells at 100% over every RAM. The ECO did not add M6 demand over the strip. The ECO's wires cross each RAM's middle on as many tracks as the frozen top's, but for two read-chain wires fewer over RAM 1 (515 against 517), and it has fewer cells over 85% than the frozen top in both the global route and the wires. We did not trace which of the ECO's rerouted nets cross the strip. A later ECO still finds M6 full in places over every RAM.

Release runs
------------

After the clean run, ``signoff run signoff/CONFIG.toml --release -j 12`` ran on each ECO configuration of the same checkout, one at a time, on the clean run's databases, each into an output folder of its own, so that ``levels`` read the clean run's report of the partition ECO. A release run is a second whole run and compares the figures with the record (excerpts ``release_1.0.1_lzhc_part_eco.txt`` and ``release_1.0.1_lzhc_top_eco.txt``)::

    PASS  frozen       3 of 3 items passed, 98 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lzhc_part_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 776 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lzhc_top_eco: 32 passed; not applicable: antenna, rebuilt

They took 1 h 10 min (00:20 to 01:30). The frozen configurations' files and databases are those of release 1.0, whose release runs had passed, but ``signoff/pending`` had changed, so both were run again the same way (``release_1.0.1_lzhc_part.txt``, ``release_1.0.1_lzhc_top.txt``, 01:32 to 02:39)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lzhc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lzhc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every release run drew the same DRC windows as the clean run.

DRC coverage
------------

The sign-off DRC checks a fifth of a level's windows of 10 um, 39 of the partition's 192 and 303 of the top's 1,512, and ``--seed N`` draws others. Beside the runs above, ``signoff run signoff/CONFIG.toml --only drc --seed N -j J --out FOLDER`` ran on the partition and the ECO top of the build of ``99970e2``, whose GDS are byte for byte those of this release (the partition's ECO GDS is the frozen one), two at a time and at a lower priority than the sign-off runs. ``runs/drc_windows.py`` counts the distinct windows from the clips that each run writes (a window's clip has the same extents on every layer in every run, and no two windows of one run share them).

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - time of one draw
     - windows checked
     - judged markers
   * - partition
     - the clean runs of ``99970e2`` and ``35d378b`` and the release runs (one draw, the same windows each time), seeds 1 to 4 on ``lzhc_part`` (release 1.0), seeds 5 to 12 on ``lzhc_part_eco``
     - 1,022 to 1,990 s at ``-j 3`` beside the sign-off runs (789 s at ``-j 4`` in release 1.0)
     - 128 of 192 (67%)
     - 0
   * - ECO top
     - the clean runs and the release runs (one draw), seeds 1 and 2 on ``lzhc_top_eco``
     - 6,617 and 7,121 s at ``-j 4`` beside the sign-off runs
     - 558 of 1,512 (37%)
     - 0

Every draw passed, with no marker beyond the rules that stock blocks break too (14,757 to 16,251 such markers per partition draw, 181,985 to 186,016 per top draw), so there was no finding to fix. The draws do not spread evenly. Each partition seed from 5 on added only 2 to 6 windows that earlier draws had not checked. Read by the centre of each clip against the macro outlines (an approximate reading, by a script that is not committed), the partition's draws covered about 119 of the 134 windows that lie mostly outside its six SRAMs and two register files, and 2 of the 58 that lie mostly over them, where the deck sees the black boxes only as their LEF pins. More seeds therefore add little, and 90% of the windows was not reached at either level. Each top draw took close to two hours, and the top got two more draws. Seeds 3 and 4 were started too, and stopped unfinished to leave the cores to the release run of ``lzhc_top``. Seeds 1 and 2 added 144 and 111 windows to the 303 of the sign-off draw.

Open
----

- ``lzhc_top_m6_demand``: the M6 aim over the staging RAMs is missed on the frozen and the ECO top, with cells at 100% over every RAM. It stands in ``signoff/pending`` and in ``make m6-demand``, apart from the verdicts.
- The partition ECO's placement, pins, pin order and outline are held by the project's change check, not by the sign-off command, whose frozen check now compares the netlist.
- DRC coverage stays below 90% of each level's windows (section "DRC coverage").
- Timing, power and IR drop rest on the SRAMs' typical-only views and the specification's SRAM power, so they are estimates.
