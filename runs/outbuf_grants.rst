Output buffer: pages granted twice and grants during a raw release
==================================================================

Two faults of the output buffer in release 1.1 made the top send wrong data under long output stalls, and could stop its output. Both lay in the page bookkeeping of ``lzhc_outbuf``, behind the grant rule of the plan (section "Output buffer and page grants"). We mended them in the RTL (``8e3c574``) and added a bench run that fails on the earlier buffer (``fcfa2d4``). The top was then laid out again (record "Release 1.2").

Faults
------

**A page granted twice.** ``next_free`` was registered from the lowest set bit of ``free_map``, which reads page 0 when the map is empty, and a free does not restart the five cycles without grants. With all 32 pages held, a free in cycle *t* made ``free_count`` 1 in cycle *t* + 1 while ``next_free`` still held page 0 from the empty map, and a request granted in that cycle took page 0 from the block that held it. The receiver then saw a block of the right length whose pages held another block's bytes, with non-zero bytes beyond ``out_bytes`` on its last beat, and later blocks were hit as well.

**Released pages counted twice.** A raw block's release frees one page a cycle into ``free_count``, but ``held`` of the raw block kept all of them until the release ended, up to 17 cycles later, and the five cycles that the raw decision starts had ended before that. So the permits were worked out from figures that counted each released page once as free and once as held by an older block, and grants went through that broke the rule once ``held`` fell. The assertion ``grant_rule`` fired at a later grant, and without it the output could stop with blocks in flight.

Fix
---

- The next free page is searched in the free map with the cycle's frees added (``free_after``), so whenever the free count is not zero the page found is free in the next cycle, an empty map included. Grants stay at least six cycles apart, so no grant of the cycle before has taken it.
- A page freed by a raw block's release leaves that block's ``held`` in the same cycle as it joins ``free_count``, exactly as a page freed by the drain does. ``held`` of a raw block therefore reaches 0 with its last released page, and the clearing of ``held`` at the end of the release is gone.

With both, the free count, the free map and every block's held count agree in every cycle. ``taken`` counts grants to a block from its begin and is cleared when the block begins, finishes or turns raw, when it leaves the candidates. A free only makes the permits more favourable, and each change that can make them less favourable restarts the five cycles without grants. ``grant_rule`` is unchanged.

Bench run
---------

The top bench's run ``full_buffer`` holds two tests, because the sign-off design check allows at most 12 bench runs and the bench had 11. Each can also be run alone (``+test=page_reuse``, ``+test=raw_release``).

- ``page_reuse``: twelve blocks of two pages, a block whose one sequence of 4,011 bytes needs 16 pages and a log block of 7 pages hold all 32 pages with ``out_ready`` low. The two-page blocks are then let out a beat at a time, at one beat every 4 to 11 cycles, so that a page is freed from an empty map in every cycle position against the waiting request.
- ``raw_release``: a block that turns raw on its end marker holds 16 pages and releases them while the youngest block waits for its last page. The block between them arrives 2,500 cycles late, begins only after the release and still needs 16 pages, so no page may go to the youngest block before it. ``out_ready`` is low throughout.

.. list-table::
   :header-rows: 1

   * - output buffer
     - ``page_reuse``
     - ``raw_release``
   * - release 1.1
     - fails: non-zero bytes beyond ``out_bytes``, and output block 12 does not decode
     - fails: ``grant_rule`` assertion; with the assertion removed, the watchdog at 40,000 cycles
   * - only the free map mended
     - passes
     - fails: ``grant_rule``; without the assertion, the watchdog
   * - only the held counts mended
     - fails
     - passes
   * - both mended (``8e3c574``)
     - passes, 28,944 cycles
     - passes, 15,840 cycles

Failing lines on release 1.1::

    BENCH FAIL: byte 1 beyond out_bytes 1 is not zero at cycle 28209 (33173000)
    BENCH FAIL: output block 12 does not decode: offset 38177 at output byte 3991 reaches before the block at cycle 28209
    %Error: lzhc_outbuf.sv:427: Assertion failed in lzhc_top_tb.dut.u_outbuf.grant_rule: 'assert' failed.
    BENCH FAIL: watchdog: run raw_release passed 40000 cycles at cycle 40001

On the mended RTL the sign-off bench, coverage and mutant checks pass (``signoff run --only lock,design,bench,coverage,mutants`` on ``fcfa2d4``): all 12 runs, lines 99.79% and branches 99.65%, mutants 29 of 30 and 20 of 20 in control logic. The survivor is mutant 20, which is equal to the RTL (record "Top mutant check"). The workload run gives 1,314 MB/s (32 blocks, 84,785 cycles), as before the change. The partition is unchanged, so its 12,242 cycles per block stand.

What was not checked
--------------------

- The crafted blocks of both tests are judged by decoding and by their LZ4 size, and only the log block and the raw block are compared with the case files beat for beat.
- The grant rule holds by the assertion in the bench runs only. No proof covers every order of frees, grants and releases. A later formal check of the buffer is bounded and reaches no unbounded proof (record "Grant rule check of the output buffer").
- The reported cases (four full blocks with ``out_ready`` high for 50 cycles in every 20,050, and eighty blocks near 4,096 LZ4 bytes with bursts of up to 5,000 low cycles) were not run again here. The two tests make the same two events happen directly. The two cases later became top bench runs of their own, which pass on the mended RTL and fail on release 1.1's buffer (record "Output buffer: long output-stall cases").
