Top sign-off
============

The whole sign-off of ``lzhc_top`` ran on the frozen RTL (``bf19e3a``) with the flow of ``f13527b``, on the routed top ``top-route-7`` of the run table, whose GDS was merged again with the signed-off partition. It was started after the partition's run passed, so the ``levels`` check could read that run. Its report lines are in ``signoff_lzhc_top.txt`` beside this record. The run had not ended when this record was written: ``drc`` was still working through its windows (about 265 of some 290 done, with no result yet), and ``levels``, ``goals`` and ``record`` had not reported, so the file has no lines for them and no verdict. These checks are unjudged, not passed.

::

    PASS  slack        36 of 36 items passed, 2197 s
    PASS  clocks       16 of 16 items passed, 2658 s
    FAIL  lvs          6 of 7 items passed, 1128 s
            fail shorts: 1 shorts: VSS to the inside of u_part0 to the inside of u_part1 to the inside of u_part2
    FAIL  ir           1 of 2 items passed, 2928 s
            fail drop/VDD: 1.7807 % (at most 1.5), 12.5 mV at u_part1 (204.12, 158.227)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, at SS / TT / FF
     - +54.1 / +247.6 / +340.5 ps
   * - hold slack, ``func``, at SS / TT / FF
     - +25.8 / +14.2 / +7.9 ps
   * - shift mode, setup / hold
     - +1,043 ps / +7.9 ps
   * - outline
     - 540 x 270 um, channels 10.8 um

What failed, and what we know of each cause:

- ``structure`` listed ``reg_addr[0]`` and ``reg_addr[1]`` as unread inputs. They are unread by design, because the register port takes byte addresses of 32-bit registers. The configuration now lists them under ``[[allow]]`` with that reason, after this run.
- ``routing`` passes the router's rules but finds four shorts, VSS to the M6 obstruction of each partition at y = 192.24 um, one for each partition at the same place in it.
- ``lvs`` found VSS joined to the inside of three partitions, most likely the same joint as the routing shorts. The partitions' power pins are on M6 and the top's grid reaches them through M7, so the first suspect is a via from a top VSS strap onto a partition's VDD pin, but this has not been traced.
- ``ir`` reads 1.78% on VDD against 1.5%, at partition 1, fed from the bumps with each partition loaded by the power of its own run (design review S2). VSS passes.
- ``electrical`` has one pin at 0.327 ns against the 0.32 ns slew limit, left by the ECO.
- ``mutants`` caught 24 of 30 in this draw, below 85%.

The project's flat timing across both levels misses setup by 5.7 ps at SS (``checks.rst``), so the top's own +54.1 ps, which times the partitions by their Liberty views, is not the whole story. Each miss stands in ``signoff/pending`` with its figure.
