Output buffer: long output-stall cases
======================================

The output buffer keeps 32 pages of 16 beats and grants them by the rule of the plan (section "Output buffer and page grants"). Release 1.2 mended two faults of release 1.1 in its page bookkeeping: a page granted twice after a free from an empty free map, and the pages of a raw block's release counted as free and as held at once (record "Output buffer: pages granted twice and grants during a raw release"). Both faults had first shown in two long random cases with long output stalls. That record replaced them with two directed tests and did not run them again. We now run the two cases themselves on the top testbench, on the mended RTL and on the output buffer of release 1.1 (``e7c94dc``).

Bench runs
----------

Both runs use the rated clocks (``clk_core`` at 1.176 ns, ``clk_reg`` at 10 ns) and ``DEPTH`` at its reset value of 8. A register reader polls the counters, ``ID`` and ``STATUS`` throughout.

- ``stalled_four``: a text block, a block of 4,013 to 4,021 LZ4 bytes (random literals with no repeated four-byte key, then zeros) and two more text blocks, sent back to back. ``out_ready`` is high for 50 cycles in every 20,050. Once all four are out, the round is repeated with fresh data. A text block here is two text blocks of the workload set joined at a random byte. The run has 16 rounds (64 blocks), and ``+rounds=N`` changes that.
- ``stalled_eighty``: eighty full blocks, each drawn at random from three kinds. The first turns raw at its last sequence while it holds 16 pages, with an LZ4 form of 4,096 to 4,109 bytes (two exact matches in random bytes, and last literals whose sequence alone takes it past 4,095 bytes). The second is a text block of the workload set, and the third has 4,000 to 4,089 LZ4 bytes. ``out_ready`` comes in bursts of 1 to 50 cycles high and 1 to 5,000 cycles low, drawn at random.

Every output block is checked by the scoreboard for its framing, length and content. Workload blocks are compared beat for beat with the model, other compressed blocks are decoded and compared with their input (and held to their LZ4 size where it is exact), and raw blocks are compared byte for byte. The port rules (bytes beyond ``out_bytes`` zero, beats held while stalled) hold on every beat. The run also fails on the ``grant_rule`` assertion of the buffer, on a watchdog that sees no output beat for 400,000 cycles while blocks are in flight, and on its cycle limit (7,200,000 for 16 rounds of ``stalled_four``, 6,000,000 for ``stalled_eighty``).

The runs stay out of the sign-off bench, which allows 12 runs of at most 40 seconds together and holds 12. ``make long-cases`` runs both for seeds 1 to 4, four at a time, and prints one line for each run. A run passes only if the simulator exits with 0 and the bench's last verdict is ``BENCH PASS``. A run that leaves no verdict, or runs past ``LONG_TIMEOUT`` (1,800 s), fails, and the target then exits non-zero. We saw both happen, with an output buffer file that does not exist (``exit 1: no verdict in the log``) and with ``LONG_TIMEOUT=3`` (``exit 124: ran past 3 s``). ``LONG_OUTBUF`` puts another output buffer in place of the RTL's, and ``LONG`` names the folder of the logs.

A monitor beside the bench (``lzhc_outbuf_events``) counts the buffer's hazard events and prints them at the end of each long run: frees while the free map is empty, grants in the cycle after such a free, grants during a raw block's release, and raw blocks that turn raw on their end marker with 16 pages held. It reads the buffer's own signals, so it stays out of the sign-off bench, which also runs on netlists and counts any place where the bench reaches inside the design.

Random kinds in ``stalled_eighty``
----------------------------------

A first version of ``stalled_eighty`` took the three kinds in strict rotation. It failed on release 1.1's buffer in seeds 1 to 4, and ``grant_rule`` fired in all four with only the free map mended. With only the free map mended and the assertion removed, though, it never stopped, in 64 seeds. The reported case had stopped in one seed of four on that buffer. With the kind of each block drawn at random, the same buffer stops in 17 of 32 seeds (section "Buffers with one fault mended"). Those rotation trials ran on a testbench that was never committed, so their figures are not part of the tables.

Results on the mended RTL
-------------------------

All runs pass. The figures come from ``make long-cases LONG_JOBS=2`` at ``3f158fb``. Seconds are wall time with two runs side by side, the build of about 3 s included.

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - cycles
     - blocks out
     - seconds
     - verdict
     - events (empty-map frees, grants after them, grants in raw releases, raw blocks on the end marker with 16 pages)
   * - ``stalled_four``
     - 1
     - 4,492,388
     - 64
     - 16
     - pass
     - 190, 3, 0, 0
   * - ``stalled_four``
     - 2
     - 4,492,388
     - 64
     - 17
     - pass
     - 189, 3, 0, 0
   * - ``stalled_four``
     - 3
     - 4,492,388
     - 64
     - 22
     - pass
     - 191, 5, 0, 0
   * - ``stalled_four``
     - 4
     - 4,492,388
     - 64
     - 24
     - pass
     - 191, 1, 0, 0
   * - ``stalled_eighty``
     - 1
     - 1,894,633
     - 80
     - 10
     - pass
     - 685, 5, 42, 24 of 24
   * - ``stalled_eighty``
     - 2
     - 1,946,980
     - 80
     - 13
     - pass
     - 658, 5, 34, 23 of 23
   * - ``stalled_eighty``
     - 3
     - 1,873,817
     - 80
     - 11
     - pass
     - 657, 11, 45, 26 of 26
   * - ``stalled_eighty``
     - 4
     - 1,775,322
     - 80
     - 9
     - pass
     - 620, 9, 42, 27 of 27

