Top sign-off
============

The whole sign-off of ``lzhc_top`` ran on the frozen RTL (``bf19e3a``) with the flow of ``f13527b``, on the routed top ``top-route-7`` of the run table, whose GDS was merged again with the signed-off partition. It was started after the partition's run passed, so the ``levels`` check could read that run. The first run was stopped with its session before ``drc``, ``levels``, ``goals`` and ``record`` had reported. A second whole run on the same DEF and GDS, copied aside, finished with SIGNOFF FAIL, and its report lines are in ``signoff_lzhc_top_route7.txt`` beside this record. It agreed with the first on every check that both reported, and added these::

    FAIL  drc          3 of 4 items passed, 4546 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (268.35, 73.04) in lzhc_top; stock blocks have none
            note: the deck ran on 303 of the die's 1512 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL lzhc_top (not signed off): 23 passed; failed: drc; open: mutants, routing, ir, lvs, electrical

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
- ``lvs`` found VSS joined to the inside of three partitions, the same joint as the routing shorts. It was traced later to core-grid M6 straps of the top that ran into the partitions (record "Top of the revised RTL: power grid, read chains and sign-off").
- ``ir`` reads 1.78% on VDD against 1.5%, at partition 1, fed from the bumps with each partition loaded by the power of its own run (design review S2). VSS passes.
- ``electrical`` has one pin at 0.327 ns against the 0.32 ns slew limit, left by the ECO.
- ``mutants`` caught 24 of 30 in this draw, below 85%.
- ``drc`` found one V0.M1.AUX.3 marker among the top's own cells, in the 303 windows that it drew. It has not been traced.

The project's flat timing across both levels misses setup by 5.7 ps at SS (``checks.rst``), so the top's own +54.1 ps, which times the partitions by their Liberty views, is not the whole story. Each miss stands in ``signoff/pending`` with its figure.
