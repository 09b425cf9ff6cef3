Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan against the requirements added three cases (S1 to S3). Every fix below is in the specification. A finding counts as closed only once the test or run in its last column passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Search cycles divided by the context count, but each match decides where the next search starts. English-like blocks need about 6,850 chain reads, or 13,700 cycles at two contexts, and one context over 18,000.
     - serious
     - ``has_pred`` bit in every link, a cached chain word for first links, searches handed out in position order to free contexts, and a model that schedules every read and dependency before ``CONTEXTS`` is chosen
     - the model's cycle report, and ``block_cycles_max`` of the partition bench
   * - R2
     - With ``out_ready`` low, younger blocks take every page after the oldest finishes in one page. The next oldest then needs nine pages, gets one and hangs.
     - serious
     - banker's page-grant rule over the unfinished blocks in block order
     - the grant assertion in the output buffer, and the top bench's page-exhaustion run with ``out_ready`` held low
   * - R3
     - A fixed 16-page reserve lets three younger blocks hold only 15 pages, so the third partition stalls for over 4,000 cycles.
     - serious
     - a worst-case bound for each block in place of the reserve, and a drain that streams the oldest block once it can no longer turn raw
     - ``throughput_mbps`` of the top bench, and two incompressible blocks in a row
   * - R4
     - An incompressible block's single 4,114-byte literal sequence is refused its seventh page, and the one formatter waits on it while the oldest block starves.
     - serious
     - state kept for each block, a switch to another block at any beat, oldest block first, raw decided before a sequence is written
     - the incompressible run with other partitions still formatting
   * - R5
     - A block turns raw after its partition has moved on, and an abandon without a block number kills the next block.
     - serious
     - the abandon names its block, the partition ignores any other, every block ends with exactly one end marker, and the formatter drops sequences up to it
     - the partition bench's late-abandon run
   * - R6
     - A zero block follows a text block on one partition, and a compare reads past the loaded words into the old text.
     - serious
     - a loaded-word counter that stalls window reads at or beyond it
     - the partition bench's text-then-zero run with gaps in the load, and the top bench's run with the input port kept busy
   * - R7
     - An unaligned 16-byte compare needs three words, two in one bank, so compares alone fill 3.75 of every 4 cycles at two contexts.
     - serious
     - pair reads of 9 to 16 bytes, one extension step for each further pair, position bytes in registers, window reads counted in the model
     - the model's window-read count, and ``block_cycles_max``
   * - R8
     - Backward extension and LZ4 HC's fixed limits disagree with the stated lowest-cost rule, so model and RTL could differ.
     - serious
     - one rule set in the plan (section "Compression rules"), forward compares only, output checked by an independent decoder
     - byte-exact comparison with the model on every bench run, and the model's decoder test
   * - R9
     - A core reset at beat 100 of a block, with the source still sending beats 100 to 255, shifts every later block if blocks are counted in beats.
     - serious
     - ``in_last`` frames a block, a short block is sent raw at its length, an overlong one is cut at 256 beats, both are counted
     - the top bench's core-reset run at beat 100
   * - R10
     - Reset ports had no budget, and a partition's reset passed through two more registers than the top's, so the partition wrote stale sequences into a cleared FIFO.
     - serious
     - reset budgets in the SDC, the same register count to every core flop at both levels, a minimum pulse stretched by the pin logic
     - the top bench's one-cycle reset pulse, and the flow's unconstrained-endpoint check
   * - R11
     - Port registers at 480 ps against the neighbours' 595 ps leave inputs 115 ps shorter at chip level than the SDC shows.
     - minor
     - the difference is added to the maximum input delays and taken from the minimum output delays of both streams
     - the top SDC, and the integration notes
   * - R12
     - With a 10% derate on a typical-only SRAM view, access is read as 240 ps where 1.4 times typical gives about 305 ps.
     - minor
     - SRAM paths budgeted at 1.4 times typical, every SRAM output registered before logic
     - the RTL's SRAM paths, and placed timing at SS
   * - S1
     - A core reset cuts an output block after 40 beats, the next block is sent whole, and the receiver joins them under one ``out_last`` into a record that can't be decoded.
     - serious
     - ``out_first`` on the first beat of every block, and the receiver discards an unfinished block at ``out_first``
     - the top bench's core-reset runs, whose collector discards at ``out_first``
   * - S2
     - The top's IR-drop run lists only its own SRAMs (18 mW), while the partitions draw most of the current through the top grid.
     - serious
     - each partition instance is loaded at the top with its own sign-off run's power, which is the sign-off command's default for a hardened block
     - the top's IR-drop report, read for the partitions' load
   * - S3
     - A core reset one cycle after the core raises its read acknowledge clears the read data, and the register side still gives ``reg_ack`` with 0.
     - serious
     - the core reset is pending for 48 core cycles (over four ``clk_reg`` periods) before it acts, the register side withholds ``reg_ack`` from the moment it learns of it, and a request in flight is carried out after the reset
     - the top bench's read in flight at a core reset

