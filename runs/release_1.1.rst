Release 1.1: spare cells at the top and STATUS bit 6 by metal only
===================================================================

Release 1.1 adds 490 spare cells to the top of release 1.0.1 (plan, section "Top"), rebuilds the frozen top and the kit-update ECO on them, and makes one functional change, ``STATUS`` bit 6 (output stalled), by a metal-only ECO on the routed kit-ECO top, from spare cells alone. The frozen RTL and the partition are those of release 1.0.1.

The figures of this record come from one clean ``make signoff`` of ``e7c94dc``, whose flow is that of ``ec60371``. The commits after ``ec60371`` up to ``e7c94dc`` changed only the README. The release runs were a second whole run from a clean clone, with ``--release`` (section "Release runs").

What the gate run of 492f7ad left open
---------------------------------------

The first clean run of the release flow (``492f7ad``, record "Release 1.1: the first clean sign-off run") failed the three top configurations on the sign-off routing check alone: 16 end-of-line keep-out markers on M5 where the top's wires end on the clock pin and ``start_block[1]`` of each partition. ``ec60371`` changes the partition abstract so that the obstruction left on a pin's track beyond the pin net's end starts 0.049 um past it, outside M5's end-of-line keep-out of 0.048 um, a strip that the partition's own routing check keeps free of other metal. Two obstruction pieces of the abstract moved (at x 57.216 and 60.336 um). The top's layout, netlist and timing came out with the figures of the 492f7ad build to the last digit of the flow's summary, and the sign-off routing check passed on all three tops in the run below.

The clean run
-------------

