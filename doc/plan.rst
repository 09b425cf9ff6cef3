LZHC match selector: plan
=========================

The LZHC match selector compresses 4 KiB logical blocks to the LZ4 block format for a storage array controller. It is built in ASAP7 at 850 MHz as a top level, ``lzhc_top``, that holds four identical hardened partitions, ``lzhc_part`` (instances ``u_part0`` to ``u_part3``). Each partition parses one block at a time with a hash-chain search. The top stages the input, hands whole blocks to the partitions in turn, formats their sequences into 16-byte beats and sends the blocks out in arrival order. What is seen at the ports and registers is in the interface note.

Compression rules
-----------------

These rules are written once here. The reference model and the RTL are both built from them, and must agree byte for byte. The compressed bytes depend only on the block and the search depth, never on stalls, arbitration or backpressure.

A partition only ever parses full blocks of *N* = 4,096 bytes. The byte at position *p* is *b*\ [*p*], for *p* = 0 to *N* - 1.

Hash
~~~~

The hash follows the hash-head scheme of "An Optimized VLSI Based High Performance Architecture for Lossless Data Compression" (section 2, the LZRW1 hash table), widened from three bytes to four. For *p* ≤ *N* - 4:

- key *k*\ (*p*) = (*b*\ [*p*] << 12) xor (*b*\ [*p*\ +1] << 8) xor (*b*\ [*p*\ +2] << 4) xor *b*\ [*p*\ +3], a 20-bit value
- hash *h*\ (*p*) = ((*k*\ (*p*) × 40543) >> 4) and 0x3FF, a 10-bit head index

Head and chain tables
~~~~~~~~~~~~~~~~~~~~~

The head table has 1,024 entries of 16 bits: ``check`` (bits 15:14), ``valid`` (bit 13), ``has_pred`` (bit 12) and ``pos`` (bits 11:0). All entries are cleared (``valid`` = 0) before each block.

The chain table has one 16-bit link for each position: ``dist`` (bits 11:0), ``has_pred`` (bit 12) and ``check`` (bits 14:13). Bit 15 is zero.

The check bits of a position are *c*\ (*p*) = ((*k*\ (*p*) × 40543) >> 14) and 3, the two bits of the same product just above the hash.

Positions 0 to *N* - 4 are inserted in increasing order. Inserting *p* reads entry *e* = head[*h*\ (*p*)], then:

- link[*p*] = {``dist`` = *p* - *e*.\ ``pos``, ``has_pred`` = *e*.\ ``has_pred``, ``check`` = *e*.\ ``check``} if *e*.\ ``valid``, else 0
- head[*h*\ (*p*)] = {``valid`` = 1, ``has_pred`` = *e*.\ ``valid``, ``check`` = *c*\ (*p*), ``pos`` = *p*}

The links of positions *N* - 3 to *N* - 1 are zero. So ``dist`` = 0 ends a chain, the ``has_pred`` bit of a link says whether the position that it points to has a link of its own, which saves the read of a link that would only end the chain, and the ``check`` bits of a link are those of the position that it points to.

Search
~~~~~~

The search at position *p* gives the best match *M*\ (*p*) = (*L*, *O*). It is *none* (*L* = 0) for *p* > *N* - 12, because LZ4 starts no match within the last 12 bytes. Otherwise, with depth *D* (1 to 8, set by the ``DEPTH`` register):

1. Read link[*p*]. If its ``dist`` is 0 there is no candidate. Otherwise the first candidate is *c*\ :sub:`1` = *p* - ``dist``.
2. Candidate *c*\ :sub:`i` with *i* < *D* whose link (the one just read that points to it) has ``has_pred`` set leads to the next: read link[*c*\ :sub:`i`], and *c*\ :sub:`i+1` = *c*\ :sub:`i` - ``dist``. The walk stops after *D* candidates, or at a candidate whose ``has_pred`` is clear.
3. The length of candidate *c* is the largest *n* with *b*\ [*c* + *j*] = *b*\ [*p* + *j*] for every *j* < *n*, and *n* ≤ *N* - 5 - *p*. Only forward bytes are compared. The last five bytes of the block are never covered by a match.
4. A candidate counts if its length is at least 4. *M*\ (*p*) is the longest one, and of equal lengths the first in walk order (the nearest). The offset is *O* = *p* - *c*, 1 to 4,095.

