Closure of the frozen design
============================

The frozen design had signed off on databases that the flow no longer rebuilt, with 90.7 ps of flat skew at SS, the partition still routed with the router's own M1 wires, and the output ports padded for hold against the wrong corner. This record follows the changes that closed those, on clean builds of the flow (``n1`` to ``n3``, each a fresh clone built with ``make gds-lzhc_top``). Figures marked "flow" are the flow's own summary, on its extraction; "flat" figures are the project's clock and timing checks run on the flow's netlists and parasitics, before any sign-off run.

Clock balance between the partitions and the top
------------------------------------------------

On ``top-route-11`` the flat clock check read the top's own flops at 462.2 to 509.6 ps and the partitions' at 418.9 to 452.3 ps. Most of the 90.7 ps of skew was therefore the offset between the two trees, not the spread inside either. The tree builder balances a partition's clock pin against the latest sink of its timing model, and that sink is a head file's read clock (257.0 ps after the pin at SS), while the partition's flops arrive at 196.3 to 223.5 ps. The partitions' flops therefore came about 40 ps ahead of the top's.

- The partition's views now write, beside each corner's Liberty, the earliest, mean and latest clock arrival of its flops and of its SRAMs (``lzhc_part_slow.latency``).
- After the tree, the top puts buffers (BUFx4) on each partition's clock pin until the centre of the partition's sinks lies within half a buffer of the centre of the top's own flops and SRAMs (``flow/partition_clock.tcl``).
- The tree's wire estimate ran later than the routed wires at the top's own sinks (flops 495 to 543 ps at global route, 439 to 481 ps routed), but hardly at the partitions' pins. On ``n2`` the partitions ended 2 to 22 ps late. The routed top's ECO now counts the buffers again on extracted wires, one up or down a round.

.. list-table::
   :header-rows: 1

   * - database
     - top's flops, SS
     - partitions' flops, SS
     - all sinks, SS
     - skew, SS
   * - ``top-route-11`` (flat, sign-off parasitics)
     - 462.2 to 509.6 ps
     - 418.9 to 452.3 ps
     - 418.9 to 509.6 ps
     - 90.7 ps
   * - ``n2`` (flat, flow parasitics)
     - 413.9 to 477.7 ps
     - 408.7 to 445.2 ps
     - 408.7 to 478.8 ps
     - 70.1 ps
   * - ``n3`` (flat, flow parasitics)
     - 412.2 to 461.0 ps
     - 417.4 to 455.2 ps
     - 412.2 to 488.9 ps
     - 76.7 ps

The latest sink is now a partition's head file, and the spread of the partition's own sinks (61 ps from its earliest flop to its latest SRAM clock) sets most of what is left.

Partition routed from M2
------------------------

The partition's router now starts on M2, as the top's does. The first top built on it (``n1``) stopped with 12 router markers (Metal Spacing on M5) at the partitions' south edge, three at the same place in each partition. The partition's router had put its own M5 wire on the track next to a pin, and the top's wire that ends on the pin then broke the spacing to it.

- A band of obstructions 1 um high along the partition's south edge now leaves only the pins' and the straps' own M5 tracks open while the partition's router runs. A first version kept the default spacing from the obstructions, and the router marked 391 places, because an obstruction counts as wide metal (72 nm); the band now keeps that spacing.
- Left in the database, the band's obstructions reached the partition's abstract merged into one obstruction over the whole pin row, and the top then marked four places at ``scan_out[2]`` of each partition (``n2``). The obstructions now stand only while the router runs, in routing and in each ECO round, and the abstract shows the wires alone.

The partition and the top then routed with no marker (``n3``).

Hold of the output ports
------------------------

The top's SDC takes the neighbours' clock at 595 ps at SS and 0.6 of that at FF. A flow session loads both corners, and its hold budgets had used the slow corner's shift, about 30 ps harder than sign-off's one-corner reading at FF, which padded the output stream. The hold budgets of such a session now take the fast corner's shift, and sign-off's sessions read the same figures as before. With no margin left for the top, flat timing then read ``out_data[75]`` at -3.1 ps of hold at FF where the flow had +0.6 ps, so the top's ECO keeps the partition's 8 ps hold margin.