``stalled_four`` takes the same number of cycles in every seed, because its ready window is fixed and every round waits for all four blocks. Seeds 5 to 32 (``LONG_SEEDS`` set to them, also at ``3f158fb``) pass as well, 56 of 56 runs. Over seeds 1 to 32 each ``stalled_four`` run sees 188 to 193 frees from an empty map, and each ``stalled_eighty`` run 27 to 62 grants during raw releases. Every raw block of ``stalled_eighty`` turned raw on its end marker with 16 pages held, 19 to 34 in a run. In ``stalled_four`` a grant followed a free from an empty map in 30 of the 32 seeds, and not in seeds 10 and 18.

Results on release 1.1's output buffer
--------------------------------------

Every run fails. The figures come from ``make long-cases LONG_JOBS=2 LONG_OUTBUF=build/rel11/lzhc_outbuf.sv LONG=build/long_rel11`` at ``3f158fb``, with ``build/rel11/lzhc_outbuf.sv`` written by ``git show e7c94dc:rtl/lzhc_outbuf.sv``. That file lies in the build folder and was never committed. Cycles and blocks are those at the end of the run. The bench stops after five errors, and ``stalled_four`` goes on to its end after fewer.

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - cycles
     - blocks out
     - seconds
     - verdict and first fault
   * - ``stalled_four``
     - 1
     - 4,492,388
     - 64
     - 25
     - fail, wrong data in output blocks 5, 33 and 57
   * - ``stalled_four``
     - 2
     - 4,492,388
     - 64
     - 20
     - fail, wrong data in output blocks 5, 37 and 49
   * - ``stalled_four``
     - 3
     - 4,492,388
     - 64
     - 22
     - fail, wrong data in output blocks 9 and 53
   * - ``stalled_four``
     - 4
     - 4,492,388
     - 64
     - 25
     - fail, wrong data in output block 1
   * - ``stalled_eighty``
     - 1
     - 334,791
     - 15
     - 4
     - fail, wrong data from beat 0 of output block 15
   * - ``stalled_eighty``
     - 2
     - 203,903
     - 9
     - 3
     - fail, wrong data from beat 96 of output block 9
   * - ``stalled_eighty``
     - 3
     - 118,990
     - 4
     - 3
     - fail, wrong data from beat 0 of output block 4
   * - ``stalled_eighty``
     - 4
     - 209,011
     - 9
     - 4
     - fail, wrong data from beat 80 of output block 9

In ``stalled_four`` the bad block is always the block of about 4,017 LZ4 bytes, the second of its round, and it has the right framing and length. Decoding goes wrong at byte 1,775, which lies at output byte 1,792, the first byte of the block's eighth page. That page held another block's data, which is the first fault and the symptom that was reported. In seeds 1 to 4 of ``stalled_eighty`` the first fault is also wrong data, and ``grant_rule`` did not fire before the fifth error ended the run. The buffer with only the held counts mended (section "Buffers with one fault mended") prints the same failure lines at the same cycles in these eight runs, so the first fault caused each of them. Lines of seed 1 of each run::

    BENCH FAIL: output block 5 does not decode: decoded byte 1775 is 0a, input has 72 at cycle 461363 (542562000)
    BENCH FAIL: output block 15 beat 0: got 90375d3132ca2848f949cf9ba627b6e6fa, model 90646e61206e6f206e69207473614c09f1 at cycle 334787 (393709000)

Over seeds 1 to 32 (seeds 5 to 32 with ``LONG_SEEDS`` set to them), ``stalled_four`` fails in 30 seeds, every time with wrong data. It passes in seeds 10 and 18, the two seeds in which the mended RTL's run sees no grant in the cycle after a free from an empty map, so the hazard never arises there. ``stalled_eighty`` fails in all 32 seeds: 29 on wrong data, seed 19 on wrong data and ``grant_rule``, and seeds 27 and 29 on ``grant_rule`` and then the watchdog, with no output beat for 400,000 cycles and 8 blocks in flight. The reported case had ``grant_rule`` fail in three of four seeds. Here the first fault strikes first in most seeds and ends the run before the second shows.

Buffers with one fault mended
-----------------------------

To see each fault alone we ran the same seeds on two more buffers in the build folder, none of them committed. The first (``build/variants/free_only.sv``) is ``rtl/lzhc_outbuf.sv`` with the held-count change of ``8e3c574`` taken back, so only the free map is mended. The second (``held_only.sv``) is the buffer of ``e7c94dc`` with only that held-count change, so only the held counts are mended. A copy of the first (``free_only_noassert.sv``) has the ``grant_rule`` line replaced by an empty statement, to see what the output does without the assertion. Each ran with ``make long-cases LONG_JOBS=2 LONG_OUTBUF=FILE LONG=FOLDER`` at ``3f158fb``, and the two buffers with only the free map mended also ran seeds 5 to 32 of ``stalled_eighty``.