A candidate is only an earlier position with the same hash, so it may match fewer than four bytes. A candidate whose check bits differ from those of *p* has a different key, so it matches fewer than four bytes and does not count. The partition skips its compare. This saves window reads and changes no result.

Parse and overlap resolver
~~~~~~~~~~~~~~~~~~~~~~~~~~

The parse keeps the current position *p* and the anchor *a*, where the pending literals begin. Both start at 0. While *p* ≤ *N* - 12:

1. Take *A* = *M*\ (*p*). If it is *none*, *p* is a literal: *p* = *p* + 1, and go on.
2. Otherwise take *B* = *M*\ (*p* + 1) and *C* = *M*\ (*p* + 2). Each option ends at its start plus its length: *A* at *p* + *L*\ :sub:`A`, *B* at *p* + 1 + *L*\ :sub:`B`, *C* at *p* + 2 + *L*\ :sub:`C`. Let *E* be the furthest end of *A* and of *B* and *C* where they are not *none*.
3. Every split below covers exactly the bytes *p* to *E* - 1. Its cost counts the literal bytes that it adds plus, for each match, *s*\ (*L*) = 3 + *x*\ (*L*), the token, the offset and the match length's extra bytes, where *x*\ (*L*) = 0 for *L* < 19 and 1 + (*L* - 19) div 255 otherwise.

   .. list-table::
      :header-rows: 1

      * - split
        - when
        - emits
        - cost
      * - 1, *A*
        - *A* ends at *E*
        - match (*L*\ :sub:`A`, *O*\ :sub:`A`) at *p*
        - *s*\ (*L*\ :sub:`A`)
      * - 2, *A* then tail
        - *A* ends before *E*, *T* = *E* - *p* - *L*\ :sub:`A` ≥ 4, and *p* + *L*\ :sub:`A` ≤ *N* - 12
        - match (*L*\ :sub:`A`, *O*\ :sub:`A`) at *p*, then match (*T*, *O*\ :sub:`Y`) at *p* + *L*\ :sub:`A` with no literals between
        - *s*\ (*L*\ :sub:`A`) + *s*\ (*T*)
      * - 3, literal then *B*
        - *B* ends at *E*
        - literal *p*, match (*L*\ :sub:`B`, *O*\ :sub:`B`) at *p* + 1
        - 1 + *s*\ (*L*\ :sub:`B`)
      * - 4, two literals then *C*
        - *C* ends at *E*
        - literals *p* and *p* + 1, match (*L*\ :sub:`C`, *O*\ :sub:`C`) at *p* + 2
        - 2 + *s*\ (*L*\ :sub:`C`)

   *Y* is *B* if *B* ends at *E*, else *C*. The tail of split 2 is *Y* shortened from its front: it starts where *A* ends and keeps *Y*'s offset, which is valid because *A* is at least four bytes long and so ends at or after *Y*'s start.
4. The split of lowest cost is taken. Of equal costs, the one earlier in the table wins.
5. The split's sequences are emitted, each with the literals from *a* up to its match. Then *p* = *a* = *E*.

When *p* passes *N* - 12, the bytes from *a* to *N* - 1 are the last literals. They are at least five bytes, as LZ4 requires.

LZ4 encoding
~~~~~~~~~~~~

Each sequence is written as the LZ4 block format gives it: a token with the literal length (high nibble) and the match length less four (low nibble), each saturated at 15; the literal length's extra bytes (255 each, then the remainder) if it reached 15; the literal bytes; the offset in two bytes, low byte first; and the match length's extra bytes if it reached 15. The block ends with a last sequence of literals only: its token's low nibble is 0, and no offset follows. A block of all literals is one such sequence.

Raw rule
~~~~~~~~

