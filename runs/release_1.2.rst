Release 1.2: the mended output buffer, STATUS bit 6 in the RTL, the top laid out again
=====================================================================================

Release 1.2 changes the top's RTL in two ways: the output buffer's two faults are mended (``8e3c574``, record "Output buffer: pages granted twice and grants during a raw release"), and ``STATUS`` bit 6 (output stalled), which release 1.1 built by a metal-only ECO, is in the RTL and the top testbench (``e91d554``). The top is therefore synthesized, placed and routed again by the flow of release 1.1, spares included, and the kit-update ECO runs on it. The partition's RTL and layout are unchanged. The flat timing check now gives the partitions' SRAMs the derate of their typical-only views (``56346de``). The metal-only ECO of release 1.1 is outside the build (``eco/README.rst``).

The figures of this record come from one clean ``make signoff`` of ``179ce18``. The commits after it up to the record change documents, ``runs/``, and the kept release 1.1 files of ``eco/`` and ``flow/metal_eco.mk``, which the build does not read.

The clean run
-------------

A fresh clone of ``179ce18`` with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` (08:55 to 11:39, 2 h 44 min, exit status 0). It built synthesis, both layouts, the kit update, the kit-update ECO of both levels and every GDS, and signed off the four configurations one at a time. The verdicts::

    === verdicts
    lzhc_part: SIGNOFF PASS
    lzhc_top: SIGNOFF PASS
    checks: PASS
    lzhc_part_eco: SIGNOFF PASS
    lzhc_top_eco: SIGNOFF PASS
    checks-eco: PASS
    === routability aim
    m6-demand (routability aim, not a sign-off target): MISSED

Every configuration gave SIGNOFF PASS and every project check passed, so the gate of release 1.2 is passed in one clean run. The clone stood beside the locked limits, and the ``lock`` check passed in each configuration (2 of 2). The M6 aim over the staging RAMs is outside the gate and stays missed (``signoff/pending``, row ``lzhc_top_m6_demand``).

The excerpts are ``signoff_179ce18_lzhc_part.txt``, ``signoff_179ce18_lzhc_top.txt``, ``signoff_179ce18_lzhc_part_eco.txt``, ``signoff_179ce18_lzhc_top_eco.txt`` and ``checks_179ce18.txt``. ``--record`` wrote the figures of the four configurations into ``runs/signoff.csv`` (``5298b5a``), which the release runs compare. The picture ``release_1.2_top_route.png`` is the routed frozen top of this build.

``make fingerprint`` on the build::

    d6fe65d55746f0a1 lzhc_part/6_final.def
    d6ba41aaa9ab0323 lzhc_part/6_final.v
    6960d9437afa2081 lzhc_part/6_final.gds
    33899a3ac3314d34 lzhc_top/6_final.def
    801dcc01407aa61f lzhc_top/6_final.v
    944cb42af708f5d9 lzhc_top/6_final.gds

The partition's checksums are those of releases 1.0 to 1.1.

Figures of the run
------------------

Slack in ps from the sign-off command's ``slack`` check, per mode and corner; the ECO configurations are timed on the updated kit's corners. "Flat" figures are the project's checks on the same netlists and parasitics, through the partitions, with the partitions' SRAMs derated as their own constraints derate them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lzhc_part``
     - ``lzhc_part_eco``
     - ``lzhc_top``
     - ``lzhc_top_eco``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup ``func``, SS / FF
     - +90.2 / +282.1
     - +85.1 / +281.0
     - +124.1 / +355.1
     - +90.7 / +361.6
   * - hold ``func``, SS / FF
     - +28.1 / +9.5
     - +28.4 / +9.6
     - +31.7 / +10.4
     - +30.7 / +10.5
   * - setup ``shift``, SS / FF
     - +5,677.3 / +5,811.7
     - +5,675.4 / +5,810.6
     - +1,026.8 / +1,102.2
     - +1,023.4 / +1,100.5
   * - flat setup ``func``, SS / FF
     - in the top's figure
     - in the top's figure
     - +80.6 / +348.1
     - +73.6 / +342.5
   * - flat hold ``func``, SS / FF
     -
     -
     - +28.1 / +9.4
     - +28.4 / +9.6
   * - flat setup ``shift``, SS / FF
     -
     -
     - +1,026.8 / +1,102.2
     - +1,023.4 / +1,100.5
   * - flat insertion, SS / FF (31,052 sinks)
     -
     -
     - 475.7 / 296.2
     - 486.9 / 303.7
   * - flat skew, SS / FF
     -
     -
     - 70.7 / 49.9
     - 70.4 / 50.4
   * - die area (um2)
     - 17,340 (114.48 x 151.47 um)
     - 17,340
     - 145,800 (540 x 270 um)
     - 145,800
   * - cell area (um2), utilization
     - 4,414.8, 53.4%
     - 4,414.8, 53.4%
     - 7,197.2, 62.3%
     - 7,201.4, 62.3%
   * - standard cells (flow's count)
     - 28,306
     - 28,306
     - 46,103
     - 46,119
   * - wire length (um)
     - 208,260
     - 208,260
     - 765,893
     - 765,474
   * - static IR drop VDD / VSS
     - 0.41% / 0.41%
     - 0.41% / 0.41%
     - 1.13% / 1.16%
     - 1.13% / 1.16%
   * - power, workload at TT (mW)
     - 40.7
     - 40.8
     - 202.6
     - 203.0
   * - SLVT share (project check)
     - 1.3%
     - 1.3%
     - 5.4%
     - 5.4%

The margins that the frozen design keeps for the kit update hold on the frozen top: flat setup +80.6 ps at SS (aim at least +25), insertion 475.7 ps (aim at most 565) and skew 70.7 ps (aim at most 85). Hold at FF is +9.4 ps flat and +10.4 ps at sign-off, against +9.3 ps in release 1.1. The SLVT share of the top rose from 1.4% to 5.4% (limit 35%): the new placement and repair chose more SLVT cells. The project's checks found 0 banned instances at both levels of the ECO design, 16 of 46,103 standard cells changed by the top's kit ECO (0.03%, all added, none removed, resized or moved) and none at the partition, full scan shift through 21 of 21 chains (31,153 scan flops, one more than 1.1: the ``STATUS`` bit 6 register) on the frozen and kit-ECO netlists, known control outputs from reset, and a stand-alone SDC of each design's hand-off views that times every endpoint as the committed constraints do (largest difference 0.000000 ps on each mode and corner).

The bench figures of the sign-off command, on the mended RTL: the top's bench check passes 16 of 16 items over its 12 runs, with lines 99.79% and branches 99.65% covered, mutants 29 of 30 (the survivor, mutant 20, is equal to the RTL) and 20 of 20 in control logic; the workload gives 1,314 MB/s in 84,785 cycles (at least 1,100). The partition's bench check passes 14 of 14 items, with 12,242 cycles per block on the workload (at most 12,288).

The kit-update ECO of the top
-----------------------------

On the updated kit the frozen top started with 0 banned instances and setup +64.3 ps at SS in the flow's own timing. The ECO's slew repair found 16 nets over the slew limit and mended each with one added buffer, with no net rerouted as a detour: 16 of 46,103 standard cells (0.03%), none removed, resized or moved, no macro, block or pin moved. The partition's ECO changed nothing, as in every release. The sign-off ``frozen`` check passed 6 of 6 at the top and 3 of 3 at the partition.

Flat timing with the partitions' SRAM derate
--------------------------------------------

The flat check now derates the partitions' ``fakeram_256x64`` and ``fakeregfile_128x64`` by the partition's own constraints (10% early, 40% late on delay and setup). To show what that changes on this layout, the flat check's loading ran once more on the gate build's frozen top without the derate lines, from a scratch copy outside the project, with a query of the worst path into, and out of, the 32 partition SRAMs (func mode):

.. list-table::
   :header-rows: 1

   * - path
     - without the derate
     - with it (the check as committed)
   * - worst flat setup, SS / FF
     - +80.6 / +348.1
     - +80.6 / +348.1
   * - worst flat hold, SS / FF
     - +28.1 / +9.4
     - +28.1 / +9.4
   * - setup into a partition SRAM, SS
     - +102.4 (``u_part1/u_window.u_odd.u_ram``)
     - +82.4 (same pin)
   * - setup from a partition SRAM, SS / FF
     - +640.2 / +767.0
     - +563.9 / +690.7
   * - hold from a partition SRAM, SS / FF
     - +181.6 / +184.9
     - +170.7 / +174.0

The worst flat path lies inside the partitions' resolver (``slot_end`` to ``search_position``) and holds no SRAM, so the worst figures do not move; the paths at the SRAMs lose 20 ps of setup into them and 76 ps out of them, and meet the rule with room. On the kit-ECO top the committed check gives +73.6 ps, and the copy without the derate +74.9 ps. The query script was not committed, and only func mode was queried. The check refuses to run when a master that it is to derate has no instance: a scratch copy that named one more master, ``fakeram_absent``, stopped with ``no instances of fakeram_absent to derate`` and exit status 1 on the same build.

M6 over the staging RAMs
------------------------

``make m6-demand``, on the frozen top's global route of this build (``checks_179ce18.txt``): tracks used across each RAM's middle 48.2%, 71.9%, 78.8% and 36.8%, with 1,148, 2,837, 3,825 and 1,326 cells over 85% and cells at 100% over every RAM, so the closure review's aim of 85% is still missed. At RAM 2's edges, the bottom 8 um use 100 and 103 of 120 tracks, against 109 and 112 in release 1.1 and 104 and 105 in release 1.0.1, so the spare plan's aim of no more than 1.0.1 is met on this layout. That came with the new placement, not from a change made for it. Global routing had no overflow, and the router closed with 0 markers.

Release runs
------------

A fresh clone of ``5298b5a``, whose design, flow, constraints and configurations are those of ``179ce18`` (the commits between them add the kept release 1.1 notes of ``eco/`` and ``runs/signoff.csv``), with an empty build folder and beside the locked limits, ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` (11:43 to 13:57, 2 h 13 min, exit status 0). It rebuilt every level from the RTL, and each sign-off compared its figures with those that the gate run recorded::

    === verdicts
    lzhc_part: SIGNOFF PASS
    lzhc_top: SIGNOFF PASS
    checks: PASS
    lzhc_part_eco: SIGNOFF PASS
    lzhc_top_eco: SIGNOFF PASS
    checks-eco: PASS
    === routability aim
    m6-demand (routability aim, not a sign-off target): MISSED

