Top mutant check
================

The mutant check of ``lzhc_top`` caught 24 of the 30 drawn mutants, against a bar of 85%. We ran it on the frozen RTL (``bf19e3a``) with ``signoff run signoff/lzhc_top.toml --only mutants -j 4``, before and after the bench change below. The draw is the same in both runs. The row of this miss is gone from ``signoff/pending``, because the command fails a row under which nothing fails.

::

    before: OPEN  mutants      1 of 2 items passed, 801 s
              fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    after:  PASS  mutants      2 of 2 items passed, 531 s
              pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
              pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - after
   * - 0, ``slot_over[0]`` bit 1 held at 0 when a finishing search fills slot 0 outside a literal step, partition 2
     - After a match A that ends exactly on N - 12, with B and C ending earlier, N - 11 is not marked beyond the last start and is searched
     - caught: a match starts at byte 4,085
   * - 1, the finishing entry still counts as open in ``entries_open``, partition 0 context 1
     - A search that ends on a compare finishes one cycle late
     - caught: 9,133 cycles against 9,131
   * - 20, ``ren`` of head file 0 held high, partition 2
     - The file reads in every cycle
     - proved equal to the RTL at the insert unit, see "Survivors"
   * - 22, bit 12 of partition 0's ``room`` set at every finish of any partition
     - A block on partition 0 that has written bytes when another partition finishes can no longer turn raw
     - caught: the late-raw block leaves compressed
   * - 28, ``queue_count[p] != 0`` dropped from the formatter's ``active``, partition 3
     - A partition with no block queued counts as active
     - caught by the pages run, see "Survivors"
   * - 29, entry 1 never counted free in ``free_count``, partition 1 context 1
     - The walker waits for compare entries more often
     - caught: 9,151 cycles against 9,131

Survivor 107 of the control draw (``assign_allowed`` held at 0 in partition 2) was also caught, at 10,174 cycles.

Bench change
------------

Three of the survivors only slow one partition, and the bench had no figure to hold them to. The model's cycle estimate is not exact (71,202 cycles for the workload against 84,785 in the RTL), so it cannot give a figure either. We use the symmetry instead: the four partitions are identical, so a block sent alone must take the same number of cycles on each. The new ``partitions`` run sends one block five times, each alone in the design, and requires partitions 1, 2, 3 and 0 to take the same count from the first beat in to the last beat out. Context turns alternate from the core reset, so each block is offered from an even cycle after it. A build that offered one block from an odd cycle took 9,154 cycles against 9,131.

The block is text, then a match that ends exactly on N - 12 while eight nearer copies keep B and C short. The run then sends three more blocks in flight together: one whose LZ4 form is exactly 4,096 bytes, two more of the first, and on partition 0 a block that is written sequence by sequence and turns raw only on its end marker while the others finish. Every block is compared beat by beat with the model. The run takes 62,873 cycles, about 1.5 s of the bench's 13 s.

- ``bench`` passes all 11 runs and ``coverage`` reaches 99.8% of lines and 99.6% of branches.
- The equal count holds from five other random starts (9,131 cycles each).

Survivors
---------

Both survivors are now settled, 28 by a test and 20 by a proof. The RTL and the draw are unchanged. We ran ``signoff run signoff/lzhc_top.toml --only bench,coverage,mutants -j 4`` twice on the branch, into ``build/signoff_mutants`` with the first version of the test and into ``build/signoff_mutants2`` with the final one::

    PASS  bench        15 of 15 items passed, 120 s
    PASS  coverage     5 of 5 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 510 s
            note: survivor 20 (all): rtl/lzhc_rf_128x64.sv:14: u_part2.u_insert.g_head[0].u_head.ren stuck at 1 at pin ren_in of u_part2.u_insert.g_head[0].u_head.u_rf

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off top (``top-route-11``)
     - ``signoff_mutants``
     - ``signoff_mutants2``
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
     - 29 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 99.8%
     - 99.8%
     - 99.8%
   * - branches covered
     - 99.6%
     - 99.6%
     - 99.6%
   * - bench runs passed (run time of all 11)
     - 11 of 11
     - 11 of 11 (12.3 s)
     - 11 of 11 (11.2 s)

