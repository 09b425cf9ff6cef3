Partition: router marker and hold margin
========================================

The partition of the frozen RTL (bf19e3a) was routed with the flow of 96358b5. Its sign-off run passed every layout and timing item but one routing marker, which the router had reported too and the flow's summary had left behind::

    FAIL  routing      5 of 6 items passed
            fail rules/Lef58CutSpacingTable/V4: 1 ... net4375 at 46.812 128.148 um
    figures: ... setup_slack_ns=0.088563 hold_slack_ns=0.006786

The marker is a V4 cut that lands on the west head file's edge, where an M5 track runs exactly along the file's pin edge. ``net4375`` joins a hold buffer to ``wdata_in[5]`` of that file. The router itself had warned about the spot::

    [WARNING DRT-9910] 1 violations are left after 32 rounds; this layout does not close.
    [INFO DRT-9984] ... (most over u_insert.g_head\[0\].u_head.u_rf) ...

Hold at FF was 6.8 ps by sign-off, and flat timing with the top reads hold inside a block 4 to 6 ps worse, so the block should keep about 8 ps.

Repair
------

The ECO stage now mends hold below a margin of the level's own (``ECO_HOLD_MARGIN``, 8 ps in the partition and 0 at the top), and then routes the nets at every router marker again, up to three rounds. We tried the marker repair by hand on the routed partition first:

- Only ``net4375`` routed again: the V4 marker went, and an open was left at the same pin.
- Every net with a pin within 1 um of the marker (12 nets), then the nets of the marker that this left (an open on ``clk_core``): no marker after the second round.

The ECO stage therefore takes the neighbours within 1 um too. On the frozen partition it went as follows. The hold round padded 21 ends and left 12 markers at the two head files' pin edges, and the marker rounds ended clean on the third, which routed about a third of the nets again::

    ECO: 21 ends missing hold, 0 slew, load or fanout misses, 0 ports without a buffer
    ECO hold_1: 177 nets to route again
    ECO markers_1: 44 nets to route again    (7 markers left, one of them a short)
    ECO markers_2: 87 nets to route again    (2,300 M1 spacing and corner markers)
    ECO markers_3: 9897 nets to route again
    router violations: 0

.. list-table::
   :header-rows: 1

   * - partition
     - WNS SS (ps)
     - hold SS / FF (ps)
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
     - cells
     - router markers
   * - routed, before the ECO (flow)
     - 70.2
     - 25.6 / 2.2
     - 272 / 162
     - 60 / 38
     - 27,575
     - 1
   * - after the ECO (flow)
     - 71.5
     - 27.3 / 9.8
     - 271 / 161
     - 59 / 37
     - 28,314
     - 0

The hold round added 739 cells (2.7%), and cell area grew from 4,359.0 to 4,415.5 um2 (53.4% utilization).

The second marker round shows that a wide reroute can be needed, so the round count is the thing to watch on the next layouts. The cause at the head files is the track phase: an M5 track on the file's pin edge puts the vias half over the file, and the hold buffers that the SRAM write pins need crowd that edge.

Sign-off on the new partition
-----------------------------

The sign-off command, run on the ECO's database with ``--only routing,slack,electrical,clocks``, passed every item::

    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: wire_length_um=2.0807e+05 period_ns=1.176 setup_slack_ns=0.088373 hold_slack_ns=0.009357

.. list-table::
   :header-rows: 1

   * - sign-off
     - setup SS (ps)
     - hold SS / TT / FF (ps)
     - mean clock arrival SS / FF (ps)
     - router markers
   * - frozen partition, before
     - 88.6
     - 6.8 at FF
     - (not read)
     - 1
   * - after the ECO
     - 88.4
     - 27.5 / 16.6 / 9.4
     - 206 / 123
     - 0

Every item met, so TNS is zero at every corner. Clock skew by sign-off is 23 ps and clock-pin slew 27 ps. The worst hold at FF is a scan path (``u_insert.buffer_index[7]`` to ``buffer_index[17]`` SI). Not run on this database: DRC, LVS, the grid, power and IR drop, gate-level simulation and equivalence, and the flat timing with the top.