The lines of each configuration that bear on the release (excerpts ``release_1.2_lzhc_part.txt``, ``release_1.2_lzhc_top.txt``, ``release_1.2_lzhc_part_eco.txt`` and ``release_1.2_lzhc_top_eco.txt``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lzhc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  routing      6 of 6 items passed, 2713 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lzhc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       3 of 3 items passed, 76 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lzhc_part_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 520 s
    PASS  routing      6 of 6 items passed, 2747 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lzhc_top_eco: 32 passed; not applicable: antenna, rebuilt

Every configuration gave SIGNOFF PASS with ``--release``, so release 1.2 is signed off. ``make fingerprint`` on the second build printed the checksums of section "The clean run" for both levels' final DEF, netlist and GDS: the second whole run rebuilt the same layouts. Its sign-off DRC ran on the same 303 and 39 windows, with no judged marker.

DRC coverage
------------

The sign-off DRC checks a fifth of a level's windows of 10 um, and ``--seed N`` draws others. After the release runs, we rebuilt the kit-ECO design, the one that tapes out, with ``make eco-kit`` in a clean clone of ``5298b5a`` on a replaced machine. Its final DEF, netlist and GDS of both frozen levels have the checksums of section "The clean run". On that build ``signoff run signoff/lzhc_top_eco.toml --only drc [--seed N] -j 4 --out FOLDER`` ran without a seed (the sign-off's draw, with the same 187,592 unjudged markers as the clean run) and with seeds 1 to 8, three at a time beside bench and formal runs (4,669 to 5,430 s a draw). ``runs/drc_windows.py`` counted the distinct windows (excerpt ``drc_1.2_top_eco.txt``):