ECO rounds at the top
---------------------

Each slew round of the ECO also buffers the nets into the staging RAMs and the partitions against their neighbours' noise, about 600 cells a round in the strip. On ``n2`` a third round, called for five misses of the top's tighter 290 ps slew limit, overflowed M6 over the staging RAMs and left 3,919 router violations. The rounds now stop once hold is met and at most ten misses of that limit remain. The cells' own 320 ps limit is judged by sign-off.

Result on the flow
------------------

.. list-table::
   :header-rows: 1

   * - ``n3``
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - router markers
     - cells
     - utilization
   * - ``lzhc_part`` (flow)
     - +73.2 ps
     - +28.7 ps
     - +235.8 ps
     - +10.0 ps
     - 0
     - 28,306
     - 53.4%
   * - ``lzhc_top`` (flow)
     - +68.7 ps
     - +33.1 ps
     - +251.8 ps
     - +11.3 ps
     - 0
     - 46,645
     - 62.2%
   * - flat, func (flow parasitics)
     - +67.5 ps
     - +28.7 ps
     - +327.1 ps
     - +10.0 ps
     -
     -
     -

Both levels are built from a clean checkout in under 8 minutes on four threads.

Sign-off
--------

``n3`` was signed off first (partition PASS; top FAIL only on ``record``, whose figures had moved from ``top-route-11``). The staging strip's M6 trial and the kit ECO's fixes followed, neither of which changes the frozen stages, and then one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ``71847a2`` built both levels again, byte for byte as ``n3``, and signed them off. Its excerpts are in ``signoff_lzhc_part.txt`` and ``signoff_lzhc_top.txt``::

    SIGNOFF PASS lzhc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lzhc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off, ``71847a2``
     - ``lzhc_part``
     - ``lzhc_top``
   * - setup, func, SS / FF
     - +90.2 / +282.1 ps
     - +82.2 / +336.4 ps
   * - hold, func, SS / FF
     - +28.1 / +9.5 ps
     - +32.8 / +11.4 ps
   * - setup, shift, SS / FF
     - +5,677 / +5,812 ps
     - +1,048 / +1,114 ps
   * - TNS
     - 0
     - 0
   * - clock arrival at the registers, skew (level alone, SS)
     - 206.3 ps, 25.4 ps
     - 410.5 ps, 46.3 ps
   * - worst slew at SS (limit 320 ps)
     - 278.4 ps
     - 319.8 ps
   * - IR drop (budget)
     - 0.41% (1.0%)
     - 1.13% VDD, 1.16% VSS (1.5%)
   * - DRC windows drawn, errors
     - 39 of 192, 0
     - 303 of 1,512, 0
   * - router violations, LVS
     - 0, pass
     - 0, pass
   * - power, workload at TT
     - 40.7 mW
     - 201.9 mW
   * - die area (goal)
     - 17,340 um2 (17,341)
     - 145,800 um2 (145,800)

The run recorded its figures in ``runs/signoff.csv``, so its ``record`` check stood N/A. The top's worst slew at SS (319.8 ps on a load buffer's input) passes the cells' 320 ps with almost nothing to spare. It was read after the flow's ECO had repaired the top to 290 ps on its own extraction, and the kit ECO repairs it on the updated kit.

The whole ``make signoff`` took 172.5 minutes on the shared machine and ended::

    === verdicts
    lzhc_part: SIGNOFF PASS
    lzhc_top: SIGNOFF PASS
    checks: FAIL
    lzhc_part_eco: SIGNOFF OPEN
    lzhc_top_eco: SIGNOFF FAIL
    checks-eco: FAIL

``checks`` failed only on the M6 demand over the staging RAMs, and ``checks-eco`` only on the stand-alone SDC of the ECO views at FF (5 endpoints 0.0006 ps away). The ECO verdicts are taken up in "Kit update ECO on the frozen levels".

Not closed
----------

- M6 over the staging RAMs stays above 85% in some global-route cells (record "M6 over the staging RAMs"), listed in ``signoff/pending``.
- The DRC deck draws a fifth of each level's windows.
