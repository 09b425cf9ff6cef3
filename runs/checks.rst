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
     - FAIL, setup +68.9 ps, hold +26.0 ps, partition port budgets missed
   * - flat timing, ``func`` at FF
     - in the top's figure
     - FAIL, setup +337.4 ps, hold +7.0 ps, minimum port arrivals missed
   * - flat timing, ``shift`` at SS and FF
     - in the top's figure
     - PASS, setup +1,045 / +1,111 ps, hold +26.0 / +7.0 ps

The flat clock check puts the partitions' flops at 418.9 to 452.3 ps, the top's at 462.2 to 509.6 ps and the macros at 444.7 to 507.0 ps at SS, so the whole design is inside the frozen design's aim of 565 ps.

Flat timing meets setup and hold on every register path. The port-budget lines compare each boundary net with the partition's 706 ps budgets in context, and these still fail::

    flat func_slow: top_output_required margin -268.9 ps at u_part0/output1824/Y
    flat func_slow: part_input_required margin -152.3 ps at u_part1/input1814/A
    flat func_fast: output_min_arrival margin -270.9 ps at u_part3/output1855/Y
    flat func_fast: input_min_arrival margin -274.8 ps at u_part1/input1813/A

The partition's ports are registered on both sides, so these lines check the split of the period between the levels, while the setup and hold lines check the register paths themselves. We traced the four worst pins in flat sessions of their own (``report_checks -through`` each pin, with the check's loading script):

- ``u_part0/output1824/Y`` (SS) lies on the path from the last flop of partition 0's chain 3 to the top's ``scan_out[3]`` port, slack +299.3 ps. The scan ports carry no data in ``func`` and have a budget of their own (a fifth of the period).
- ``u_part1/input1814/A`` (SS) lies on the path from the top's ``g_fifo[1].u_seq_fifo.seq_ready`` to a clock gate's enable inside partition 1, slack +632.4 ps. A clock-gating check is due at the gate's clock, well before the flops'.
- ``u_part1/input1813/A`` (FF) lies on the path from the top's ``scan_in[7]`` port, with a minimum input delay of 0, into partition 1's chain, hold slack +55.5 ps.
- ``u_part3/output1855/Y`` (FF) has a worst hold path from ``u_part3/seq_offset[2]`` to the top's ``g_fifo[3].u_seq_fifo.pin_offset[2]`` with +59.9 ps of slack, so its early arrival, 270.9 ps before the partition's mean clock, comes from some other path through the pin that we have not found.

So at least three of the four lines apply the data-port budget to scan ports and a clock-gate enable, which it was not meant for, and the register paths behind them meet their checks. The check still counts them, so it fails, and the item stays open, listed among the pending items, until the check leaves such pins out and is run again.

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