A block whose LZ4 form would reach 4,096 bytes is sent raw. The formatter decides it sequence by sequence: a block turns raw as soon as its byte count plus the bytes of its next sequence (the end marker's last literals included) would reach 4,096. Since the count only grows, this is the same as the whole LZ4 form reaching 4,096 bytes. A short block is always raw.

Partition
---------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - window
     - ``lzhc_window``
     - two 256x64 banks, even and odd 8-byte words, written by the load and read as pairs
   * - insert
     - ``lzhc_insert``
     - clears the head table, hashes one position a cycle, reads and writes the head table, writes chain words of four links
   * - chain walker
     - ``lzhc_walker``
     - ``CONTEXTS`` search contexts, each following its chain at one candidate every four cycles
   * - window compare
     - ``lzhc_compare``
     - one compare for each context, 9 to 16 bytes a pair read, extended for long matches
   * - match keeper
     - ``lzhc_keeper``
     - best and runner-up match of each context's search
   * - overlap resolver
     - ``lzhc_resolver``
     - hands out search positions, makes the accept-or-rewind decision, emits sequences

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organisation
   * - window
     - ``fakeram_256x64``
     - 2
     - byte *p* is in word *w* = *p* >> 3, bank *w* and 1, address *w* >> 1, byte lane *p* and 7. Load beat *j* writes address *j* of both banks.
   * - chain links
     - ``fakeram_256x64``
     - 4
     - link[*p*] is in bank *p*\ [3:2], address *p*\ [11:4], lane *p*\ [1:0] (bits 16 *lane* + 15 to 16 *lane*). One word holds the links of four positions in a row.
   * - heads
     - ``fakeregfile_128x64``
     - 2
     - entry *h* is in file *h*\ [9], address *h*\ [8:2], lane *h*\ [1:0] (bits 16 *lane* + 13 to 16 *lane*), written with the bit mask

Every macro sits behind a wrapper (``lzhc_sram_256x64``, ``lzhc_rf_128x64``). Every SRAM output is registered before it reaches logic, because at SS the access time is budgeted at about 305 ps (1.4 times the typical view).

Block sequence
~~~~~~~~~~~~~~

1. The partition takes a start while idle and latches the block number and the depth.
2. The insert clears the head table, 128 words in each file in parallel. The 256 load beats arrive meanwhile and are written to the window. A counter of loaded words stalls any window read at or beyond it, so that no search or insert sees the previous block's bytes. Back-to-back load beats take both window banks in every cycle, so window reads wait for the load's gaps or its end.
3. The insert hashes positions 0 to *N* - 4, one a cycle, with a pair read of the window every eight positions. It writes each chain word once its four links are known. A write to the head entry that the next position reads is forwarded. The insert is stopped at every block start, because a sparse block can end before it has hashed every position.
4. The resolver hands out search positions and resolves them in order (below). It emits sequences, then the end marker with the last literals.

Chain walk
~~~~~~~~~~

The chain banks are single-port. A context's recurrence takes two cycles: the bank takes the address and reads (cycle 1), then the SRAM output register holds the link, and the walker subtracts ``dist`` and selects the bank, whose address pins take the result at the next edge (cycle 2). This stays inside the four-cycle bound of the specification with the output register included, and the walker sits between the chain banks, so the wire from the macro is short.

Contexts 0 and 1 take turns: context 0 may issue a read in even cycles and context 1 in odd ones. Context 2 may issue in any cycle and goes first. Context 0 or 1 gives way when context 2 reads the same bank in its turn, and then issues in its next turn, so its loop takes at most four cycles and no arbitration can stretch it further. The banks are single-port, so two reads in one cycle must go to different banks. The insert writes a chain word in any cycle in which no context reads the same bank. It keeps up to four words in a buffer, counted from the cycle in which it hashes a word's last position, so its hash pipeline never stops partway, and it stalls only while the buffer is full. With two words it stalled often on sparse blocks.

A search at *p* waits until the chain word holding *p* has been written. Its first link comes from a cached copy of the last chain word read for a first link, so one read serves four positions in a row. Otherwise the first link costs a read in the context's turn.

Window compare
~~~~~~~~~~~~~~

The window is read as a pair: the even and the odd bank in one cycle, 16 bytes from an 8-byte boundary. One pair read is made each cycle. The insert goes first, then the context with the lowest search position, because the decision waits on the oldest search.

- The resolver keeps 32 bytes of the window from the 8-byte boundary at or below *p* in a position buffer. Each half is loaded straight from the window banks' outputs and serves as their output register. When the bytes of *p* + 3 would pass its end, it shifts the buffer by 16 bytes with one pair read, but only once every position in the lower half that still needs a search has copied its bytes. After a match it keeps the buffer if the match ends in the buffer's first word, or in its second word at a byte lane of 0 to 5, so that the new *p* to *p* + 3 and their 16 bytes each are still inside. The contexts then restart at the match end in the cycle of the decision. Otherwise it reloads the buffer with two pair reads. A context copies its position's 16 bytes from the buffer when it starts a search, so a search costs no window read of its own.
- Each candidate *c* whose check bits equal the position's takes a pair read at the word holding *c*, which compares 16 - (*c* and 7) bytes (9 to 16), cut at the length limit. A candidate whose check bits differ is dropped without a read.
- If every byte compared so far matched and the limit is not reached, the match extends. Each extension step reads the pair at the candidate's next 8-byte boundary and the pair holding the position's next byte, and compares 9 to 16 bytes.
- Candidates wait in a short queue of each context, so compares run beside the walk and may lag it. A compare's result reaches the resolver three cycles after its window grant.

Search schedule
~~~~~~~~~~~~~~~

The resolver keeps four result slots for positions *p* to *p* + 3. A free context takes the lowest position in that range that has no search yet. A search is done when its chain has ended and all its candidates are compared. The decision at *p* waits for *M*\ (*p*), and if that is a match, for *M*\ (*p* + 1) and *M*\ (*p* + 2). Positions beyond *N* - 12 need no search. When *p* moves forward, results and searches below the new *p* are dropped, and their contexts are freed. So during a literal run each context works on the next position, and after a match the contexts restart together at its end.

An abandon for the block in progress stops every search, and the partition goes idle after the block's end marker (interface note, section "Partition ports").

The throughput figure is ``block_cycles_max``: the most core cycles that the partition spends on one block of the workload, from the start to the end marker, with the sequence output always ready. The workload is the testbench case of that name, which ``tests/cases/gen_workload.py`` writes from a fixed seed. It holds 32 full blocks of 4,096 bytes in shuffled order, all parsed at search depth 8:

- 11 of English-like text from a list of common words and phrases
- 8 of time-stamped log lines of the array's services
- 8 of fixed-width records of names, cities and numbers
- 5 sparse blocks, zeros with three to eight runs of 4 to 95 random or repeating bytes

None of them is sent raw. The specification's figures of at most 12,288 partition cycles per block and at least 1,100 MB/s are for this set.

Top
---

Data flows from west to east along a strip at the south of the top, below the four partitions.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - reset logic
     - ``lzhc_reset``
     - pin registers, pending state, stretched internal resets
   * - dispatcher
     - ``lzhc_dispatch``
     - numbers the blocks, frames them by ``in_last``, writes staging, counts short and cut blocks
   * - staging
     - ``lzhc_staging``
     - one 256x256 for each partition, two 4 KiB slots, arbitrated between input, load, literals and raw drain
   * - sequence FIFO
     - ``lzhc_seq_fifo``
     - eight sequences for each partition
   * - sequence formatter
     - ``lzhc_formatter``
     - packs tokens, length bytes, literals and offsets into 16-byte beats, decides raw
   * - output buffer
     - ``lzhc_outbuf``
     - two 256x128, 32 pages of 16 beats, page lists and the page-grant rule
   * - drain
     - ``lzhc_drain``
     - sends blocks in order, from the output buffer or raw from staging
   * - register port
     - ``lzhc_regs``, ``lzhc_reg_bridge``
     - the register file in the core domain and the handshake across to ``clk_reg``

Dispatch and staging
~~~~~~~~~~~~~~~~~~~~

Block *n* goes to partition *n* mod 4, and its slot in that partition's staging alternates. This fixed rotation keeps the output in order by construction. Slot *s* holds addresses 128 *s* to 128 *s* + 127, and word *j* holds input beats 2 *j* (bits 127:0) and 2 *j* + 1 (bits 255:128).

The input port registers feed a queue of three beats ahead of the dispatcher, and ``in_ready`` depends only on the room in that queue and on the core reset. The dispatcher takes a block's first beat from the queue only while the block's slot is free and fewer than 16 blocks are in flight. At most 16 blocks are in flight, counted from the dispatcher's taking their first beat until the drain has read their last. At the ports, up to 26 blocks can be between the first beat in and the last beat out. The input queue (three beats) and the drain's output stage (a FIFO of five beats, the skid entry and the port register) lie outside that count, and each of their ten beats can be a whole short block of one beat.

A slot is freed once its block is formatted, or once it has been sent raw. The partition starts a block once it is idle and the block is complete in staging, and it is then sent the block's 256 beats.

Formatter
~~~~~~~~~

The formatter serves the four sequence FIFOs, always the oldest block that can make progress first. It keeps the state of each block (literal pointer, literals left, partial beat, byte count), so it can leave a block and serve another. It changes block between sequences, and before it writes a sequence it takes every page that the sequence needs, so it never waits for a page inside a sequence and a block that is refused pages never holds up the others. It reads literal bytes from the block's staging slot.

Before writing a sequence it checks the raw rule. A block that turns raw has its pages released, its partition is sent an abandon naming the block, and its sequences are dropped up to and including its end marker. Short blocks go raw without a partition.

Output buffer and page grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output buffer (512 beats) is kept as 32 pages of 16 beats, with a list of pages for each block in flight. For each block that is still being formatted and is not raw, with *w* bytes written and *r* input bytes not yet covered by its sequences:

- its bound is *B* = min(*r* + ⌈*r* / 255⌉ + 16, 4,095 - *w*), the most that it can still write
- it still needs *need* = ⌈(*w* + *B*) / 256⌉ - *taken* pages, where *taken* counts every page that it has been granted

Every block in flight that is not raw and not fully formatted counts as unfinished, including a block that is still arriving or whose first sequence has not come yet (it needs 16 pages and holds none). Leaving those out can deadlock: younger blocks take every page, and an older block then begins with more need than is free. A page is granted only if, after the grant, every unfinished block *k* taken in block order has *need*\ :sub:`k` ≤ *F* + the pages held by all blocks older than *k*, where *F* is the count of free pages. This is the banker's rule: the oldest block can always finish from the free pages, and the drain then returns its pages to the next. So the buffer cannot deadlock under any backpressure. A request is refused only when the rule fails, and a refused block asks again once a page is freed or a block finishes. The grant logic works on figures up to five cycles old. A page that the drain or a raw block's release frees leaves its block's count of held pages in the cycle in which it joins the free count, so a free can only make the figures more favourable. Every other change that can make them less favourable (a grant, or a block that opens, begins, finishes, turns raw or leaves) is followed by five cycles without grants. The page that a grant takes is the lowest page of the free map as it stood a cycle earlier with that cycle's frees added, so it is free even when the map was empty a cycle before. So while the output is stalled, blocks go on being written as long as the rule lets them in. A testbench assertion checks the rule at every grant.

Drain
~~~~~

The drain sends blocks strictly in block order. A raw block goes from its staging slot. A compressed block goes from its pages, and a page is freed when its last beat is sent. The drain starts the oldest block as soon as *w* + *r* + ⌈*r* / 255⌉ + 16 < 4,096, because it can then no longer turn raw, so a compressible block streams out while it is still being formatted. The first beat carries ``out_first`` and the last ``out_last``, ``out_bytes`` and ``out_raw``.

Status register
~~~~~~~~~~~~~~~

``lzhc_regs`` registers the ``STATUS`` bits in every core cycle from the signals below, and resets them to 0.

.. list-table::
   :header-rows: 1

   * - bits
     - source
     - release
   * - 3:0
     - ``part_busy``, one bit for each partition
     - 1.0
   * - 4
     - ``input_open`` from the dispatcher
     - 1.0
   * - 5
     - ``output_open`` from the drain
     - 1.0
   * - 6
     - ``out_valid`` and not ``out_ready``, at the top's ports
     - 1.1 (releases 1.0 and 1.0.1 read 0)

Bit 6 came after the freeze. Release 1.1 built it by a metal-only ECO from spare cells on its routed top (record "Route plan of the metal-only ECO"). From release 1.2, whose top is laid out again, it is in the RTL.

Resets
------

Each reset pin is taken into a register at the pin by ``lzhc_reset``. The internal resets are synchronous everywhere, and they are stretched to a minimum of 48 ``clk_core`` cycles and 4 ``clk_reg`` cycles.

- The core reset first becomes pending. The streams stop (interface note, section "Resets"), and a notice crosses to ``clk_reg`` through a two-flop synchronizer, where it stops ``reg_ack``. The internal core reset starts 48 cycles later, which is more than four ``clk_reg`` periods (56 ns against 40 ns), so the register side always knows of the reset before any core register is cleared. This closes case S3 of the design review.
- The internal core reset reaches every core flop at both levels through the same number of register stages. The top registers it once near each partition pin, and the partition registers it once at its port, so the top feeds its own flops through two matching stages. The top and the partitions therefore leave reset on the same edge, and no partition can write a sequence into a FIFO that the top has just cleared.
- The register reset clears the bridge's register side only. The core side sees the request fall and drops its acknowledge in the normal way.

The register side of the bridge captures the address, data and write bit with the request and holds them until the core side's acknowledge has fallen, so only the request, the acknowledge and the reset notice cross through synchronizers, and the held words are a qualified crossing.

Clocks and timing
-----------------

There is one clock tree for each level, with the top's root at the centre of the south edge. The top balances its own registers and its six macros to the partitions' pin-to-register latency, so that the skew across the whole design stays within 100 ps.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
   * - setup and hold uncertainty
     - 35 ps and 8 ps, both modes
     - the specification's targets
   * - on-chip variation
     - 5% early and late on cells and nets; on the macros 10% early and 40% late
     - the macros have only a typical view, and 40% late applies the 1.4 times budget of the next row to placed timing
   * - SRAM access and setup at SS
     - about 305 ps and 70 ps
     - 1.4 times the typical view, as the kit's own cells scale from TT to SS (design review R12)
   * - insertion delay, frozen design
     - at most 565 ps to every flop and macro
     - 30 ps below the 595 ps target, kept for the kit update's 10% wire capacitance
   * - setup slack at SS, frozen design
     - at least 25 ps
     - the same reason
   * - top streams
     - 530 ps (``in_*``) and 470 ps (``out_*``) in and out, min 0
     - the specification, with the neighbours' 595 ps adjustment below
   * - register port
     - 4.0 ns in and out on ``clk_reg``
     - the specification
   * - ``rst_core_n``, ``rst_reg_n``
     - 530 ps on ``clk_core``, 4.0 ns on ``clk_reg``
     - each reset is data of its own clock and comes from the same neighbours as the stream or the register port
   * - partition ports
     - 706 ps in and out (60% of the period), min 0
     - both sides register the port next to the pin, so the partition keeps 470 ps for a short wire and its port register, and the top keeps the rest for its flop, the wire across the channel and the skew between levels

Budgets count from the mean clock arrival at the port registers. The neighbours' port registers are clocked at 595 ps, so where ours arrive earlier the SDC adds the difference to the maximum input delays and subtracts it from the minimum output delays of both streams (design review R11). The SDC computes the difference from the measured arrival, never from a typed figure, so before the clock tree it is the full 595 ps. At the typical and fast corners the neighbours' arrival is taken as 0.75 and 0.60 of 595 ps, the ratios of the kit's clock buffers to their slow delay, because a literal 595 ps at FF would ask for about 300 ps of hold on every output. The crossings between ``clk_core`` and ``clk_reg`` are bounded by a maximum delay of one ``clk_core`` period, with the hold check removed, because only synchronized bits and held data cross.

Scan mode (``shift``) runs both clocks at 10 ns with ``scan_en`` held at 1. The scan flops give only an inverted output, so chains may invert. No chain mixes the two clocks or ends on a synchronizer's first stage.

IR drop
-------

The 2.5% static limit is shared between the levels, because their drops add. The partition allows 1.0% from its M6 pins inward, and the top 1.5% from the bumps to the partition pins and to its own cells. SRAM power follows the specification: 1.5 mW for each 256x64 or 128x64, and 3 mW for each 256x256 or 256x128. Each partition instance is loaded at the top with the power of its own sign-off run (design review S2).

Floorplan
---------

Both outlines are derived by ``flow/floorplan.tcl`` from the synthesized netlist, so they follow the RTL. The figures below are those of the frozen RTL.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after synthesis, flops counted as their scan versions
     - 3,868
   * - growth from the tree, hold buffers and repair, 11% (routed against synthesized area)
     - 425
   * - taps
     - 108
   * - six 256x64 and two 128x64
     - 4,775
   * - total
     - 9,176

At 53% this asks for 17,320 um2 of core. The height holds the two columns of three 42 um banks with their halos (134 um) and a band of rows along the south edge for the port registers and the pin logic. The band is 17.4 um, which makes the partition 151.47 um high and 114.48 um wide (aspect 1.32). A lower band would make the partition wider, and four of them with their channels would then no longer fit the top's 2:1 outline.

- The window banks stand at the south end of the two columns, next to the port band where the load arrives, and the four chain banks above them, so the chain walker sits between the chain banks in the middle.
- The two head files stand back to back at the north edge, each facing at least 14 um of rows, with the insert around them.
- Every pin is on the south edge, six M5 tracks apart and off the power straps, so the top's wires can leave them. The clock pin is at the middle of the edge.
- Signals use M2 to M6. The grid has M1 and M2 rails, M5 and M6 straps, and its pins on M6, where the top joins it.

Top
~~~

The top's height holds a partition (151.47 um), a staging RAM (84 um), a band of 30 um between them for the partitions' port registers and the horizontal wires that pass the staging RAMs, and the halos. That gives 270 um, and the width is twice that, 540 um.

- The four partitions stand in a row along the north edge, all R0. They step on the 4.32 um pitch of the M5 straps, which leaves channels of 10.8 um, below the 12 um limit, and side margins of about 22 um.
- Each staging RAM stands under its partition, unrotated, with its pins facing west into the logic of its segment. The dispatcher is at the west end by the input pins, and the formatter, the output buffer and the drain at the east end by the output pins.
- ``clk_core`` enters at the centre of the south edge, where the clock root stands, and the register port, the resets and the scan ports are on the south edge beside it.
- Signals use M2 to M7, and no top signal crosses a partition. M7 straps run over the partitions every 5.4 um, where they land on the partitions' M6 straps, and the core grid stops 1 um short of each partition. M8 and M9 carry power only, with one 4 um M9 strap of each net under every bump column, 50 um apart. The halved M7 pitch and the wider M9 straps took an estimate of the drop into the partitions from 1.63% to 1.00%, and sign-off then read 1.13% on VDD.

From release 1.1 the top carries spare cells for metal-only fixes. A stage within placement puts them in after the first global placement (``flow/spares.tcl``). ``SPARES=0`` leaves the stage out and builds the layout of release 1.0.1. We place 35 clusters, 490 cells or about 1% of the top's cells. Each cluster holds a ``BUFx12f``, two ``SDFHx1`` scan flops, two NAND2, two NOR2, two inverters, an AOI22, an OAI22, a ``BUFx2`` and its own tie cells.

- A cluster stands at both ends of every run across a staging RAM or the output buffer, 7 um from the RAM's edge, because no repeater can stand over a RAM. RAM 2's west end takes the band above its corner.
- Clusters stand every 54 um along the band above the RAMs, at the register block, at the drain and at both stream edges, and wherever a strip row would otherwise lie more than 40 um from a spare flop.
- No cluster stands in the half of the formatter's gap next to RAM 2 or in the bottom 8 um beside RAMs 2 and 3, where M6 closed on a local margin. The far side of these keep-outs lies up to 42.5 um from a spare flop.
- The spare flops are clocked by the core tree, take ``scan_en`` and sit on the core chains with D tied low. They are placed ahead of the scan stitch and stand fixed through the timing-driven placement. The logic spares and the ties sit that placement out and go back on their sites after it. The logic and the ties are dont_touch, and no spare is a banned cell of the kit update.

The partition keeps no spares. Its outline is set by its 53% utilization, so spare area would come out of its logic.

At global route the stage leaves no overflow. On the trial build the bottom 8 um at RAM 2's west and east edges used 113 and 117 of 120 M6 tracks, and on a build of the flow of ``e6b1032``, which holds the pins of release 1.0.1, 109 and 112, against 104 and 105 in the frozen top of release 1.0.1. The aim of no more than the frozen top's is missed after four attempts (record "Spare cells at the top: trial at global route", section "The edge rows"). The router closed those rows without a marker, but a few long nets there go round RAM 2 through the band, and the ECO stages put a strong buffer at the top of each such detour that misses the slew limit (record "Closing the spared top").

Size and ``CONTEXTS``
---------------------

The first synthesis of the partition gave these cell counts (synthesis at SS, scan not yet inserted). The cycle figures are the model's estimate of the revised schedule on the workload (section "Partition"), worst block and mean.

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - cells, first synthesis
     - cells, after the timing fixes of the four-cycle design
     - model cycles, worst / mean
   * - 1
     - 10,065
     - 12,630
     - 20,463 / 16,013
   * - 2
     - 13,263
     - 17,523
     - 12,690 / 10,127
   * - 3
     - 16,461
     - 22,654
     - 10,437 / 8,595

Only three contexts meet 12,288 cycles, so ``CONTEXTS`` = 3, which is also the count nearest the planned 26,000 cells. The first schedule, with a four-cycle wheel shared by all contexts, was estimated at 16,613 cycles even with three contexts, because every match decision waited on a full chain walk. The two-cycle loop, the shared position buffer and the check bits came from that estimate.

The top synthesized to about 27,000 cells of its own against the estimate of 14,000. Most of it is storage in flops: the four sequence FIFOs, the drain's FIFO and the formatter's state for each block.

RTL freeze
----------

The RTL is frozen at commit ``bf19e3a``. From there on an RTL change needs a reason from a report, a review or a failing test, and it is recorded in ``runs/`` with that reason.

Changes after the freeze, all in the top (the partition is unchanged):

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``2823316``
     - The formatter's ``best`` register is reset to 0.
     - Nine of the 11 top bench runs hung in four-state simulation, because the start phase copies ``best`` into ``part`` while no partition is ready (run record "Top bench in four-state mode"). All 11 pass after the change.
   * - ``2823316``
     - The staging read words reach the drain and formatter registers through a chain with one kept step beside each staging RAM, in place of one selection at the east end.
     - The router left three or four markers over staging RAM 2, where M6 is the only horizontal layer and the staging read words crossed it (run record "Top of the frozen design: pin markers, setup margin and bumps", section "Rebuild on the new partition"). The function is unchanged, the highest RAM index still winning.
   * - ``e91d554``
     - ``STATUS`` bit 6 (output stalled) is added to the register block.
     - A requirement of release 1.1, which built it by a metal-only ECO. The top is laid out again in release 1.2, so the bit is now in the RTL (section "Status register").
   * - ``8e3c574``
     - The output buffer searches the next free page in the free map with the cycle's frees, and a page freed by a raw block's release leaves that block's held count in the cycle in which it joins the free count.
     - The top bench's ``full_buffer`` run fails on the earlier output buffer: a page freed from a full buffer was granted as page 0, which another block still held, and grants during a raw block's release broke the assertion of the grant rule and, without it, stopped the output (run record "Output buffer: pages granted twice and grants during a raw release"). The run passes after the change.
