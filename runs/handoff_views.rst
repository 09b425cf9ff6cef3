Hand-off views of the frozen design
===================================

We built the hand-off views of the frozen design with ``make views-frozen`` on the signed-off databases: the top of ``top-route-11`` (RTL ``2823316``, flow ``043d61a``) and the partition of RTL ``bf19e3a`` and flow ``f13527b``. Both levels' final files were linked into the build folder as they stand, and make was given ``-o`` for each level's ``6_final.odb`` and ``6_final.gds``, so that no layout stage ran again. The ECO design has no databases yet, and its views were not built.

Views
-----

- The partition's LEF and Liberty were written again on the way, since the top's views now wait for them, and came out byte for byte equal to the ones that the top was built and signed off with.
- The top's LEF, pin order and three Liberty views took under two minutes together. The six SDC sessions took about 75 s each, and the whole run 9 min 16 s.
- The GDS (229 MB) has ``lzhc_top`` as its only top cell, with four instances of ``lzhc_part``, whose cell holds 304,205 shapes of its own (read back with KLayout).
- The pin order lists 399 signal pins: 131 on the west edge and 138 on the east edge, on M4, and 130 on the south edge, on M5.

Each stand-alone SDC carries the figures of its own corner. The port budgets count from the register nearest the mean clock arrival, so the reference pin changes from corner to corner.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk_core`` mean arrival
     - neighbour shift
     - ``clk_core`` reference register
   * - ``func``, SS
     - 452.068 ps
     - 142.932 ps
     - ``u_dispatch.open_block[0]$_DFFE_PP_``
   * - ``func``, TT
     - 333.156 ps
     - 113.094 ps
     - ``u_drain.fifo[0][21]$_DFFE_PP_``
   * - ``func``, FF
     - 265.268 ps
     - 91.732 ps
     - ``g_fifo[1].u_seq_fifo.entries[0][12]$_DFFE_PP_``
   * - ``shift``, SS / TT / FF
     - 453.565 / 334.534 / 266.484 ps
     - none in this mode
     - a register of its own at each corner

Two other readings of the same constraints differ from these. Sign-off extracts the layout again with its own via resistances, and on its SPEF of ``top-route-11`` the timer reads a shift of 137.385 ps at SS from ``u_drain.fifo[2][64]$_DFFE_PP_``. That is what sign-off's own timing of the top used, and we reproduced it exactly in our session with that SPEF. The router answers the arrival helper by another way, and on the delivered SPEF it gave 143.113 ps against the timer's 142.932 ps. The views therefore take their figures from the delivered SPEF in the timer that sign-off runs.

SDC check
---------

``make check-views-sdc-frozen`` timed the top on the delivered netlist and SPEF under the committed constraints and under the stand-alone SDC, one session each, as sign-off reads them.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup endpoints
     - hold endpoints
     - largest difference
     - constraints held
     - verdict
   * - ``func``, SS
     - 21,548
     - 21,466
     - 0.000000 ps
     - the same
     - PASS
   * - ``func``, FF
     - 21,548
     - 21,466
     - 0.000000 ps
     - the same
     - PASS
   * - ``shift``, SS
     - 4,435
     - 4,432
     - 0.000000 ps
     - the same
     - PASS
   * - ``shift``, FF
     - 4,435
     - 4,432
     - 0.000000 ps
     - the same
     - PASS

The four runs took 13 min 11 s. The count of ``func`` endpoints at SS equals the 43,014 slack lines of sign-off's own ``func`` timing at SS.

To see the check fail, we raised one figure of a copy of ``lzhc_top_func_slow.sdc`` by 1 ps, the output stream's maximum output delay from 470 to 471 ps, and ran the check on that copy (``VIEWS_SDC_frozen``)::

    FAIL frozen-func-slow: 137 endpoints differ, by up to 0.999978 ps; the timer held other constraints (21548 setup and 21466 hold endpoints, largest difference 0.999978 ps)
      max output setup out_data[79] (clk_core): 176.110349 ps committed, 175.110371 ps stand-alone

The timer keeps each delay in single precision, and it held 471 ps as 471.000031 ps. The first version of the generator wrote each figure to six decimals, and such a figure can round to a neighbouring stored value, so the generator now writes every figure in full, as the timer got it.

One thread
----------

A clean build of release 1.0 (``e405708``, whose databases are byte for byte those of the clean run of ``99970e2``) failed the check of the ECO views at FF in ``func``, where the clean run of ``99970e2`` had passed it::

    FAIL eco-func-fast: 5 endpoints differ, by up to 0.000611 ps (21548 setup and 21466 hold endpoints, largest difference 0.000611 ps)
      max setup u_outbuf.candidate_need[7]$_DFF_P_/D (clk_core): 820.138013 ps committed, 820.137402 ps stand-alone

We timed the committed constraints alone three times in the same way, on the same files of the build of ``99970e2``, with the four threads that the check then used. Two of the three sessions gave these five endpoints (``candidate_need[5]`` to ``[9]`` of the output buffer) 0.0006 ps more slack than the third. So the difference does not come from the constraints or from the order in which they ask for arrivals. It comes from the timer's threads. The path report of the two outcomes shows where. At the AND4 ``_37990_`` two arrivals meet, from ``u_formatter.limit[16]`` on pin A at 327.075287 ps and from ``limit[18]`` on pin C at 327.075897 ps, with the same output slew. Some sessions carry the earlier one on, and the endpoint then has 0.0006 ps more slack than the later, correct one gives.

With one thread the outcome does not change. Seven sessions on one thread, the committed constraints and the stand-alone SDC, each twice with and once without the second read of the parasitics that ``99970e2`` had added, gave the same slack on every endpoint, the later arrival among them. The timer, both in the check and when it writes the stand-alone SDC, now runs on one thread (``TIMER`` in the layout's make include), and the second read of the parasitics is gone, since it did not cause the pass. The check keeps its exact comparison. Given a one-thread session as the committed run and one of the four-thread sessions as the stand-alone run, it fails as it did in the clean build, on the same five endpoints by 0.000611 ps.

The check then ran with one thread on both clean builds, the build of ``99970e2`` and the clean run of ``35d378b`` (record "Release 1.0.1"), each with its own views and stand-alone SDC:

.. list-table::
   :header-rows: 1

   * - build
     - views
     - endpoints and checks
     - largest difference
     - verdict
   * - ``99970e2``, the clean run's databases
     - frozen and ECO, ``func`` and ``shift``, SS and FF
     - 8 checks, 21,548 / 21,466 setup / hold endpoints in ``func``, 4,453 / 4,450 in ``shift``
     - 0.000000 ps in each
     - 8 PASS
   * - ``35d378b``, clean run
     - the same
     - the same counts
     - 0.000000 ps in each
     - 8 PASS

On the build of ``99970e2`` the stand-alone SDC written on one thread came out byte for byte the same as the one written on four threads, in all eight files.

Not checked
-----------

- Nothing of the ECO design, whose databases do not exist on this branch.
- The Liberty views and the LEF against the layout. No check of ours compares them, and sign-off does not judge a block's Liberty against its layout.
- In the LEF the M9 straps, on which the bumps land, stand as obstructions and not as supply pins, as the abstract writer makes them.
