Interface of the LZHC match selector
====================================

The block takes 4 KiB logical blocks on a 128-bit input stream and returns each one in the LZ4 block format, or raw, on a 128-bit output stream, in the order of arrival. A register port on its own clock sets the search depth and reads the counters. This note gives what is seen at the ports and registers. The compression rules themselves are in the plan (section "Compression rules").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 850 MHz (1.176 ns). Every stream port is sampled on its rising edge.
   * - ``clk_reg``
     - in
     - register clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - core reset, active low, synchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - register reset, active low, synchronous to ``clk_reg``

Both resets are sampled by a register at the pin. A low level of one cycle is enough, because the pin logic stretches the internal reset to its minimum length (below).

Input stream (west edge)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``in_valid``
     - in
     - a beat is offered
   * - ``in_ready``
     - out
     - the block takes the beat in this cycle
   * - ``in_data[127:0]``
     - in
     - 16 bytes, byte *i* of the beat in bits ``8i+7:8i``
   * - ``in_last``
     - in
     - last beat of a block

A beat is transferred in a cycle where ``in_valid`` and ``in_ready`` are both high. ``in_valid`` may rise and fall at will, and data may change while ``in_ready`` is low. A block is normally 256 beats (4,096 bytes) with ``in_last`` on beat 256.

Malformed blocks are handled as follows:

- A block whose ``in_last`` comes on beat *k* < 256 is a short block. It is sent raw, 16 *k* bytes long, and counted in ``SHORT_BLOCKS``.
- A block with no ``in_last`` on beat 256 is cut there. Beat 256 ends the block, which is then treated as a full block. The following beats, up to and including the next one with ``in_last``, are taken and dropped. The block is counted in ``CUT_BLOCKS``.

Block *n* (counted from the last core reset) is staged for partition *n* mod 4, whose two staging slots are used in turn, and is parsed there unless it is short. Every block takes the next number, short and cut blocks included.

The port holds up to three beats in a queue ahead of the dispatcher. ``in_ready`` is low while that queue is full, which happens once the slot of the next block is still in use or 16 blocks are in flight (plan, section "Dispatch and staging"), and during a core reset. Otherwise it is high.