.. list-table::
   :header-rows: 1

   * - draw
     - windows not seen before
     - judged markers
   * - sign-off's draw
     - 303
     - 0
   * - seeds 1 to 8
     - 151, 112, 84, 82, 59, 64, 51 and 51
     - 0 in each

So 957 of the kit-ECO top's 1,512 windows (63.3%) were checked, with no judged marker. Each draw found 179,267 to 187,620 markers in the 14 rules that stock blocks break too, which the deck does not judge. As in releases 1.0.1 and 1.1, each draw adds fewer new windows, and 90% was not reached: at the last draws' rate of about 50 new windows a draw, the 404 windows still needed would take at least eight more, and more as the rate falls. The frozen top differs from the kit-ECO top only in the kit ECO's 16 cells and their wiring, and it had only the sign-off's draw. The partition is byte for byte that of release 1.0.1, whose draws checked 128 of its 192 windows (record "Release 1.0.1", section "DRC coverage").

Three more draws (seeds 9 to 11) were started on the same build and stopped unfinished, at about 67 of 303 windows each, because they would not have ended in the time we had, so they give no figure.

An earlier attempt at three of these draws, on the release-run build, gave no figure. Each was started under a ``timeout 2700`` of our own command line, which stopped it after 45 minutes, before the draw had reported. The sign-off command set no such limit.

What was not run
----------------

- The sign-off DRC checked 303 of each top's 1,512 windows and 39 of the partition's 192, with no judged marker. Eight further draws bring the kit-ECO top to 957 windows (63.3%) and leave 90% unreached (section "DRC coverage"). The frozen top had the sign-off's draw only.
- The long random cases that showed the output buffer's faults (80 blocks with random output bursts, four seeds) were not run again on the mended RTL for this release; the bench's ``full_buffer`` run stood for them (record "Output buffer: pages granted twice and grants during a raw release"). They were run after it, on the same RTL, and pass (record "Output buffer: long output-stall cases").
- The grant rule had no formal check in this release; the assertion ``grant_rule`` holds in every bench run. A bounded check on the same RTL came after it (record "Grant rule check of the output buffer").
