Release 1.1: the first clean sign-off run
=========================================

A fresh clone of ``492f7ad`` (flow of ``e6b1032``) with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` (log times 11:40 to 13:31). Synthesis, both layouts, the frozen ECO, the kit update, the kit ECO of both levels, the metal-only ECO and their GDS had been built by a first start of the same command on the same folder, which was stopped during the partition's sign-off to add ``--record``; no layout stage ran again. The layouts came out as on our build of ``e6b1032`` to the last figure (frozen top ``wns_slow=74.3 hold_fast=9.5 insertion_slow=448.0 skew_slow=55.4 cells=46921 cell_area=7201.2``; record "Closing the spared top", section "The build of e6b1032").

The verdicts::

    === verdicts
    lzhc_part: SIGNOFF PASS
    lzhc_top: SIGNOFF FAIL
    checks: PASS
    lzhc_part_eco: SIGNOFF PASS
    lzhc_top_eco: SIGNOFF FAIL
    checks-eco: PASS
    lzhc_top_metal_eco: SIGNOFF FAIL
    checks-metal-eco: PASS
    === routability aim
    m6-demand (routability aim, not a sign-off target): MISSED

The gate of release 1.1 is therefore **not passed**: the three top configurations fail. Each fails one check only, ``routing``, with the same 16 markers; every other check of each passed (28 of the frozen top, 30 of the kit ECO top and 30 of the metal ECO top), the metal ECO's ``frozen`` check included (6 of 6, ``nets_rerouted = 20``) and its four faults (4 of 4)::

    FAIL  routing      5 of 6 items passed, 1838 s
            fail rules/Lef58EolKeepOut/M5: 16 in .../lzhc_top/routing/violations.txt: _12160_ and inst:u_part1 at 207.216 118.625 um, _12160_ and inst:u_part1 at 207.240 118.625 um, clknet_leaf_0_clk_core and inst:u_part0 at 78.816 118.613 um and 13 more

The 16 markers are two for each of eight top nets, at the partitions' north edge (y 118.6 um): the clock leaf ``clknet_leaf_N_clk_core`` at the partition's clock pin, and the net of ``start_block[1]``, in each of the four partitions. These are exactly the two pins whose port the partition abstract of ``5cf965a`` cut back to the extent of the pin's own net (record "Closing the spared top", section "A pin strip that was not metal"). The rest of the strip on the pin's M5 track is now an obstruction of the partition, and the top's wire, which ends on the pin, ends within the end-of-line keep-out of that obstruction. Before ``5cf965a`` the strip was part of the port, so the wire end met no foreign shape, but the router could end a wire on metal that is not there (the LVS open of ``_12305_``). Neither form of the abstract is right; the fix must keep the top's wire end off the partition's obstruction by the rule's keep-out, and is open.

Figures of the run
------------------

Sign-off figures (setup and hold at the sign-off command's worst mode and corner), then the project's flat timing and clock tree checks of the frozen top (``make checks``). Times in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lzhc_part``
     - ``lzhc_part_eco``
     - ``lzhc_top``
     - ``lzhc_top_eco``
     - ``lzhc_top_metal_eco``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - FAIL (routing)
     - FAIL (routing)
     - FAIL (routing)
   * - setup slack
     - +90.2
     - +85.1
     - +84.5
     - +47.8
     - +47.8
   * - hold slack
     - +9.5
     - +9.6
     - +9.3
     - +9.4
     - +9.4
   * - cell area (um2)
     - 4,414.8
     - 4,414.8
     - 7,201.2
     - 7,204.9
     - 7,204.9
   * - die area (um2)
     - 17,340
     - 17,340
     - 145,800
     - 145,800
     - 145,800
   * - wire length (um)
     - 208,260
     - 208,260
     - 763,650
     - 763,830
     - 764,150

The frozen top's flat checks: ``func`` setup +64.0 ps at SS and +342.2 ps at FF, hold +28.1 and +9.3 ps; ``shift`` setup +1052.2 and +1114.9 ps, hold +28.1 and +9.3 ps; insertion 461.4 ps and skew 73.2 ps at SS over 31,051 sinks (288.6 and 51.5 ps at FF); utilization 62.3%; scan shift through 21 of 21 chains, 31,152 scan flops (31,082 in 1.0.1: the 70 spare flops). The margins of release 1.0.1 (flat setup at least +25 ps at SS, hold met at FF, insertion at most 565 ps, skew at most 85 ps) hold. ``make checks-eco`` and ``make checks-metal-eco`` passed every check (``checks_492f7ad.txt``).

The excerpts are ``signoff_492f7ad_lzhc_part.txt``, ``signoff_492f7ad_lzhc_part_eco.txt``, ``signoff_492f7ad_lzhc_top.txt``, ``signoff_492f7ad_lzhc_top_eco.txt``, ``signoff_492f7ad_lzhc_top_metal_eco.txt`` and ``checks_492f7ad.txt``. ``--record`` wrote the figures of all five configurations to the run's own copy of ``runs/signoff.csv``; the committed file keeps those of release 1.0.1, since the three top configurations are not signed off.

Not run: the second whole run with ``--release``, which waits for a passing gate. The fix, ``ec60371``, and the clean run that then passed the gate at every level, are in the record "Release 1.1".