All 11 runs also pass in the simulator's four-state mode with seed 1, the pages run included (194,701 cycles there, 194,216 in two-state runs).

**28, formatter's active flag.** The earlier reading missed a case. An idle partition's flag names the block in the head entry of its queue, and once the partition has formatted two blocks that entry holds the older of the two. While the output is stalled, that block is still in the output buffer. The buffer then counts it as a block in a context that needs all 16 pages and is older than every block behind it, so it refuses pages to younger blocks while fewer than 17 are free. A younger block that the grant rule lets in is stopped at its first page, its sequence FIFO fills and its partition stays busy.

The plan said only when a page may be granted. We added that a request is refused only when the rule fails (plan, section "Output buffer and page grants"), which is what the RTL does, and the pages run now checks it. With ``out_ready`` low, five blocks of 2,527, 2,527, 26, 26 and 26 bytes are written into 23 pages, and a sixth block of 7 pages (workload block 0, 246 sequences) follows. Every partition must then read idle in ``STATUS`` within 30,000 cycles of the last beat in. The first and fifth blocks go to the same partition, which is left with an empty queue behind an unsent block. A round moves that place on by two partitions, so the run makes four rounds with one short block before the third, and every partition takes the place once. The original design reads idle 9,522 cycles after the sixth block's last beat, with 9 and then 2 pages free (read from a probe in a scratch copy of the bench).

The sign-off draw puts the mutant in partition 3 alone. The first version of the test had a single round, on partition 1, and ``signoff_mutants`` still counted 28 as a survivor. In a scratch copy of the RTL that applies the mutant to one partition chosen at run time, each of the four fails the final run after 30,066 cycles, with ``STATUS`` reading 0x02, 0x04, 0x08 or 0x01 (the partition of the sixth block), from zero, all-ones and random starts. The original passes from the same starts. The pages run grew from 98,468 to 194,216 cycles.

**20, head file read enable.** The argument from reading the RTL stands. The insert loads ``head_word`` only in the cycle after a read with ``hash_valid`` set and uses the word of the entry's own file, so file 0's extra reads land only in words that are never used. ``make mutant-proof`` proves it. It runs ``tb/formal/head_read.sh``, which writes a mutated copy of ``rtl/lzhc_insert.sv`` into ``build/formal/head_read`` with file 0's enable held high, and a second copy with it held low. SymbiYosys then compares each copy with the unchanged RTL in one miter, from a start of zeros in both.

- Each head file is the macro's read register over an array left open (``tb/formal/regfile_read.v``). The array pins become ports of the miter, so both designs get the same word in each cycle. That stands for the real array because their write pins and read addresses are compared as outputs, and every read of one address in one cycle then sees the same contents.
- Every output, every head file pin and every register is compared, except file 0's read register and ``head_word[0]``, which the mutant loads in other cycles.
- The copy held high passes by k-induction in 4 steps, in about half a minute. The copy held low fails at step 136, once the head table has been cleared and an entry of file 0 is read. Both are run in every call, and the call passes only on that pair of results.

The insert unit is the same module in every partition, and the proof covers any inputs, so it holds for the instance in partition 2. The sign-off command still lists 20 as a survivor, because its own analysis does not finish on the flattened top and it does not read our proof.

We tried the equivalence checker of the flow first, on the same unit with the head files built from flops (17,630 registers in all). It gave no answer after 862 s and found no relation between the registers (``tools/mutant20_excerpt.txt``). A first proof by property-directed reachability, comparing only the outputs and the head file pins, passed in 26 minutes. Comparing the registers as well let induction close in half a minute.

Two things are left unchecked. The proof starts both designs from zeros, as the sign-off command's own proofs do, and it takes the macro's read behaviour from its simulation model.
