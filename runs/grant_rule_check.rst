Grant rule check of the output buffer
=====================================

The output buffer grants a page only if every unfinished block can still finish from the free pages and the pages of all older blocks (plan, section "Output buffer and page grants"). The RTL checks this at every grant with its own assertion ``grant_rule``. We checked that assertion, unchanged, with SymbiYosys and yices on ``lzhc_outbuf`` alone, together with the page bookkeeping behind it. The check of ``grant_rule`` and of the page counts is **bounded**. The RTL passes every run of it, and release 1.1 and both half-mended buffers fail it. An unbounded proof of them was tried and not reached. The block, writer and grant pipeline invariants, 124 of the checker's 323 assertions, are proved by induction (see "Induction").

``make grant-check`` runs ``tb/formal/outbuf_grant.sh``. The script copies the RTL into the build folder and takes release 1.1's buffer from its commit with ``git show e7c94dc:rtl/lzhc_outbuf.sv``. It makes each half-mended buffer by taking back one of the two mends of ``8e3c574`` with ``sed``, and checks that only the expected lines changed. No copy of the RTL is committed. It then runs the tasks of ``tb/formal/outbuf_grant.sby`` with ``sby -j 4``, the induction task ``prove_blocks`` among them. It fails unless every task gives its expected result, and unless each task that must fail does so on its own property.

Environment
-----------

