Kit update: cost on the signed-off databases
============================================

The kit update is taken as an ECO on the signed-off design. Before the ECO we built the updated kit and timed the current signed-off databases with it, to see what the ECO has to recover. The databases measured are these:

- ``lzhc_part``: the partition of the frozen RTL (``bf19e3a``) laid out with the flow of ``f13527b``;
- ``lzhc_top``: ``top-route-11``, RTL ``2823316`` laid out with the flow of ``043d61a``.

What was run
------------

``make kit-update`` writes the updated kit to ``build/kit_update`` from the installed ASAP7 kit (``flow/kit_update.py``). ``make kit-cost`` then measured both levels, with its database variables pointed at the two signed-off databases::

    make kit-cost COST_ODB_lzhc_part=.../lzhc_part/6_final.odb COST_NETLIST_lzhc_part=.../lzhc_part/6_final.v \
                  COST_ODB_lzhc_top=.../lzhc_top/6_final.odb COST_NETLIST_lzhc_top=.../lzhc_top/6_final.v

For each level and each kit, one session extracts the routed database with ``extract_parasitics -ext_model_file``, as the ECO stage does, and times it in ``func`` mode at SS. A second session reads that SPEF and times FF. Each session loads one corner and sets ``SIGNOFF_ROLE``, so the SDC takes the neighbours' clock arrival of that corner, as sign-off does. The top reads the partition's signed-off timing views, which were written with the installed kit. The flat checks (``checks/flat_timing.tcl`` and ``checks/clock_tree.tcl``) then ran on both levels' netlists with the SPEFs of each kit.

The updated kit
---------------

The banned cells were found by a query of the Liberty files that ``cell_libs`` reads, at SS, TT and FF in all three Vts. The query takes the Vt from the library's name and checks it against the cell LEF that defines the cell. A flop or latch is a cell with an ``ff`` or ``latch`` group, and a clock gate is a cell with ``clock_gating_integrated_cell``. The AOI333 and OAI333 cells are found by their function. A cell with nine inputs matches where the inverse of its function (AOI) or its function of the inverted inputs (OAI) is an OR of three ANDs over three disjoint sets of three inputs. Drive comes from the cell name, because the Liberty has no drive attribute. The script checks that the drive-1 cells are exactly the SLVT flops and latches with the smallest output ``max_capacitance`` (46.08 fF against 92.16 fF and more at SS).

.. list-table::
   :header-rows: 1

   * - group
     - cells in each corner
     - cells
   * - drive-1 SLVT flops and latches
     - 7
     - ``DFFASRHQNx1``, ``DFFHQNx1``, ``DFFLQNx1``, ``DHLx1``, ``DLLx1``, ``SDFHx1``, ``SDFLx1``
   * - SLVT clock gates
     - 10
     - every ``ICG`` cell of the SLVT library
   * - AOI333 and OAI333
     - 6
     - ``AOI333xp33`` and ``OAI333xp33`` in RVT, LVT and SLVT

The query agrees with the names, library by library: the same 23 cells in every corner and nothing else. In particular, ``DFFHQx4`` (the smallest drive of its own function) and the non-inverting 3-3-3 gates were not picked. 21 of the 45 libraries were rewritten without these cells. The other 24 and the SRAM views are linked unchanged.

The banned cells are removed from the Liberty rather than marked ``dont_use``. A cell that has no Liberty view cannot be chosen by any repair, resize or buffering step. A banned instance left in a layout is then an error and cannot pass quietly. We checked this on a copy of the partition DEF with one ``SDFHx1_ASAP7_75t_L`` changed to ``SDFHx1_ASAP7_75t_SL``. Its slack check still passed, but ``constrained`` failed::

    FAIL  constrained  16 of 19 items passed, 430 s
            fail views: 1 cells or macros on signal nets have no Liberty view: SDFHx1_ASAP7_75t_SL

Marked ``dont_use``, the same cell would have kept its Liberty view and timed as before. ``DONT_USE_CELLS`` gains nothing under ``KIT=update``. Its patterns for the removed cells now match nothing, and the place-and-route tool only warns about that (STA-0101).

The wire capacitance on M1 to M7 is 1.10 times the installed value in both places. In ``setRC.tcl`` this is 9 values: the seven layers, plus the signal and clock estimates. In ``rcx_patterns.rules`` it is the coupling and fringe columns of the 210 capacitance tables (``OVER``, ``UNDER``, ``OVERUNDER``, ``DIAGUNDER``) on metals 1 to 7. The resistance tables (``RESOVER``), the resistance column and the tables of M8, M9 and the pad layer are unchanged. Extracted from the same database with both rule files, the total net capacitance and resistance compare as follows:

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - capacitance, installed / updated (pF)
     - capacitance ratio
     - resistance ratio
   * - ``lzhc_part``
     - 29,229
     - 33.192 / 36.511
     - 1.1000
     - 1.0000
   * - ``lzhc_top``
     - 46,374
     - 125.437 / 137.981
     - 1.1000
     - 1.0000