Spare cells and metal-only ECO
------------------------------

The plan for spare cells at the top and a metal-only functional change (``STATUS`` bit 6, output stalled, release 1.1) was reviewed against the requirements, the plan and the released design, by reading. Four faults were shown, and each fix is part of that job. The runs of the last column were made on builds of ``a420f51`` to ``d870cd4`` (records "Spare cells at the top: trial at global route", "Route plan of the metal-only ECO", "Metal-only ECO of STATUS bit 6" and "Closing the spared top"). The clean ``make signoff`` of ``e7c94dc``, which is each step's gate, gave SIGNOFF PASS for all five configurations (record "Release 1.1"), so M1 is closed; M4 was missed in release 1.1 and is met on the top of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The partition gets no spares, so its kit ECO again changes nothing. If the frozen check refused that unchanged layout, ``levels`` of every top ECO configuration would follow the partition's OPEN, and no gate of the job could pass.
     - serious
     - each gate is SIGNOFF PASS, or OPEN only on a row that release 1.0.1 left standing and the ``levels`` items that follow from it, with no new row, and the README says which configurations are not signed off
     - release 1.0.1's clean run, where the partition ECO's frozen check compares the frozen netlist and both ECO configurations pass (record "Release 1.0.1"); the clean run of ``e7c94dc``, where the partition ECO's frozen check passed 3 of 3 and ``levels`` passed in each top configuration, all five SIGNOFF PASS with no new row (record "Release 1.1")
   * - M2
     - ``out_valid`` and ``out_ready`` are at the drain (x 473 to 501 um), and the register read ends near the register pins (x 263 to 351 um). Every route crosses staging RAM 3 and the output buffer (about 66 um without rows) and RAM 2 (about 45 um), where no repeater can stand, and a metal-only fix can neither resize nor add a cell. The kit ECO already saw 336 ps against 320 ps at the end of a 53 um run from a BUFx2 across RAM 2.
     - serious
     - strong spare buffers at both ends of every run across a macro and along the band above the RAMs, and a route plan for each new net, with its length, slew and slack at SS on the updated kit, before the ECO stage
     - that plan, and the metal ECO's sign-off ``electrical`` and ``slack`` checks, which passed in the clean run of ``e7c94dc`` (largest slew on a changed net 155.2 ps; record "Release 1.1")
   * - M3
     - The router also moves neighbouring wires and clock trunks, and FIXED wiring or dont_touch does not stop it. Over the staging strip M6 is full in places, so a new wire there moves neighbours, which can push a load past the slew limit with no cell left to repair it, and a moved clock trunk passes the ``clock_tree`` kind while changing insertion.
     - serious
     - every unchanged net is held, the changed nets are routed alone and spliced in, and the stage fails if any other net's wiring differs
     - the stage's own wiring comparison, seen to fail once, and sign-off's ``nets_rerouted`` against the count of changed nets: 20 and 20 in the clean run of ``e7c94dc``, with 49,119 other nets byte-equal (record "Release 1.1")
   * - M4
     - About 470 spare cells with their tie, scan and clock nets go into the strip, and placement runs again. The frozen strip closed on a local margin at RAM 2's east edge, and a trial strip overflowed there by one track when only placement changed.
     - serious
     - no spare cluster in the bottom 8 um beside RAMs 2 and 3 or in the formatter's gap by RAM 2, no global-route overflow after the spare stage, and M6 counts at RAM 2's edges no higher than the frozen top's
     - the global route's overflow and the M6 count at RAM 2's edges on the rebuilt top: no overflow, but 109 and 112 of 120 tracks in the bottom 8 um against 104 and 105 (build of ``e6b1032``), missed after four attempts; the router closed those rows, and the ECOs put a strong buffer at the top of each long net's detour round RAM 2 (record "Closing the spared top"). On the top of release 1.2, laid out again with the same spares, no overflow and 100 and 103 of 120 tracks (clean run of ``179ce18``, record "Release 1.2"), which meets the aim; that came with the new placement, not from a change made for it