Output stream (east edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``out_valid``
     - out
     - a beat is offered
   * - ``out_ready``
     - in
     - the receiver takes the beat in this cycle
   * - ``out_data[127:0]``
     - out
     - 16 bytes, byte *i* in bits ``8i+7:8i``
   * - ``out_first``
     - out
     - first beat of a block
   * - ``out_last``
     - out
     - last beat of a block
   * - ``out_bytes[4:0]``
     - out
     - valid bytes in this beat, 1 to 16; always 16 except on the last beat
   * - ``out_raw``
     - out
     - the block is sent raw; constant over the block

A beat is transferred in a cycle where ``out_valid`` and ``out_ready`` are both high. Once ``out_valid`` is high, the beat and its flags hold until it is taken, except at a core reset. Bytes beyond ``out_bytes`` on the last beat are zero.

Blocks leave in exactly the order in which they arrived. A compressed block is the LZ4 block format of the plan (section "Compression rules"), at most 4,095 bytes. A raw block is its input bytes unchanged: 4,096 bytes, or 16 *k* for a short block. The receiver learns the length from ``out_last`` and ``out_bytes``.

A core reset ends the current output block without ``out_last``. The receiver must discard any unfinished block when it sees ``out_first``. Every block that the receiver sees from ``out_first`` to ``out_last`` is complete and correct.

Register port (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``reg_req``
     - in
     - request, held high until ``reg_ack`` rises
   * - ``reg_ack``
     - out
     - acknowledge
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high

The port uses a four-phase handshake on ``clk_reg``. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until ``reg_ack`` rises. The block raises ``reg_ack`` after the access, then the requester drops ``reg_req``, and the block drops ``reg_ack``. The next request may start in the cycle after ``reg_ack`` is seen low. An access takes at most 5 ``clk_reg`` cycles from ``reg_req`` rising to ``reg_ack`` rising, outside resets, because the registers live in the core domain.

``reg_ack`` is never raised while the core domain is in reset, nor once the register side has learned that a core reset is pending, which takes at most three ``clk_reg`` cycles from the cycle in which ``rst_core_n`` is sampled low. An acknowledge raised before that carries data from before the reset, which the register held. A request that meets a core reset is held and carried out after the core leaves reset: a write then lands on the register's reset value, and a read returns a value that the register held after the reset.

Registers
---------

Unmapped addresses read as zero and ignore writes. Writes to read-only registers are ignored. Counters are 32 bits, count from the last core reset and wrap. ``BLOCKS_IN``, ``SHORT_BLOCKS`` and ``CUT_BLOCKS`` count a block when the dispatcher takes the block's last beat from the input queue (beat 256 for a cut block).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C5A4843
     - constant
   * - 0x0004
     - ``DEPTH``
     - RW
     - 8
     - bits 3:0, search depth, 1 to 8. The whole 32-bit write value counts: 0 stores 1, and any value above 8 stores 8. Bits 31:4 read 0. Blocks that a partition starts after the write use the new value. Blocks already started may use either. A block waiting in staging has not been started.
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - bits 3:0, partition *k* busy with a block; bit 4, the dispatcher has taken a block's first beat from the input queue and not yet its last; bit 5, an output block is open (its first beat taken, its last not yet); bit 6, the output stream is stalled (``out_valid`` high and ``out_ready`` low), from release 1.1. Releases 1.0 and 1.0.1 read 0 in bit 6. Bits 31:7 read 0.
   * - 0x000C
     - ``BLOCKS_IN``
     - RO
     - 0
     - blocks received
   * - 0x0010
     - ``BLOCKS_OUT``
     - RO
     - 0
     - blocks sent, counted when their last beat is taken
   * - 0x0014
     - ``RAW_BLOCKS``
     - RO
     - 0
     - blocks sent raw, short blocks included, counted when their last beat is taken
   * - 0x0018
     - ``SHORT_BLOCKS``
     - RO
     - 0
     - blocks that ended before beat 256
   * - 0x001C
     - ``CUT_BLOCKS``
     - RO
     - 0
     - blocks cut at beat 256
   * - 0x0020
     - ``BYTES_OUT``
     - RO
     - 0
     - bytes sent, counted at each beat taken

Requests on the register port are served one at a time, so two accesses never meet. A counter read while it steps gives either the old or the new value.

Every ``STATUS`` bit is registered in each ``clk_core`` cycle, so a read returns the state of the cycle before the one in which the core side serves it. That cycle cannot be seen at the port, and a read of bit 6 while ``out_ready`` changes may give either value. With a beat offered and ``out_ready`` held low across the whole access, bit 6 reads 1, also while the first beat of a block waits and bit 5 is still 0. With ``out_ready`` held high, or ``out_valid`` low, across the whole access, it reads 0.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable; 0 in functional mode
   * - ``scan_in[20:0]``
     - in
     - chain inputs
   * - ``scan_out[20:0]``
     - out
     - chain outputs

Chains 0 to 15 run through the partitions (four each, partition *k* holding chains 4 *k* to 4 *k* + 3). Chains 16 to 19 hold the top's ``clk_core`` registers, and chain 20 its ``clk_reg`` registers. No chain mixes the clocks. The scan flops give only an inverted output, so a chain may invert the pattern that it shifts.

Resets
------

**Core reset.** The pin register samples ``rst_core_n``. From the cycle after it is sampled low, the core reset is pending, and the register port stops acknowledging. A beat can still be transferred at the first ``clk_core`` edge after the sampling edge, and none from the second on, where ``in_ready`` and ``out_valid`` are low. The internal core reset starts 48 ``clk_core`` cycles later (over four ``clk_reg`` periods), so that the register domain has learned of it first. It lasts while the pin is low, and at least 48 cycles. When it ends, the pending state ends on the same edge. Every core register then leaves reset on the same edge at both levels. Every block in flight is lost: the staging, the partitions, the output buffer and the counters are cleared, and the depth returns to 8. The first input beat after the reset starts a new block. The output block that was being sent is cut without ``out_last``.

**Register reset.** The pin register samples ``rst_reg_n``, and the register reset ends at the fifth ``clk_reg`` edge after the last edge that samples it low. A request in progress is dropped. For a request that a register reset drops, ``reg_ack`` can still rise at the sampling edge or at the first ``clk_reg`` edge after it. It is low from the second edge after the sampling edge until the reset ends. A requester must not raise ``reg_req`` before the register reset has ended and it has seen ``reg_ack`` low. A request that is held through the reset, and not answered by such an acknowledge, is carried out after it. The core is not affected. A write that was in flight may or may not have been applied. The first request after the reset ends is served normally, even if it starts in the first cycle.

The minimum internal reset length is 48 cycles of the core clock and 4 cycles of the register clock. A shorter pulse at a pin is stretched to it.

**Power-on.** The registers start in any state, so at power-on ``rst_core_n`` must be held low for at least 128 ``clk_core`` cycles and ``rst_reg_n`` for at least 8 ``clk_reg`` cycles, with both clocks running. After 94 low samples the reset logic is in its steady reset state whatever it started from. The port rules above hold from the end of the power-on reset.

Partition ports
---------------

Every partition (``lzhc_part``) has its ports on its south edge. Each port is registered inside the partition, and the top registers it again near the pin.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_core_n``
     - in
     - core reset, active low, from the top's reset register
   * - ``cfg_depth[3:0]``
     - in
     - search depth, 1 to 8, taken when a block starts
   * - ``start_valid``, ``start_ready``
     - in, out
     - start a block; ``start_ready`` is high while the partition is idle
   * - ``start_block[3:0]``
     - in
     - the block's number, modulo 16
   * - ``load_valid``
     - in
     - a window beat; the 256 beats of the block follow the start, in order, with any gaps
   * - ``load_data[127:0]``
     - in
     - 16 bytes of the block, byte *i* in bits ``8i+7:8i``
   * - ``abandon_valid``
     - in
     - the named block has turned raw and need not be finished
   * - ``abandon_block[3:0]``
     - in
     - block number of the abandon; ignored unless it is the block in progress
   * - ``seq_valid``, ``seq_ready``
     - out, in
     - sequence stream
   * - ``seq_lit_len[12:0]``
     - out
     - literals before the match, 0 to 4,096
   * - ``seq_match_len[11:0]``
     - out
     - match length, 4 to 4,091, or 0 in the end marker
   * - ``seq_offset[11:0]``
     - out
     - match offset, 1 to 4,095, or 0 in the end marker
   * - ``seq_end``
     - out
     - end marker: the last literals of the block, and no match
   * - ``busy``
     - out
     - a block is in progress
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan

Every started block ends with exactly one end marker. The partition is then idle, and ``start_ready`` rises at the edge at which the end marker is taken. The sequence stream is an ordinary valid/ready stream: a sequence and its fields hold while ``seq_valid`` is high and ``seq_ready`` low. The fields have no defined value while ``seq_valid`` is low.

- ``cfg_depth`` above 8 acts as 8, and 0 acts as 1.
- The partition registers ``rst_core_n`` once at its port, so its reset acts one cycle after the pin. While it acts, ``start_ready``, ``seq_valid`` and ``busy`` are low. ``start_ready`` rises within four cycles after the reset ends. One cycle of ``rst_core_n`` low is enough, in operation and at power-on, because the partition clears no table during its reset. The insert clears the head table at each block start, and the window and the chain links are written before they are read.
- An abandon for the block in progress stops its searches. The partition acts on an abandon one cycle after ``abandon_valid`` is sampled, at the next edge. Sequences and an end marker that it decided up to and including that edge are still offered, and such an end marker stands as the block's end marker with its literals. Otherwise the end marker has zero literals and is offered once the searches have stopped, within 1,000 cycles with ``seq_ready`` high, and after the block's last load beat if the load is still running, because the load beats of a started block always follow in full.
- An abandon that arrives in the same cycle as a start is ignored, because it cannot name the block in progress.
- ``scan_out`` has no defined value in functional mode. Once the chains are stitched it carries the last flop of each chain.