Every signal wire of both levels lies on M1 to M7, so the ratio is the full 10%.

Results
-------

All figures are from the ``make kit-cost`` run above (``build/kit_cost/table.txt``), in ps. Clock figures are the rising arrival of ``clk_core`` as min/mean/max. At the top, a partition's figure includes its inner tree delay from its timing view. They rest on the SRAMs' typical-only views and are estimates.

``lzhc_part``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS installed
     - SS updated
     - FF installed
     - FF updated
   * - setup WNS / TNS
     - 71.5 / 0
     - 64.3 / 0
     - 280.8 / 0
     - 280.2 / 0
   * - hold WNS / TNS
     - 27.3 / 0
     - 27.2 / 0
     - 9.8 / 0
     - 9.8 / 0
   * - clock at flops
     - 212.2 / 224.7 / 237.2
     - 216.6 / 229.2 / 242.5
     - 124.3 / 132.9 / 142.3
     - 126.6 / 135.5 / 145.4
   * - clock at SRAMs
     - 237.6 / 251.3 / 270.7
     - 241.6 / 256.0 / 275.9
     - 139.3 / 148.9 / 160.7
     - 141.6 / 151.7 / 163.8
   * - skew
     - 58.5
     - 59.3
     - 36.5
     - 37.2
   * - slew and capacitance violations
     - 0
     - 0
     - 0
     - 0

``lzhc_top``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS installed
     - SS updated
     - FF installed
     - FF updated
   * - setup WNS / TNS
     - 125.4 / 0
     - 101.5 / 0
     - 352.1 / 0
     - 357.0 / 0
   * - hold WNS / TNS
     - 25.3 / 0
     - 25.1 / 0
     - 7.4 / 0
     - 7.4 / 0
   * - clock at flops
     - 455.6 / 483.2 / 502.0
     - 471.3 / 498.1 / 518.4
     - 262.3 / 282.9 / 296.0
     - 270.8 / 291.0 / 305.6
   * - clock at SRAMs
     - 477.9 / 491.4 / 498.3
     - 493.5 / 506.7 / 514.4
     - 275.4 / 288.1 / 294.4
     - 283.8 / 296.5 / 303.3
   * - clock at partitions
     - 465.0 / 467.0 / 471.9
     - 472.9 / 475.3 / 480.5
     - 279.1 / 281.8 / 285.4
     - 283.9 / 286.7 / 290.5
   * - skew
     - 46.4
     - 47.1
     - 33.6
     - 34.8
   * - slew and capacitance violations
     - 0
     - 0
     - 0
     - 0

Flat, both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - SS installed
     - SS updated
     - FF installed
     - FF updated
   * - setup WNS / TNS
     - 70.6 / 0
     - 59.4 / 0
     - 344.3 / 0
     - 336.2 / 0
   * - hold WNS / TNS
     - 25.3 / 0
     - 25.1 / 0
     - 7.4 / 0
     - 7.4 / 0
   * - clock at top flops, min / max
     - 455.6 / 502.0
     - 471.3 / 518.4
     - 262.3 / 296.0
     - 270.8 / 305.6
   * - clock at partition flops, min / max
     - 414.3 / 446.0
     - 427.0 / 460.2
     - 245.6 / 270.3
     - 252.8 / 278.6
   * - clock at macros, min / max
     - 439.7 / 498.3
     - 452.1 / 514.4
     - 260.6 / 294.4
     - 267.8 / 303.3
   * - insertion / skew
     - 502.0 / 87.7
     - 518.4 / 91.3
     - 296.0 / 50.3
     - 305.6 / 52.8
   * - flat timing and clock checks
     - PASS
     - PASS
     - PASS
     - PASS

The partition's worst path at SS is the same before and after (``u_resolver.slot_end[1]`` to ``search_position[16]``) and loses 7.2 ps. At the top, the worst path at SS becomes the ``in_ready`` output (+101.5 ps). It runs from ``u_dispatch`` through three repeaters to the west edge and loses about 24 ps, while the output stream ports that were worst before (``out_data[59]``, +125.4 ps) lose less. At FF the top's worst setup gains 4.9 ps, because its worst path is a port path whose budget counts from the mean clock arrival, and that arrival moves later too. Hold changes by at most 0.2 ps. The flat port budgets still hold, with the least margin at SS on ``part_input_required`` (147.7 ps, from 150.8 ps) and at FF on ``output_min_arrival`` (30.0 ps).

We also ran ``signoff run --only slack`` on both signed-off levels with ``signoff/kit_update.toml`` included:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, signed-off / updated kit (ps)
     - hold at FF, signed-off / updated kit (ps)
   * - ``lzhc_part``
     - +88.4 / +83.4
     - +9.4 / +9.4
   * - ``lzhc_top``
     - +135.6 / +131.7
     - +7.2 / +6.6

