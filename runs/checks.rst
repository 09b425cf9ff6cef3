Project checks on the final netlists
====================================

The project's own checks (``make checks``, ``checks/``) ran in the same ``make signoff`` from a clean checkout of ``71847a2`` that signed off both levels, on the final netlists and parasitics that the two sign-off runs wrote. Each check prints one PASS or FAIL line. The clean ``make signoff`` of ``99970e2`` built the same databases byte for byte and gave every figure below again, the M6 miss included (``checks_99970e2.txt``, record "Release 1.0: clean sign-off of 99970e2"), and so did the clean ``make signoff`` of ``35d378b`` (``checks_35d378b.txt``, record "Release 1.0.1"). Since ``35d378b`` the M6 check is an aim of its own (``make m6-demand``) and no longer part of ``make checks``, which then passed.

.. list-table::
   :header-rows: 1

   * - check
     - ``lzhc_part``
     - ``lzhc_top``
   * - SLVT share (at most 35%)
     - PASS, 1.3%
     - PASS, 2.3%
   * - four-state reset, control outputs known after reset
     - PASS, all 304 samples
     - PASS, 808 core and 95 register cycles
   * - scan shift through every chain
     - PASS, 4 chains, 5,418 scan flops
     - PASS, 21 chains, 31,082 scan flops
   * - outline
     - PASS, 1.32:1, 50.9% placed and 53.4% final
     - PASS, 2:1, 61.6% placed and 62.2% final, channels 10.8 um
   * - clock insertion and skew, flat from ``clk_core`` (SS / FF; aims 565 ps and 85 ps at SS)
     - in the top's figure
     - PASS, 492.7 / 299.1 ps, skew 77.8 / 47.9 ps over 30,981 sinks
   * - flat timing, ``func`` at SS (aim +25 ps)
     - in the top's figure
     - PASS, setup +68.3 ps, hold +28.1 ps, partition port budgets held
   * - flat timing, ``func`` at FF
     - in the top's figure
     - PASS, setup +335.4 ps, hold +9.4 ps, minimum port arrivals held
   * - flat timing, ``shift`` at SS and FF
     - in the top's figure
     - PASS, setup +1,048 / +1,114 ps, hold +28.1 / +9.4 ps
   * - M6 over the staging RAMs, global route (an aim of at most 85%, ``make m6-demand``)
     -
     - missed, cells at 100% over every RAM (``signoff/pending``)

The flat clock check puts the top's own flops at 414.8 to 463.7 ps, the partitions' at 423.7 to 458.6 ps and the macros at 449.7 to 492.7 ps at SS. On ``top-route-11`` the partitions' flops had come 40 ps ahead of the top's (record "Closure of the frozen design").

Flat timing meets setup and hold on every register path, and the partitions' port budgets hold in context::

    flat func_slow: u_part0 mean clock arrival 406.3 ps, 196 boundary nets
    flat func_slow: part_output_arrival margin 275.7 ps at u_part0/output1847/Y
    flat func_slow: top_output_required margin 450.1 ps at u_part3/output1820/Y
    flat func_slow: top_input_arrival margin 377.6 ps at u_part3/input1674/A
    flat func_slow: part_input_required margin 156.9 ps at u_part0/input1814/A
    flat func_fast: output_min_arrival margin 28.8 ps at u_part2/output1830/Y
    flat func_fast: input_min_arrival margin 20.0 ps at u_part2/input1673/A

The flat checks were each seen to fail when they were written. The budget check fails with a budget share of 95% in place of the plan's 60% (``BUDGET_SHARE=0.95``), and the clock check failed on ``top-route-11``'s 90.7 ps against the 85 ps aim::

    FAIL flat timing func_slow setup 68.9 ps, hold 26.0 ps: part_output_arrival -131.0 ps at u_part3/output1820/Y; part_input_required -258.3 ps at u_part1/input1814/A

Earlier tops
------------

.. list-table::
   :header-rows: 1

   * - top
     - flat setup / hold at SS
     - flat clock at SS, insertion / skew
   * - ``top-route-7`` (frozen RTL)
     - -5.7 ps (TNS -26.2 ps) / +25.9 ps
     - 454.3 / 83.9 ps
   * - ``top-route-10``
     - +80.4 ps / +25.8 ps
     - 518.0 / 100.7 ps (FAIL, output buffer RAM 0 at 518.0 ps)
   * - ``top-route-11``
     - +68.9 ps / +26.0 ps
     - 509.6 / 90.7 ps
   * - ``71847a2`` (clean sign-off run)
     - +68.3 ps / +28.1 ps
     - 492.7 / 77.8 ps
   * - ``99970e2`` (clean sign-off run of release 1.0, same databases)
     - +68.3 ps / +28.1 ps
     - 492.7 / 77.8 ps

On ``top-route-7`` the flat setup miss lay on the output stream ports behind 13 hold buffers, which the flow's hold at FF, read against the slow corner's neighbour shift, had asked for.

The kit ECO's own checks (``make checks-eco``) are recorded in "Kit update ECO on the frozen levels".