A fresh clone of ``e7c94dc`` with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` (log times 16:46 to 18:40, 1 h 54 min), which built synthesis, both layouts, the frozen ECO, the kit update, the kit-update ECO of both levels, the patched sources, their synthesis, the metal-only ECO and every GDS, and signed off the five configurations one at a time. The verdicts::

    === verdicts
    lzhc_part: SIGNOFF PASS
    lzhc_top: SIGNOFF PASS
    checks: PASS
    lzhc_part_eco: SIGNOFF PASS
    lzhc_top_eco: SIGNOFF PASS
    checks-eco: PASS
    lzhc_top_metal_eco: SIGNOFF PASS
    checks-metal-eco: PASS
    === routability aim
    m6-demand (routability aim, not a sign-off target): MISSED

Every configuration gave SIGNOFF PASS and every project check passed, so the gate of release 1.1 is passed in one clean run. The target's exit status was not captured (the run was started in the background); by its rule it is 1 only when a step lacks a PASS, and every step has one. The M6 aim over the staging RAMs is outside the gate and stays missed (``signoff/pending``, row ``lzhc_top_m6_demand``).

The routing check of each top::

    lzhc_top            PASS  routing      6 of 6 items passed, 1794 s
    lzhc_top_eco        PASS  routing      6 of 6 items passed, 1613 s
    lzhc_top_metal_eco  PASS  routing      6 of 6 items passed

The metal ECO's own checks::

    PASS  frozen       6 of 6 items passed, 282 s
            note: nets_rerouted = 20, with no bound
    PASS  faults       4 of 4 items passed, 28 s
    SIGNOFF PASS lzhc_top_metal_eco: 31 passed; not applicable: antenna, rebuilt, record

The excerpts are ``signoff_e7c94dc_lzhc_part.txt``, ``signoff_e7c94dc_lzhc_part_eco.txt``, ``signoff_e7c94dc_lzhc_top.txt``, ``signoff_e7c94dc_lzhc_top_eco.txt``, ``signoff_e7c94dc_lzhc_top_metal_eco.txt`` and ``checks_e7c94dc.txt``. ``--record`` wrote the figures of all five configurations into ``runs/signoff.csv``, which is committed with this record and which the release runs compared.

``make fingerprint`` on the build::

    d6fe65d55746f0a1 lzhc_part/6_final.def
    d6ba41aaa9ab0323 lzhc_part/6_final.v
    6960d9437afa2081 lzhc_part/6_final.gds
    29034e3c6fa16e7e lzhc_top/6_final.def
    115641f3e9011f44 lzhc_top/6_final.v
    518cf7b6d81d3f9f lzhc_top/6_final.gds

The partition's checksums are those of releases 1.0 and 1.0.1: the partition is unchanged.

Figures of the run
------------------

Slack in ps from the sign-off command's ``slack`` check, per mode and corner; the ECO configurations are timed on the updated kit's corners. "Flat" figures are the project's checks on the same netlists and parasitics, through the partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lzhc_part``
     - ``lzhc_part_eco``
     - ``lzhc_top``
     - ``lzhc_top_eco``
     - ``lzhc_top_metal_eco``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup ``func``, SS / FF
     - +90.2 / +282.1
     - +85.1 / +281.0
     - +84.5 / +343.3
     - +47.8 / +349.3
     - +47.8 / +349.2
   * - hold ``func``, SS / FF
     - +28.1 / +9.5
     - +28.4 / +9.6
     - +29.8 / +9.3
     - +29.9 / +9.4
     - +29.9 / +9.4
   * - setup ``shift``, SS / FF
     - +5,677.3 / +5,811.7
     - +5,675.4 / +5,810.6
     - +1,052.2 / +1,114.9
     - +1,050.3 / +1,114.1
     - +1,050.3 / +1,114.1
   * - hold ``shift``, SS / FF
     - +28.1 / +9.5
     - +28.4 / +9.6
     - +29.8 / +9.3
     - +29.9 / +9.4
     - +29.9 / +9.4
   * - flat setup ``func``, SS / FF
     - in the top's figure
     - in the top's figure
     - +64.0 / +342.2
     - +48.0 / +331.3
     - +48.0 / +331.1
   * - flat hold ``func``, SS / FF
     - 
     - 
     - +28.1 / +9.3
     - +28.4 / +9.4
     - +28.4 / +9.4
   * - flat setup ``shift``, SS / FF
     - 
     - 
     - +1,052.2 / +1,114.9
     - +1,050.3 / +1,114.1
     - +1,050.3 / +1,114.1
   * - flat hold ``shift``, SS / FF
     - 
     - 
     - +28.1 / +9.3
     - +28.4 / +9.4
     - +28.4 / +9.4
   * - flat insertion, SS / FF (31,051 sinks)
     - 
     - 
     - 461.4 / 288.6
     - 473.5 / 296.9
     - 473.5 / 296.9
   * - flat skew, SS / FF
     - 
     - 
     - 73.2 / 51.5
     - 74.9 / 53.8
     - 74.9 / 53.8
   * - die area (um2)
     - 17,340 (114.48 x 151.47 um)
     - 17,340
     - 145,800 (540 x 270 um)
     - 145,800
     - 145,800
   * - cell area (um2), utilization
     - 4,414.8, 53.4%
     - 4,414.8, 53.4%
     - 7,201.2, 62.3%
     - 7,204.9, 62.3%
     - 7,204.9, 62.3%
   * - standard cells (flow's count)
     - 28,306
     - 28,306
     - 46,921
     - 46,935
     - 46,935
   * - wire length (um)
     - 208,260
     - 208,260
     - 763,652
     - 763,828
     - 764,150
   * - static IR drop VDD / VSS
     - 0.41% / 0.41%
     - 0.41% / 0.41%
     - 1.13% / 1.16%
     - 1.13% / 1.16%
     - 1.13% / 1.16%
   * - power, workload at TT (mW)
     - 40.7
     - 40.8
     - 202.5
     - 202.9
     - 202.9

The margins of release 1.0.1 hold on the frozen top: flat setup +64.0 ps at SS (at least +25), hold met at FF (+9.3 ps), insertion 461.4 ps (at most 565) and skew 73.2 ps (at most 85). Hold at FF, +9.3 ps flat and at sign-off, is the thinnest margin of the release, 2.1 ps below the +11.4 ps of release 1.0.1. The project's checks found 0 banned instances at both levels of the ECO and metal-ECO designs, 14 of 46,921 standard cells changed by the top's kit ECO (0.03%, none moved) and none at the partition, full scan shift through 21 of 21 chains (31,152 scan flops) on the frozen, kit-ECO and metal-ECO netlists, known control outputs from reset, an SLVT share of 1.4% at the top and 1.3% in the partition, and a stand-alone SDC of each design's hand-off views that times every endpoint as the committed constraints do (largest difference 0.000000 ps on each mode and corner).

What the spares cost
--------------------

Against the frozen top of release 1.0.1 (its clean run of ``35d378b``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1
     - 1.1
   * - standard cells (flow's count)
     - 46,645
     - 46,921 (+276; the spares are 490 cells and 65.8 um2)
   * - cell area, utilization (project check)
     - 7,041.4 um2, 62.2%
     - 7,201.2 um2, 62.3%
   * - scan flops
     - 31,082
     - 31,152 (+70 spare flops)
   * - sign-off setup at SS, hold at FF
     - +82.2, +11.4 ps
     - +84.5, +9.3 ps
   * - flat setup ``func`` at SS
     - +68.3 ps
     - +64.0 ps
   * - flat insertion, skew at SS
     - 492.7, 77.8 ps
     - 461.4, 73.2 ps
   * - M6 at RAM 2's edges, bottom 8 um, flow's global route
     - 104 and 105 of 120 tracks
     - 109 and 112 of 120 tracks (aim missed)
   * - M6 across the RAMs' middles, flow's global route
     - RAMs 0 to 3: 48.4%, 72.8%, 82.0%, 36.4%; cells over 85%: 1,394, 3,539, 4,580, 1,091
     - RAMs 0 to 3: 49.1%, 73.6%, 80.8%, 38.1%; cells over 85%: 1,285, 3,335, 4,142, 1,327 (``make m6-demand``)
   * - global-route overflow
     - 0
     - 0
   * - kit ECO of the top
     - 1,234 cells changed (760 buffers)
     - 14 cells changed (13 strong drivers, 1 detour buffer)
   * - sign-off setup of the kit-ECO top at SS
     - +67.5 ps
     - +47.8 ps

The spares themselves take 490 cells; the rest of the difference is the placement and repair that followed them. The lower setup margin of the kit-ECO top (+47.8 against +67.5 ps) comes with far fewer ECO cells: the slew repair of the kit ECO now mends only the nets over the limit, one by one (record "Closing the spared top", section "Slew repair in the ECO rounds").

The metal-only ECO
------------------

``make eco-metal`` on the kit-ECO top of this build, from ``build/lzhc_top_metal_eco/logs`` and ``reports``:

- Spares used, 8: ``spare_out_edge_SDFHx1_0`` (the stall register), ``spare_out_edge_NAND2x1_0`` and ``spare_out_edge_NOR2x1_0`` (its next state), four strong buffers ``spare_out_edge_BUFx12f_0``, ``spare_outbuf0_east_BUFx12f_0``, ``spare_staging2_east_BUFx12f_0`` and ``spare_gap1_BUFx12f_0`` across the output buffer and RAMs 3 and 2, and ``spare_regs_OAI22x1_0`` on the read word's bit 6. No cell was added, removed, moved or resized: the ECO has 46,935 standard cells like its start.
- Nets changed, 20, of which 7 are new (``stalled_next``, ``stalled_terms_n``, ``stalled_n_1`` to ``stalled_n_4`` and ``status_stalled_read``); routed alone and spliced into the start's wiring. The stage's wiring check: ``49119 unchanged nets compared, 0 differ; 20 changed nets, 20 of them with new wiring or pins``. The router reported 0 markers.
- The sign-off command's ``frozen`` check against the kit-ECO top's final DEF: 6 of 6 (``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree``, each 0 changes), with ``nets_rerouted = 20``, equal to the 20 changed nets.
- Layers touched: the changed nets' wire lies on M2 to M7 and their vias on V1 to V6; no other net's wiring changed on any layer. Their wire by layer, start (the 13 nets that existed) and ECO: M2 19.6 and 8.0 um, M3 33.6 and 7.8, M4 15.8 and 166.2, M5 7.3 and 152.5, M6 110.2 and 243.7, M7 67.6 and 2.4; vias V1 to V6 from 91, 84, 20, 8, 5 and 10 to 97, 87, 63, 92, 32 and 10.
- Timing before and after (sign-off, updated kit): ``func`` setup +47.8 / +47.8 ps at SS and +349.3 / +349.2 ps at FF, hold +29.9 / +29.9 and +9.4 / +9.4 ps; ``shift`` unchanged. Flat: setup +48.0 / +48.0 ps at SS and +331.3 / +331.1 ps at FF, hold unchanged. The slowest changed net, the run from the stall register to the register bridge, has 774.3 ps of setup at SS; the largest slew on a changed net is 155.2 ps (``_29632_``), under the 320 ps limit (``reports/changed_nets.rpt``).
- ``STATUS`` bit 6 on the metal-ECO design: the configuration names the patched copy as its design, and the sign-off command's ``bench`` (15 of 15), ``coverage``, ``mutants``, ``equiv``, ``gatesim`` (22 of 22) and ``rtl`` checks on it passed (``signoff_e7c94dc_lzhc_top_metal_eco.txt``). The testbench of the patched copy checks the bit cycle by cycle from what its ports saw (record "Top bench for STATUS bit 6").

The pictures ``release_1.1_top_route.png`` (the routed frozen top) and ``release_1.1_metal_eco_route.png`` (the metal ECO, with its changed nets and used spares drawn) come from this build.

Release runs
------------

The release runs began on the gate run's build, one configuration at a time with an output folder of its own: ``lzhc_part`` and ``lzhc_part_eco`` gave SIGNOFF PASS with ``--release``, and then the machine was replaced during the run of ``lzhc_top``, and the build was lost with it. The release runs were therefore made as a second whole run instead: a fresh clone of ``c387a2e``, whose design, flow, constraints and configurations are those of ``e7c94dc`` (the commits between them add only this record, its excerpts, ``runs/signoff.csv`` and documents), with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` (log times 19:52 to 21:42, 1 h 49 min, exit status 0). It rebuilt every level from the RTL, and each sign-off compared its figures with those that the gate run recorded in ``runs/signoff.csv``::

    === verdicts
    lzhc_part: SIGNOFF PASS
    lzhc_top: SIGNOFF PASS
    checks: PASS
    lzhc_part_eco: SIGNOFF PASS
    lzhc_top_eco: SIGNOFF PASS
    checks-eco: PASS
    lzhc_top_metal_eco: SIGNOFF PASS
    checks-metal-eco: PASS
    === routability aim
    m6-demand (routability aim, not a sign-off target): MISSED

