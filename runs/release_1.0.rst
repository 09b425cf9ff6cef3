Release 1.0: clean sign-off of 99970e2
======================================

Release 1.0 is the commit ``99970e2`` with the sign-off record of its own clean run (``73807ea``, which changes only ``runs/signoff.csv``). This record gives the clean ``make signoff`` of ``99970e2``, the second whole run of every configuration with ``--release``, and extra draws of the sign-off DRC on the partition. Release 1.0 is **not signed off**: the items listed under "Open" stay in ``signoff/pending`` or are open at the ECO's levels.

The run was made on a machine that replaced the one of the earlier records, with 15 cores.

The clean run
-------------

A fresh clone of ``99970e2`` with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` (log times 12:23 to 15:12, 2 h 49 min). Synthesis, both layouts, the views, the kit update and the kit ECO of both levels took 15 minutes; the rest was the four sign-off runs, one after another, and the project's checks beside them. The verdicts::

    === verdicts
    lzhc_part: SIGNOFF PASS
    lzhc_top: SIGNOFF PASS
    checks: FAIL
    lzhc_part_eco: SIGNOFF OPEN
    lzhc_top_eco: SIGNOFF OPEN
    checks-eco: PASS

``make checks`` failed on the M6 check alone (``signoff/pending``, row ``lzhc_top_m6_demand``), and every other check of both designs passed. The excerpts are in ``signoff_99970e2_lzhc_part.txt``, ``signoff_99970e2_lzhc_top.txt``, ``signoff_99970e2_lzhc_part_eco.txt``, ``signoff_99970e2_lzhc_top_eco.txt`` and ``checks_99970e2.txt``.

``make fingerprint`` gave the same checksums as the signed-off build of ``71847a2`` and its second build (record "Reproducibility of the layout"), on a different machine::

    d6fe65d55746f0a1 lzhc_part/6_final.def
    6960d9437afa2081 lzhc_part/6_final.gds
    3e8887a3f18348f6 lzhc_top/6_final.def
    3280f49f332aa704 lzhc_top/6_final.gds

The frozen databases and their sign-off figures are therefore those of ``71847a2`` to the last digit, and ``--record`` rewrote none of the frozen figures in ``runs/signoff.csv``. It rewrote three of ``lzhc_top_eco`` (cell area, wire length and setup slack), because the kit ECO's slew fix of ``4dada30`` came after ``71847a2``.

After the run, ``make views`` wrote the hand-off views of both designs from the same build (10 minutes, beside the first release run), and ``make build/lzhc_top_eco/6_final.png`` the ECO top's picture (``lzhc_top_eco_route.png``). The frozen top's picture (``lzhc_top_route.png``) is of the same layout, from the run of ``71847a2``.

Figures of the run
------------------

Sign-off figures are the sign-off command's; "flat" figures are the project's checks on the same netlists and parasitics. Slack in ps; the ECO design is timed on the updated kit's corners.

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
   * - clock latency and skew of the level alone, SS (sign-off)
     - 206.3, 25.4
     - 210.6, 26.7
     - 410.5, 46.3
     - 423.8, 50.0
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
   * - placed cells, utilization
     - 28,306, 53.4%
     - 28,306, 53.4%
     - 46,645, 62.2%
     - 47,405, 62.2%
   * - die
     - 114.48 x 151.47 um (17,340 um2)
     - same
     - 540 x 270 um (145,800 um2)
     - same
   * - router violations, DRC markers (windows drawn)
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
     - SIGNOFF OPEN (frozen, a 'tool:' row)
     - SIGNOFF PASS
     - SIGNOFF OPEN (levels, from the partition's ECO)

The top's power includes the four partitions. The timing, power and IR figures rest on the SRAMs' typical-only views and the specification's SRAM power, so they are estimates.

The ECO top passes the slew limit in this run: the one pin that failed it in the run of ``71847a2`` (``_43009_/C2``, 336 ps against 320 ps) is now driven by the strong buffer that ``4dada30`` puts beside the driver of a net still over the limit. Its ``electrical`` check passed 13 of 13 items. Its ``frozen`` check passed 6 of 6 items against the frozen routed database. The ECO's own checks passed in this run, the stand-alone SDC of the ECO views included: every endpoint of both modes at SS and FF timed with a largest difference of 0.000000 ps against the committed constraints.

Correction: the pass of the stand-alone SDC check did not hold. A later clean build of release 1.0 (``e405708``, the same databases) failed ``make checks-eco`` on the ECO views at FF in ``func``, on five ``candidate_need`` endpoints by up to 0.000611 ps. The cause was not the one that ``99970e2`` had addressed (the second read of the parasitics) but the timer's threads, which made the same session on the same files give either of two slacks. The pass above was one of those outcomes, so release 1.0 does not pass ``make checks-eco`` on every build. ``8a36c4c`` runs the check on one thread (record "Hand-off views of the frozen design", section "One thread"), and release 1.0.1 carries it.

Release runs
------------

After the clean run, ``73807ea`` committed the recorded figures, and ``signoff run signoff/CONFIG.toml --release -j 14`` ran on each configuration of that checkout, one at a time, on the databases of the clean run. A release run is a second whole run, so it also compares the figures with the record.

``lzhc_part`` and ``lzhc_top`` gave SIGNOFF PASS under the release bars, and their ``record`` checks passed on every recorded figure (excerpts ``release_lzhc_part.txt`` and ``release_lzhc_top.txt``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lzhc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lzhc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs drew the same DRC windows as the clean run.

``lzhc_part_eco`` gave SIGNOFF FAIL under the release bars, as expected: its frozen check stops as in the clean run, and a release counts an open item as failed. Its 30 other checks passed, ``record`` among them (``release_lzhc_part_eco.txt``)::

    ERROR frozen       0 of 1 items passed, 16 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL lzhc_part_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

``lzhc_top_eco`` gave SIGNOFF FAIL on ``levels`` alone, which reads the ECO partition's OPEN report of the clean run; its 31 other checks passed, ``electrical``, ``frozen`` and ``record`` among them (``release_lzhc_top_eco.txt``)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lzhc_part: build/signoff/lzhc_part_eco/report.json says OPEN [open: listed at the block's level]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL lzhc_top_eco (not signed off): 31 passed; failed: levels; not applicable: antenna, rebuilt

The four release runs took 2 h 47 min (15:12 to 17:59).

More draws of the DRC
---------------------

The sign-off DRC draws 39 of the partition's 192 windows of 10 um and 303 of the top's 1,512. To check more of the partition, ``signoff run signoff/lzhc_part.toml --only drc --seed N`` ran with seeds 1 to 4 (``-j 4``, 11 to 16 minutes each, each in its own output folder) on the partition of the clean run. Each passed (``drc: 3 of 3 items passed``, no marker beyond the stock rules). Counted from the window clips that the five runs wrote, they covered 102 distinct windows of 192 (53%), the clean run's draw included. The rest of the partition and four fifths of the top were not checked by the deck.

Open
----

- ``lzhc_top_m6_demand``: the frozen top's global route has cells at 100% of their free M6 tracks over every staging RAM, against 85% (record "M6 over the staging RAMs"). ``make checks`` fails on it.
- ``lzhc_part_eco:frozen``: the sign-off command's frozen check stops on the partition's ECO, whose final DEF is the frozen DEF byte for byte, and it cannot read the frozen routed database (schema revision 0.139 against its 0.129). It is a 'tool:' row, and the project's change check stands in (0 cells changed). The ECO partition's verdict is SIGNOFF OPEN.
- The ECO top's ``levels`` check reads the ECO partition's OPEN and stays open with it, so ``lzhc_top_eco`` is SIGNOFF OPEN although all its own checks passed.
- With ``--release`` an open item fails, so neither ECO configuration can pass a release run while those rows stand.
- DRC covered about half of the partition's windows and a fifth of the top's.
