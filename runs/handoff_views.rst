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

Not checked
-----------

- Nothing of the ECO design, whose databases do not exist on this branch.
- The Liberty views and the LEF against the layout. No check of ours compares them, and sign-off does not judge a block's Liberty against its layout.
- In the LEF the M9 straps, on which the bumps land, stand as obstructions and not as supply pins, as the abstract writer makes them.