The lines of each configuration that a release run adds or that bear on the release (excerpts ``release_1.1_lzhc_part.txt``, ``release_1.1_lzhc_top.txt``, ``release_1.1_lzhc_part_eco.txt``, ``release_1.1_lzhc_top_eco.txt`` and ``release_1.1_lzhc_top_metal_eco.txt``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lzhc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  routing      6 of 6 items passed, 1609 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lzhc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       3 of 3 items passed, 42 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lzhc_part_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 428 s
    PASS  routing      6 of 6 items passed, 1697 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lzhc_top_eco: 32 passed; not applicable: antenna, rebuilt
    PASS  frozen       6 of 6 items passed, 304 s
    PASS  routing      6 of 6 items passed, 1608 s
            note: nets_rerouted = 20, with no bound
    PASS  faults       4 of 4 items passed, 29 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lzhc_top_metal_eco: 32 passed; not applicable: antenna, rebuilt

Every configuration that passed the gate gave SIGNOFF PASS with ``--release``, so release 1.1 is signed off. ``make fingerprint`` on the second build printed the same checksums as on the first (section "The clean run"), for both levels' final DEF, netlist and GDS: the second whole run rebuilt the same frozen layouts. The sign-off DRC ran on 303 of each top's 1,512 windows and 39 of the partition's 192, as many as in the gate run, with no judged marker.

DRC coverage
------------

The sign-off DRC checks a fifth of a level's windows of 10 um, and ``--seed N`` draws others. After the release runs, ``signoff run signoff/lzhc_top_metal_eco.toml --only drc --seed N -j 4 --out FOLDER`` ran seeds 1 to 9 on the metal-ECO top of that build, the design that tapes out, three at a time (21:42 to 23:29, 1,973 to 2,103 s a draw). ``runs/drc_windows.py`` counted the distinct windows over the release run's draw and the nine others (excerpt ``drc_1.1_metal_eco.txt``):

.. list-table::
   :header-rows: 1

   * - draw
     - windows not seen before
     - judged markers
   * - release run of ``lzhc_top_metal_eco``
     - 303
     - 0
   * - seeds 1 to 9
     - 139, 107, 78, 77, 51, 52, 47, 48 and 44
     - 0 in each

So 946 of the metal-ECO top's 1,512 windows (62.6%) were checked, with no judged marker; each draw found 175,843 to 184,571 markers in the 14 rules that stock blocks break too, which the deck does not judge. Every draw added fewer new windows than the one before it, as in release 1.0.1, and 90% was not reached: at the last draws' rate of about 45 new windows a draw, it would take at least ten more. The kit-ECO top differs from the metal-ECO top only in the 20 changed nets, and from the frozen top in the kit ECO's 14 cells and their wiring; those two tops had only the sign-off's draw. The partition is byte for byte that of release 1.0.1, whose draws checked 128 of its 192 windows (record "Release 1.0.1", section "DRC coverage"); no further partition draw ran.

Open
----

- The M6 aim over the staging RAMs (``signoff/pending``), missed as in release 1.0.1, and the aim of no more M6 tracks at RAM 2's edges than 1.0.1 (109 and 112 against 104 and 105), missed after four attempts (record "Spare cells at the top: trial at global route").
- DRC coverage below 90%: 946 of the metal-ECO top's 1,512 windows (62.6%) in ten draws, and 128 of the partition's 192 (67%, release 1.0.1's draws of the same layout), with no judged marker (section "DRC coverage").