The sign-off command also finds the ``in_ready`` output worst at the top with the updated kit, but at +131.7 ps, not +101.5 ps. Its port budget counts from a register near the mean clock arrival, and sign-off's reference register (``u_drain.fifo[2][42]``, clocked at 505.5 ps) is a different one from that of the one-corner session here (``g_fifo[3].u_seq_fifo.entries[1][8]``, 433.8 ps early). The ECO stage reads the constraints in the same order as this session, so it sees the lower figure.

Banned instances
----------------

``checks/banned_cells.py`` counts 0 banned instances at both levels::

    PASS lzhc_part banned instances 0 (limit 0)
    PASS lzhc_top banned instances 0 (limit 0)

The frozen flow already kept every banned cell out of the design. Synthesis bars AOI333 and OAI333 and maps flops and clock gates to LVT only. The layout's ``DONT_USE_CELLS`` keeps sequential cells off RVT and SLVT and bars AOI333 and OAI333 too. Every flop and clock gate at both levels is therefore LVT (``SDFH*`` and ``ICG*`` with the ``_L`` suffix).

What it means for the ECO
-------------------------

- No instance needs replacing. The ECO only has to re-extract with the updated rules and sign off with ``signoff/kit_update.toml``.
- Timing has room at both levels. The smallest setup slack is 59.4 ps flat at SS, above the frozen design's aim of 25 ps.
- The insertion target has room too: 518.4 ps against 595 ps.
- Skew has the least room: 91.3 ps flat at SS against 100 ps. On the signed-off top, sign-off's own parasitics read 3.0 ps more skew than this extraction (90.7 against 87.7 ps). Any repair that touches the top's clock tree or the staging registers' leaves (latest at ``u_staging.part_load_data[458]``) should keep that margin in view.
- The top was timed against the partition's signed-off views, which were written with the installed kit. The flat figures include the update inside the partitions. Once the partition changes, the views must be written again with ``KIT=update`` before the top is signed off.

On the clean frozen build
-------------------------

The frozen design was then closed again on a clean build (record "Closure of the frozen design", build ``n3``, flow ``3405a51``), and ``make kit-cost`` measured that database with the same scripts. The figures in ps are the flow's extraction; "flat" runs both levels' netlists with their SPEFs of each kit.

.. list-table::
   :header-rows: 1

   * - figure, SS
     - installed kit
     - updated kit
     - change
   * - partition setup
     - +73.2
     - +65.2
     - -8.0
   * - partition hold (FF)
     - +10.0
     - +10.0
     - 0.0
   * - top setup
     - +63.7
     - +62.7
     - -1.0
   * - top hold (FF)
     - +11.3
     - +11.7
     - +0.4
   * - top slew misses (290 ps limit of the top's ECO)
     - 3
     - 7
     - +4
   * - flat setup
     - +67.5
     - +61.1
     - -6.4
   * - flat hold (FF)
     - +10.0
     - +10.0
     - 0.0
   * - flat insertion
     - 488.9
     - 499.4
     - +10.5
   * - flat skew
     - 76.7
     - 75.1
     - -1.6
   * - banned instances, partition and top
     - 0 and 0
     - 0 and 0
     -

Wire capacitance rose by exactly 10% on both levels (33.316 to 36.648 pF in the partition, 129.631 to 142.594 pF at the top), with the same resistance. Setup stays above the 25 ps aim, insertion below 565 ps and skew below 85 ps. The top's own slew limit for its ECO (290 ps, tighter than the cells' 320 ps) is the only figure the update breaks, and the kit ECO mends it (record "Kit update ECO on the frozen levels").

Not run
-------

- ``shift`` mode and the TT corner were not timed by ``make kit-cost``. The two sign-off runs above covered them with the updated kit and passed.
- No other sign-off check ran with the updated kit.
- The extraction here leaves out sign-off's via resistances, so its absolute figures differ from sign-off's by a few ps. On the signed-off top, flat setup reads +70.6 ps here and +68.9 ps by sign-off's parasitics. The figures are meant as before-and-after differences.

Failure tests
-------------

Each step failed once on a bad input, as intended:

- The script with AOI and OA libraries that hold no AOI333 or OAI333 stopped with ``the query for AOI333 and OAI333 finds no cell``.
- A Liberty file with one closing brace removed stopped it with ``file ends inside a group or holds no library``.
- An extraction rules file with one short table row stopped it with ``short_row.rules:200: table row not understood``.
- An extraction rules file with an unknown table kind stopped it with ``table header not understood: Metal 3 ABOVE 2``.
- ``make kit-cost`` pointed at a missing database failed at ``ORD-0007``.
- The table script stopped on the missing SPEF of that run.

Run times
---------

The run times on the shared 15-core machine were as follows:

- ``make kit-update``: 1 min 55 s.
- ``make kit-cost``, both levels, both kits and the flat checks: 4 min 1 s.
- ``signoff run --only slack`` with the updated kit: 3 min 21 s on the partition and 14 min 21 s on the top.
- ``signoff run --only slack,constrained,electrical`` on the partition with one banned flop: 7 min 13 s.
