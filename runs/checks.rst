Project checks on the final netlists
====================================

The project's own checks (``make checks``, ``checks/``) ran on the final netlists and parasitics that the whole sign-off runs wrote: the partition's passing run on the frozen RTL (``bf19e3a``) and the top's passing run on ``top-route-11`` (RTL ``2823316``). Each check prints one PASS or FAIL line.

.. list-table::
   :header-rows: 1

   * - check
     - ``lzhc_part``
     - ``lzhc_top``
   * - SLVT share (at most 35%)
     - PASS, 1.3%
     - PASS, 1.8%
   * - four-state reset, control outputs known after reset
     - PASS, all 304 samples
     - PASS, 808 core and 95 register cycles
   * - scan shift through every chain
     - PASS, 4 chains, 5,418 scan flops
     - PASS, 21 chains, 31,082 scan flops
   * - outline
     - PASS, 1.32:1, 50.9% placed and 53.4% final
     - PASS, 2:1, 61.6% placed and 62.1% final, channels 10.8 um
   * - clock insertion and skew, flat from ``clk_core`` (SS / FF)
     - in the top's figure
     - PASS, 509.6 / 301.8 ps, skew 90.7 / 51.9 ps over 30,981 sinks
   * - flat timing, ``func`` at SS
     - in the top's figure
     - PASS, setup +68.9 ps, hold +26.0 ps, partition port budgets held
   * - flat timing, ``func`` at FF
     - in the top's figure
     - PASS, setup +337.4 ps, hold +7.0 ps, minimum port arrivals held
   * - flat timing, ``shift`` at SS and FF
     - in the top's figure
     - PASS, setup +1,045 / +1,111 ps, hold +26.0 / +7.0 ps

The flat clock check puts the partitions' flops at 418.9 to 452.3 ps, the top's at 462.2 to 509.6 ps and the macros at 444.7 to 507.0 ps at SS, so the whole design is inside the frozen design's aim of 565 ps.

Flat timing meets setup and hold on every register path, and the partitions' port budgets hold in context::

    flat func_slow: u_part0 mean clock arrival 403.0 ps, 196 boundary nets
    flat func_slow: part_output_arrival margin 280.6 ps at u_part3/output1820/Y
    flat func_slow: top_output_required margin 471.4 ps at u_part2/output1837/Y
    flat func_slow: top_input_arrival margin 331.7 ps at u_part3/input1815/A
    flat func_slow: part_input_required margin 153.3 ps at u_part1/input1814/A
    flat func_fast: output_min_arrival margin 29.7 ps at u_part3/output1855/Y
    flat func_fast: input_min_arrival margin 43.3 ps at u_part1/input1787/A

The first runs of the check on this top failed these lines by up to 268.9 ps at SS and 274.8 ps at FF. We traced the four worst pins in flat sessions of their own (``report_checks -through`` each pin, with the check's loading script). Two lay on scan paths (partition 0's chain 3 to the top's ``scan_out[3]``, and ``scan_in[7]`` into partition 1), and one on the path to a clock gate's enable inside partition 1, none of which the data-port budget is meant for. The fourth, ``u_part3/output1855/Y`` at FF, had a worst hold path from the partition's own ``seq_offset[2]`` register that reached the pin at 278.7 ps, which the check put 269.6 ps before a mean clock arrival of about 548 ps. That mean was wrong: the check took both edges of each clock pin, and the falling edge comes half a period after the rising one (668.7 ps at SS, against 403.0 ps from the rising edges alone). The check now takes the rising edges only, and reads each pin's figures from the worst path through it that neither starts nor ends at a scan port nor ends at a clock gate. Run with a budget share of 95% in place of the plan's 60% (``BUDGET_SHARE=0.95``), it fails as it must::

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

On ``top-route-7`` the flat setup miss lay on the output stream ports behind 13 hold buffers, which the flow's hold at FF, read against the slow corner's neighbour shift, had asked for.

The banned-cell count of the kit update was not run, because no ECO database exists.
