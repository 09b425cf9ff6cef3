One-line RTL faults and the tests that catch them
================================================

``make fault-cases`` puts each one-line fault of ``tests/faults/rtl_faults.txt`` into a copy of its RTL file, runs the top bench run that the list names on that copy, and requires ``BENCH FAIL``; the same run on the RTL must give ``BENCH PASS``. A run that leaves no verdict, passes on the fault, or runs past ``FAULT_TIMEOUT`` (600 s) fails the target. It is a CI step of its own (``faults-top``). The RTL is not changed for any fault of the list.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - caught by
     - result at ``d66bd20``
   * - ``drain_short_beats``
     - ``rtl/lzhc_drain.sv`` line 90: ``if (close_valid)`` becomes ``if (!(close_valid))``
     - ``+test=malformed``
     - RTL: ``BENCH PASS``; fault: ``BENCH FAIL: output block 9 beat 23: got 3020..., model 7020...``, then the block runs past its 24 beats

The target took 2.5 s on this machine. It was seen to fail once on a bad input: with the top bench of ``92b12a5`` (before the blocks below went in), the faulty drain passes the malformed run and the target ends with ``some listed fault not caught`` and exit status 2. A list line whose text is not found exactly once on the line it names stops the target with an error (tried with line 91 for 90).

Short-block beat counts in the drain
------------------------------------

The drain keeps the beat count of each short block (a block that ends on its end marker before 256 beats, and is sent raw from staging) in a table by staging slot, written when the dispatcher reports the block's end (``close_valid``). For the block that the drain is on, or moves to in the same cycle, it takes the count straight from the end report instead; any other block reads its count from the table when the drain moves to it.

With the fault, the table is written in every cycle *without* an end report. The dispatcher's end registers (``close_block``, ``close_beats``) hold their values until the next block ends, so the count of a block is written one cycle late, and written again in every idle cycle after it. This is harmless unless the table is read in that one cycle, or another block ends in the very next cycle: the count of the first block is then never written, and its slot keeps the count of the block that last used it.

What a run needs to show it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher ends a block on the cycle it takes the block's last beat, one beat a cycle, so two blocks end in adjacent cycles only if the second is a single beat that follows the first with no gap in the input, and the lost count shows only if the first is a short block that the drain has not yet reached. In the malformed run's first eight blocks the one-beat block follows twenty dropped beats, and the other short blocks (40 and 255 beats) end apart from any other block end; the bench of ``92b12a5``, which had only those, passed the fault in all twelve runs.

The test
~~~~~~~~

The malformed run (``tb/lzhc_top_tb.sv``, task ``run_malformed``, since ``12e92e2``) waits for its first eight blocks to leave, then sends, with no gap in the input:

- a full, compressible block (block 8), which the drain is still sending while the next three arrive;
- a short block of 24 beats (block 9, staging slot 1, which last held a cut block of 256 beats);
- two short blocks of one beat each (blocks 10 and 11; slot 3 last held a full block of 256 beats).

The three short blocks end in three adjacent cycles. Each must leave raw with exactly its own beats, checked beat by beat against the input as every raw block is; the run's framing counts become 6 short, 2 cut and 12 blocks.

On the RTL the run passes with 12 blocks in and 12 out in 35,849 cycles. With the faulty drain, block 9 goes out as a raw block of 256 beats: its beat 23 lacks ``out_last`` and the beats after it run past the block's end. This was seen in the four-state simulator (``make fault-cases``) and in a two-state Verilator build of the bench, as the sign-off command runs it (same failure, at cycle 35,092).

Sign-off's bench, coverage and mutant checks of ``lzhc_top`` on the tree of ``12e92e2`` (``signoff run -j 8 signoff/lzhc_top.toml --only lock,design,bench,coverage,mutants``)::

    PASS  bench        16 of 16 items passed, 65 s
    PASS  coverage     5 of 5 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 305 s
    figures: bench_throughput_mbps=1314 bench_cycles=84785 bench_incompressible_mbps=1221

Coverage is 99.794% of lines (1,934 of 1,938) and 99.649% of branches (852 of 855); the mutant draw, which comes from the RTL, is unchanged, with 29 of 30 caught and 20 of 20 in control logic. The twelve runs of that bench took 7.3 s of simulation together, the malformed run 0.40 s.

Weakness
~~~~~~~~

The test catches the fault through a lost count. The fault's other effect, a count read in the one cycle before it is written, comes when a short block ends in the cycle just before the drain moves on to it from the block ahead; no run aims at that cycle, and the bench cannot see the drain's state to steer a block end onto it. A fault that only delayed the table's write by a cycle, without losing any count, could therefore pass every run.