.. list-table::
   :header-rows: 1

   * - output buffer
     - ``stalled_four``, seeds 1 to 4
     - ``stalled_eighty``, seeds 1 to 4
     - ``stalled_eighty``, seeds 1 to 32
   * - only the free map mended
     - pass all four
     - seed 1 passes, seeds 2 and 3 fail on ``grant_rule`` and the watchdog, and seed 4 on ``grant_rule`` alone
     - 25 fail, 17 of them on ``grant_rule`` and the watchdog and 8 on ``grant_rule`` alone. Seeds 1, 6, 12, 13, 18, 20 and 26 pass.
   * - only the free map mended, assertion removed
     - pass all four
     - seeds 1 and 4 pass, and seeds 2 and 3 fail on the watchdog
     - 17 stop on the watchdog, 15 pass with every block right
   * - only the held counts mended
     - fail all four, wrong data
     - fail all four, wrong data
     - not run
   * - both mended (``rtl/lzhc_outbuf.sv``)
     - pass all four
     - pass all four
     - pass all 32

Watchdog line of seed 3 on the buffer with only the free map mended and no assertion, which matches the reported stop::

    BENCH FAIL: watchdog: no output beat for 400000 cycles with 8 blocks in flight at cycle 910955 (1071282000)

With the assertion in, the simulator reported the failed ``grant_rule`` assertion and exited with 1, while the bench itself may still end on ``BENCH PASS`` (seed 4). ``make long-cases`` counts that run as failed and prints the simulator's line.

Sign-off bench
--------------

The sign-off bench is unchanged: ``design.json`` lists the same 12 runs. ``signoff run signoff/lzhc_top.toml --only lock,design,bench,coverage -j 4 --out build/so_bench`` at ``3f158fb`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 241 s
    PASS  coverage     5 of 5 items passed, 252 s
    figures: bench_throughput_mbps=1314 bench_cycles=84785 bench_incompressible_mbps=1221
    SIGNOFF PARTIAL lzhc_top (not signed off): 4 passed; not run: mutants, gatesim, size, ...

The design check reads 12 runs (at most 12) and no place where the bench reaches inside the design. Coverage is 99.79% of lines and 99.65% of branches, and the throughput 1,314 MB/s over 84,785 cycles, as in the record "Output buffer: pages granted twice and grants during a raw release". The PARTIAL verdict comes from ``--only``. We did not run the mutant check.

Commands
--------

All at ``3f158fb``, from the root of the clone::

    git show e7c94dc:rtl/lzhc_outbuf.sv > build/rel11/lzhc_outbuf.sv
    make long-cases LONG_JOBS=2
    make long-cases LONG_JOBS=2 LONG_OUTBUF=build/rel11/lzhc_outbuf.sv LONG=build/long_rel11
    make long-cases LONG_JOBS=2 LONG_SEEDS="$(seq -s ' ' 5 32)" LONG=build/long_more_mended
    make long-cases LONG_JOBS=2 LONG_SEEDS="$(seq -s ' ' 5 32)" LONG_OUTBUF=build/rel11/lzhc_outbuf.sv LONG=build/long_more_rel11
    make long-cases LONG_JOBS=2 LONG_OUTBUF=build/variants/free_only.sv LONG=build/long_free_only
    make long-cases LONG_JOBS=2 LONG_SEEDS="$(seq -s ' ' 5 32)" LONG_CASES=stalled_eighty \
      LONG_OUTBUF=build/variants/free_only.sv LONG=build/long_more_free_only

The last two lines were also run with ``free_only_noassert.sv``, and the first of them with ``held_only.sv``, each into a folder of its own.

The simulator keeps about two cores busy in each run, although it is given one thread, so we ran two at a time (``LONG_JOBS=2``) to keep within four busy cores. The target's default is four at a time.

What was not checked
--------------------

- The reported inputs were described in words, and our blocks are built to match them (kinds, sizes, ready pattern), not taken from them. The text comes from the 11 text blocks of the workload set.
- Seeds 1 to 32 are a bounded sample. The grant rule still has no proof, and these runs only show that the assertion held in them.
- On release 1.1's buffer ``stalled_four`` passes in seeds 10 and 18 of 32, where no grant follows a free from an empty map. In a trial with 8 rounds, on a state of the bench that was not committed, it passed in 8 of 32 seeds, so the run now has 16.
- ``stalled_four`` sends no raw block, so only ``stalled_eighty`` reaches the second fault. With the assertion removed, the second fault alone went through 15 of 32 seeds of ``stalled_eighty`` with every block right and no stop, so there the assertion is the only check that sees it.
- The long runs ran on the RTL in the project's simulator only, not in the sign-off bench's simulator and not on a netlist, and at ``DEPTH`` 8 only.