A checker (``tb/formal/outbuf_grant_env.sv``) is bound into the buffer. It keeps a record of each block (state, grants since its begin, pages released, whether the drain has freed any of its pages) and of each page (used, owner, place in its block's list). The inputs are free apart from the rules below, each of which a driving module keeps. The macros hold only data, so they are taken out with the logic that feeds them.

.. list-table::
   :header-rows: 1

   * - assumption
     - rule
     - source
   * - ``reset_first``, ``reset_count``
     - one core reset in the first cycle, with ``out_number`` 0. Registers without a reset start free.
     - plan, section "Resets": the reset lasts at least 48 cycles, so the drain's count is 0 by its end
   * - ``open_next_block``
     - a block opens only between blocks, as number ``in_number``, with fewer than 16 in flight
     - ``lzhc_dispatch``; plan, section "Dispatch and staging"
   * - ``close_open_block``
     - a close is for the open block, or for a one-beat block in the cycle it opens
     - ``lzhc_dispatch``
   * - ``one_block_event``
     - at most one of begin, raw and finish in a cycle
     - ``lzhc_formatter``, whose one engine raises them from its phases
   * - ``begin_waiting_block``
     - a begin names the active block of its partition, closed and not yet begun
     - ``lzhc_formatter``; staging launches a block only once it is complete
   * - ``finish_begun_block``
     - a finish is for the begun block of its partition, which has not turned raw
     - ``lzhc_formatter``
   * - ``raw_undrained_block``
     - a begun block turns raw only after ``raw_ready``, and never once the drain has freed one of its pages
     - ``lzhc_formatter``; plan, section "Drain"
   * - ``request_begun_block``
     - a request comes from a begun, active block, not in its begin or raw cycle, with fewer than 16 pages granted
     - ``lzhc_formatter``: the raw check comes first, so a block writes at most 4,095 bytes
   * - ``no_request_while_ending``
     - once a begun block's limit has grown, no partition asks until that block finishes or turns raw
     - ``lzhc_formatter``: see "Limits" below
   * - ``active_closed_block``
     - an active block belongs to its partition (block *n* on *n* mod 4) and is waiting or begun
     - plan, section "Dispatch and staging"
   * - ``begun_block_active``
     - a begun block stays its partition's active block until it finishes or turns raw
     - ``lzhc_formatter``
   * - ``out_number_steps``
     - ``out_number`` steps by at most one
     - ``lzhc_drain``
   * - ``retire_sent_block``
     - the oldest block leaves only when it is short, finished or raw and owns no page
     - ``lzhc_drain``: a raw block is sent in 256 beats, long after its release of at most 16 pages
   * - ``free_held_page``
     - the drain frees a page of the oldest block once it is finished, or of a begun block other than the page written last
     - ``lzhc_drain``, which frees a page only after reading past it

The limits are free except for begun blocks. While a block stays begun and active, its limit must not grow. The formatter's bound does grow by up to one byte once, when the end sequence is committed, because the 16 bytes of margin stay in the bound after nothing is left to write. The engine then stays with that block until its finish, so no page can be asked for in between. The environment therefore lets a limit grow, and then allows no request until that block finishes or turns raw. Such a block counts no need in the safe state.

Properties
----------

- ``grant_rule``, the RTL's own assertion.
- Bookkeeping: no page is both free and held, and every page is one or the other (``free_not_held``, ``free_or_held``). ``free_count`` equals the number of bits set in ``free_map`` (``free_count_agrees``), and ``held`` of every block equals the pages that it owns (``held_agrees``). The free count and all held counts add up to 32 (``pages_add_up``). A granted page is free (``granted_page_free``), and ``next_free`` is free whenever pages are free and no grant was made a cycle earlier (``next_free_ready``).
- Lists: each block's pages hold the places from its first unreleased one to its last grant, each linked to the next. The head, the writer's tail, ``taken``, ``has_page`` and the raw release's page and count agree with the record. ``not_begun`` agrees with the block states.
- The safe state: every unfinished block's need is at most the free pages plus the pages of older blocks (``state_is_safe``). A block not yet begun counts 16 pages.
- The grant pipeline: the waiting blocks, the oldest block not begun, each candidate's age, mask and need, the ``fits`` flags and the permits agree with the present state once ``settle`` shows that no tightening change has come since they were sampled.

Results
-------

Run from a clean clone of ``e7ca9bf`` with ``make grant-check``, four tasks at a time, beside other jobs on the machine. The earlier figures come from a clean clone of ``20e0e8e``, which had no ``prove_blocks``. A task's time is sby's elapsed time, which includes its wait for a job slot.

.. list-table::
   :header-rows: 1

   * - task
     - buffer
     - mode
     - expected
     - result
     - time at ``20e0e8e``
     - time at ``e7ca9bf``
   * - ``cover``
     - RTL
     - cover, depth 16
     - every cover reached
     - pass: a retire of a finished and of a raw block at step 4, a grant at 8, a drain free at 9, a raw release at 10
     - 33 s
     - 39 s
   * - ``bmc``
     - RTL
     - bounded, depth 14, all properties
     - pass
     - pass: every property holds at steps 0 to 13
     - 873 s
     - 854 s
   * - ``prove_blocks``
     - RTL
     - 1-induction, the 124 block, writer and pipeline assertions
     - pass
     - pass: successful proof by k-induction
     - (new)
     - 164 s
   * - ``full_buffer``
     - RTL
     - steered, steps 200 to 209 checked
     - fails on ``full_buffer_unreached``
     - fails at step 206 on ``full_buffer_unreached`` alone, so a grant in the cycle after a free from the full buffer is reached with every other property holding
     - 275 s
     - 284 s
   * - ``release_1_1``
     - release 1.1
     - bounded, depth 20
     - fails on ``held_agrees``
     - fails at step 11 on ``held_agrees`` and ``pages_add_up``
     - 299 s
     - 294 s
   * - ``held_unmended``
     - only the free map mended
     - bounded, depth 20
     - fails on ``held_agrees``
     - fails at step 11 on ``held_agrees`` and ``pages_add_up``
     - 556 s
     - 417 s
   * - ``release_1_1_full``
     - release 1.1
     - steered, steps 200 to 209 checked
     - fails on ``granted_page_free``
     - fails at step 206 on ``granted_page_free``, ``next_free_ready`` and ``full_buffer_unreached``
     - 272 s
     - 507 s
   * - ``free_unmended``
     - only the held counts mended
     - steered, steps 200 to 209 checked
     - fails on ``granted_page_free``
     - fails at step 206 on ``granted_page_free`` and ``next_free_ready`` (and ``full_buffer_unreached`` at ``e7ca9bf``)
     - 524 s
     - 523 s

The whole target took 857 s and exited 0 (``wall 856.57 s``). The bounded run of the RTL still sets the run time. Lines from the log::

    [outbuf_grant_prove_blocks] summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:44 (164)
    [outbuf_grant_prove_blocks] summary: successful proof by k-induction.
    [outbuf_grant_prove_blocks] DONE (PASS, rc=0)
    [outbuf_grant_bmc] summary: Elapsed clock time [H:MM:SS (secs)]: 0:14:14 (854)
    [outbuf_grant_bmc] DONE (PASS, rc=0)
    [outbuf_grant_full_buffer] summary:   failed assertion ...u_grant_check.full_buffer_unreached ... step 206
    [outbuf_grant_release_1_1] summary:   failed assertion ...u_grant_check.g_block[0].held_agrees ... step 11
    [outbuf_grant_held_unmended] summary:   failed assertion ...u_grant_check.g_block[0].held_agrees ... step 11
    [outbuf_grant_release_1_1_full] summary:   failed assertion ...u_grant_check.granted_page_free ... step 206
    [outbuf_grant_free_unmended] summary:   failed assertion ...u_grant_check.granted_page_free ... step 206

The first clean run with ``prove_blocks``, of ``83f5fd5``, failed. ``held_unmended`` and ``free_unmended`` waited 5.5 minutes for a job slot and then hit their 600 s limit, ``held_unmended`` undecided and ``free_unmended`` while it wrote its trace, so the script reported that ``held_unmended`` did not fail on ``held_agrees``. Every other task gave its expected result (``bmc`` in 966 s, ``prove_blocks`` in 116 s). The faulty-buffer tasks now have 1,200 s, as the bounded run has (``fe71b63``).

Counterexamples on the faulty buffers
-------------------------------------

**Released pages counted twice** (``release_1_1``, ``held_unmended``). Block 0 opens and closes in steps 1 and 2 and begins in step 2. It is granted one page in step 8 and turns raw in step 9. The release frees that page in step 10. In step 11 ``free_count`` is 32 again while ``held[0]`` is still 1, so ``held_agrees`` and ``pages_add_up`` fail. The bench run ``raw_release`` needed a later grant that broke the rule before ``grant_rule`` fired. Here the count is caught at the first released page.

**A page granted twice** (``release_1_1_full``, ``free_unmended``). Under the steered inputs block 1 takes page 0, block 0 takes the next 16 pages and finishes, and block 1 takes the rest, so all 32 pages are held from step 201. In step 205 the drain frees block 0's first page (page 1), and in step 206 block 2's request is granted. ``next_free`` still reads page 0 from the empty map, which block 1 holds, so ``granted_page_free`` and ``next_free_ready`` fail. ``grant_rule`` does not fire, because the counts still add up. The fault shows in the page lists, as in the bench run ``page_reuse``.

Steered runs
------------

A grant needs five quiet cycles after the last one, so filling the buffer takes 32 grants over about 200 cycles. No free run reaches that depth in the time we have. A free bounded run took about 20 s a step by step 10, and an ABC ``bmc3`` run with most properties left out took 16 s a step by step 15. The steered tasks therefore add rules (``scene_*``, under ``FULL_BUFFER``) that fix the inputs to one sequence, which every rule of the environment also holds to. Steps 0 to 199 are skipped (``skip 200``) and only steps 200 to 209 are checked. If the steered inputs broke a rule of the environment, no trace would remain and the task would not fail, so the task would count as a miss.

Induction
---------

No unbounded proof of ``grant_rule`` or of the page counts was reached. The part of the invariants that does not rest on the counts is proved.

Earlier attempts
~~~~~~~~~~~~~~~~

- k-induction with smtbmc and yices on the first version of the environment failed at depth 8 on ``blocks_agree``, in a window that began with a block state outside the encoding. With that state ruled out and a wrong distance in ``in_flight`` mended (a size cast that kept the fifth bit), depth 10 was stopped undecided after 14 minutes at a window of six steps.
- The first version also had three rules that were wrong, which we changed before the runs above. It let no begun block's limit grow, which the formatter does at the end sequence. It let the drain free the page that a begun block writes last, after which a grant would link a page that another block may hold. Its property on ``next_free`` asked for the lowest free page, which release 1.1 misses harmlessly after every free, so a failure there would not have shown the fault.
- We then wrote the invariants of the grant pipeline, so that a window of one step should be enough, and added the invariants that the counterexamples to induction showed missing: ``owned_bound`` (a drained block owned 31 pages, and a grant wrapped ``held``), ``new_need_agrees`` (the register ``candidate_need[4]`` is free in an induction window), and the environment rule that a block the drain frees in a cycle does not turn raw in that cycle. With these, 1-induction with yices found no further counterexample, but it was stopped undecided after 15 minutes and again after 20 minutes.
- ABC ``pdr`` on all properties as separate outputs timed out on most of them in every frame. With the outputs ORed into one (``orpos; pdr`` on the model's AIGER file), it reached frame 6 in 8 minutes without converging, and was stopped.

The ``prove`` task at ``cac6e86`` still stops undecided: its induction step was cut by a 180 s limit (``sby -f outbuf_grant.sby prove`` with the limit lowered, in the build folder).

One assertion at a time
~~~~~~~~~~~~~~~~~~~~~~~

To find where the solver spends its time, we split the one-step induction of the ``prove`` task into one query for each assertion. A query holds the SMT2 model of the ``prove`` task at ``cac6e86``, two states joined by the transition, the environment's assumptions in both, every assertion in the first state, and the negation of one assertion in the second. The step holds for the whole set exactly when every such query is unsatisfiable. The queries were written by a short script in the build folder, which is not kept, and run as ``timeout 45 yices-smt2 QUERY``, three or four at a time. We took one instance of each assertion (instance 0 of each generate loop).

.. list-table::
   :header-rows: 1

   * - assertions
     - result with every assertion assumed
   * - block states, writer records, grant pipeline (19 kinds), ``head_first``, ``tail_last``, ``free_not_held``, ``free_or_held``, ``granted_page_free``, ``next_free_ready``, ``begun_unreleased``, ``raw_released``, ``pages_only_begun``, ``new_candidate_agrees``
     - unsat, each in 1.2 to 5.3 s
   * - ``free_count_agrees``, ``held_agrees``, ``owned_bound``, ``list_count``, ``pages_add_up``, ``release_raw``, ``release_next``, ``page_place``, ``page_link``, ``state_is_safe``, ``fits_agree``, ``new_fits_agree``, ``permit_sound``
     - undecided at 45 s
   * - ``grant_rule``
     - undecided at 300 s

Most of the undecided ones count pages (``owned``, ``free_bits``) or sum the held pages of the older blocks (``room``). ``free_count_agrees`` stayed undecided with only the 22 assertions assumed that we expected its step to need (itself, ``free_not_held``, ``free_or_held``, ``granted_page_free``, ``release_next``, ``release_raw`` and the 16 ``state_known``): 120 s with yices and 150 s with z3. The solver has to show that the count of a 32-bit map moves by exactly the pages freed and granted, at page numbers that are free inputs, and it does not get there.

``grant_rule`` sits in a clocked block, so in the second state it checks ``rule_holds`` of the first. Its query therefore asks about one state only: whether the invariants and a grant imply ``rule_holds``. No missing invariant across steps is involved. For each of the 16 blocks, the solver has to match the RTL's room (the free count less one, plus the held pages of the older blocks with the granted page added) against the checker's ``room``, which sums the same pages in another order.

Block, writer and pipeline invariants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the counts, 19 kinds of assertion (124 in all) are inductive among themselves: ``state_known``, ``in_flight_agrees``, ``arriving_agrees``, ``not_begun_agrees``, ``flight_bound``, ``one_begun``, ``drained_state``, ``granted_bound``, ``taken_idle``, ``taken_agrees``, ``ending_begun``, ``settle_bound``, ``out_low_seen``, ``waiting_base_agrees``, ``ready_seen_idle``, ``waiting_agrees``, ``oldest_held_agrees``, ``new_need_agrees`` and ``candidate_agrees``. With only these assumed, each query was unsat in 1.1 to 2.2 s. The task ``prove_blocks`` keeps only these assertions (``chformal -remove`` on the rest, with a count of 124 checked) and proves them by 1-induction with smtbmc and yices, under the environment unchanged. It needs no other task, so the proof stands on its own. It passed in 147 s when run alone (``tb/formal/outbuf_grant.sh DIR prove_blocks`` at ``b8bd657``), and in 164 s in the target's run above.

To see it fail, we ran it on a copy of the buffer in which a begin no longer restarts ``settle`` (``begin_valid`` taken out of the condition). The induction step then fails on ``waiting_agrees``, and sby ends with UNKNOWN (rc 4), which fails the target::

    [outbuf_grant_prove_blocks] summary:   failed assertion outbuf_grant_env.\u_outbuf.u_grant_check.waiting_agrees at outbuf_grant_env.sv:505.7-505.73
    [outbuf_grant_prove_blocks] DONE (UNKNOWN, rc=4)

The page lists (``head_first``, ``tail_last``, ``page_place``, ``page_link``, ``release_next``), ``next_free_ready``, ``begun_unreleased`` and ``new_candidate_agrees`` are not inductive without the counts. With every assertion assumed except the 13 undecided ones and ``grant_rule``, their queries were satisfiable in 1.4 to 4.7 s. A grant takes ``next_free``, which is free only while ``free_count`` agrees with the map, and ``release_raw`` ties a release to the count of the raw block's pages.

ABC on the model's AIGER file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the constraints folded and the outputs ORed (``read_aiger; fold; strash; orpos``), ``ind -F 1`` ended undecided in 0.7 s, and so did it after ``scorr``, which merged 6 of the 1,263 registers. We did not read its counterexample. ``fold`` turns the assumptions into a register, so its induction step is weaker than smtbmc's, and we take this as no verdict. ``dprove`` ran its bounded phase to 6 frames in 17 s and then gave nothing more in 9 minutes, and we stopped it.

What it points to
~~~~~~~~~~~~~~~~~

- The counts need a form that the solver can follow one page at a time. A record of prefix counts does that: for each page, the free pages below it, and for each block, the pages below it that the block owns, updated at every grant, free and release. Each invariant that ties one prefix to the next is local to one page. We tried the free map's half in the build folder, on a copy of the checker of ``e7ca9bf`` (not committed): ``free_below`` of 32 six-bit counts, with ``free_below[0]`` 0, ``free_below[p+1]`` equal to ``free_below[p]`` plus bit *p* of the map, and ``free_count`` equal to the last one plus bit 31. With the same queries as above, the step of ``free_below_step`` (page 5) was unsat in 1.5 s and that of ``free_below_last`` in 1.2 s, with every assertion assumed in the first state. Within one state, those invariants alone gave ``free_count_agrees`` (unsat in 5.3 s), where its own induction step stayed undecided. So a first task would prove the prefix invariants, and a second would derive ``free_count_agrees`` from them in the same state, assumed there because the first task proves them. ``held_agrees`` needs the same for each block (16 by 32 counts), and the sums of held pages by age in ``state_is_safe``, ``fits_agree``, ``permit_sound`` and ``grant_rule`` need a similar record over the 16 blocks. None of this is in the check yet, and the step queries above assumed assertions that are not yet proved.
- The counts and the lists depend on each other: the lists need a free ``next_free``, and the counts need the lists' distinct pages. Tasks that assume each other's assertions are sound only if one side takes the other's from the cycle before. sby's preparation moves the activation registers of assumptions forward (``chformal -early``), so that delay would have to be written in the checker.

The ``prove`` task stays in the sby file and is left out of the target, and ``tb/formal/outbuf_grant.sh DIR prove`` runs it alone.

What is not covered
-------------------

- The check of ``grant_rule``, the page counts, the page lists and the safe state is bounded. The RTL holds every property from reset through step 13 with free inputs, and along one steered trace at steps 200 to 209. Only the 124 block, writer and pipeline assertions of ``prove_blocks`` are proved for every step.
- The modules around the buffer are not in the check. Their behaviour enters only through the assumptions above, each read from their RTL or the plan. No check shows that the formatter, the dispatcher and the drain keep them.
- The SRAM data, the writers' ``write_page`` and ``write_index``, the reads and the lookups are not checked. The macros are taken out of the model.
- The steered runs check one order of grants and one free. Other orders around a full buffer are covered only by the bench run ``full_buffer``.
