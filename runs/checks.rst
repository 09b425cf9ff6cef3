Project checks on the final netlists
====================================

The project's own checks (``make checks``, ``checks/``) ran on the final netlists and parasitics that the whole sign-off runs wrote for the frozen RTL (``bf19e3a``): the partition's passing run and the top's run of ``top-route-7``. Each check prints one PASS or FAIL line.

.. list-table::
   :header-rows: 1

   * - check
     - ``lzhc_part``
     - ``lzhc_top``
   * - SLVT share (at most 35%)
     - PASS, 1.3%
     - PASS, 2.1%
   * - four-state reset, control outputs known after reset
     - PASS, all 304 samples
     - PASS, 808 core and 95 register cycles
   * - scan shift through every chain
     - PASS, 4 chains, 5,418 scan flops
     - PASS, 21 chains, 31,082 scan flops
   * - outline
     - PASS, 1.32:1, 53.0% placed and 53.4% final
     - PASS, 2:1, channels 10.8 um
   * - clock insertion and skew, flat from ``clk_core`` (SS / FF)
     - in the top's figure
     - PASS, 454.3 / 283.9 ps, skew 83.9 / 59.8 ps over 30,981 sinks
   * - flat timing, ``func`` at SS
     - in the top's figure
     - FAIL, setup -5.7 ps (TNS -26.2 ps), hold +25.9 ps, partition port budgets missed
   * - flat timing, ``func`` at FF
     - in the top's figure
     - FAIL, setup +304.4 ps, hold +7.9 ps, minimum port arrivals missed
   * - flat timing, ``shift`` at SS and FF
     - in the top's figure
     - PASS, setup +1,043 / +1,112 ps, hold +25.9 / +7.9 ps

The flat clock check puts the partitions' flops at 370 to 412 ps and the top's at 400 to 454 ps at SS, so the whole design is inside the frozen design's aim of 565 ps.

The flat timing at SS misses setup by 5.7 ps on paths that the top's own sign-off times through the partition's Liberty view. The port-budget lines compare each boundary net with the partition's 706 ps budgets in context::

    flat func_slow: top_output_required margin -264.3 ps at u_part0/output1823/Y
    flat func_slow: part_input_required margin -151.9 ps at u_part1/input1814/A
    flat func_fast: output_min_arrival margin -269.6 ps at u_part2/output1855/Y
    flat func_fast: input_min_arrival margin -273.6 ps at u_part0/input1708/A

The partition's ports are registered on both sides, so these lines check the split of the period between the levels, while the setup and hold lines above check the register paths themselves. The split in the plan assumes that both sides' port registers sit next to the pins. We have not traced these misses to their paths yet, and they are open.

The banned-cell count of the kit update was not run, because no ECO database exists.
