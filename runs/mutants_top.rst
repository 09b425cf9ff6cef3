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
     - survives, see below
   * - 22, bit 12 of partition 0's ``room`` set at every finish of any partition
     - A block on partition 0 that has written bytes when another partition finishes can no longer turn raw
     - caught: the late-raw block leaves compressed
   * - 28, ``queue_count[p] != 0`` dropped from the formatter's ``active``
     - A partition with no block queued counts as active
     - survives, see below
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

Neither survivor was proved equivalent. The sign-off command's own analysis did not finish on the flattened top, and we ran no proof of our own. The reasons below are from reading the RTL.

**20, head file read enable.** The insert loads both head words (``head_word``) only in the cycle after a read with ``hash_valid`` set, and uses the word of the entry's own file. When ``hash[9]`` is 0, the mutant reads the same address as the design does. When it is 1, file 0's word differs, but that entry takes file 1's word, and the next entry loads both words again. The writes are unchanged, so every output holds in every cycle. This is the class of reads that no output uses, which the command sets aside for kit RAMs when its analysis finishes.

**28, formatter's active flag.** The mutant makes a partition count as active while its queue is empty, naming the block left in the queue's head entry. That block was formatted earlier (or is a power-on value), and its context has been cleared.

- In the drain, ``active`` is used only together with ``settled``, which falls within two cycles of a finish because the cleared bound is 4,096 or more. In those two cycles the drain's block on that partition is the finished block or an older one. Such a block is either marked finished, so it starts anyway, or raw, so it cannot start compressed.
- In the output buffer, the extra candidate asks for 16 pages. The grant rule can only refuse more often with it, never grant more, and the oldest block is never refused because of it. So the blocks, their order, the raw decisions and the counters stay the same. Only the cycle at which a younger block gets a page can move, while pages are short and the named block is not yet sent.

Every run of the bench, the page-exhaustion run with ``out_ready`` held low included, ends on the same cycle with and without this mutant. We found no stimulus that shows it at the ports.
