Partition sign-off
==================

The whole sign-off of ``lzhc_part`` ran on the frozen RTL (``bf19e3a``) with the flow of ``f13527b``, and passed. The layout is ``part-eco-1`` in the run table. Its report lines are in ``signoff_lzhc_part.txt`` beside this record, and its figures in ``signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 393 s
    PASS  routing      6 of 6 items passed, 428 s
    PASS  drc          3 of 3 items passed, 1422 s
    PASS  mutants      2 of 2 items passed, 1602 s
    SIGNOFF PASS lzhc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

How we got there
----------------

The first whole run, on the same RTL but before the last ECO, failed four checks.

- ``routing`` found one V4 cut-spacing marker at the west head file's edge (``rules/Lef58CutSpacingTable/V4``) that the router's own check had not reported. The ECO stage now runs the router's check on the final database and routes again the nets at each marker and their neighbours, for up to three rounds (``partition_eco.rst``).
- ``gatesim``, ``power`` and ``ir`` failed on one bench line. The bench held ``scan_out`` at 0 in functional mode, as the interface note then said, but once the chains are stitched ``scan_out`` is the last flop of each chain. The interface note was wrong, and both it and the bench were corrected. The bench's other checks were not touched.
- FF hold was 6.8 ps. The ECO now mends hold below 8 ps in the partition, because the flat timing with the top reads hold inside a block a few picoseconds worse. It came out at 9.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - passing run
   * - setup slack at SS (ps)
     - 88.6
     - 88.4
   * - hold slack at FF (ps)
     - 6.8
     - 9.4
   * - router markers (sign-off)
     - 1
     - 0
   * - checks failed
     - gatesim, routing, power, ir
     - none

Figures of the passing run
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 114.48 x 151.47 um, 53.4% utilization
   * - cells after synthesis / placed
     - 22,496 / 28,314, of them 5,418 registers
   * - setup slack at SS, TT, FF (func)
     - 88.4, 235.9, 282.1 ps
   * - hold slack at SS, TT, FF
     - 27.5, 16.6, 9.4 ps
   * - clock arrival at SS, skew, clock slew
     - 206 ps, 23 ps, 27 ps
   * - power on the workload (TT)
     - 40.7 mW, of it 36.0 mW in the SRAMs at the specification's estimate
   * - static IR drop
     - 0.41% (limit 1.0%)
   * - coverage, lines and branches
     - 99.8% and 99.5%
   * - mutants caught, all and control
     - 86.7% and 80.0%
   * - ``block_cycles_max``
     - 12,242 (goal at most 12,288)

Every timing figure rests on the typical-only SRAM views with the specification's derates, and the power and IR figures on the specification's SRAM power estimate, so all of them are estimates.
