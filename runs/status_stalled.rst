STATUS bit 6 on the patched top
===============================

Release 1.1 adds ``STATUS`` bit 6, the output stream stalled (plan, section "Status register"). The change is a patch on the frozen RTL, so we checked it on the patched copy that ``make eco-sources`` writes: synthesis of the top, and the top bench as it stands.

Synthesis
---------

We ran ``make eco-synth`` and synthesized the frozen top the same way into ``build/lzhc_top/synth``, both with three threads in place of the script's four. Synthesis gives the same netlist at any thread count. Each run took 11 s.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen top
     - patched top
   * - cells
     - 30,237
     - 30,138
   * - registers
     - 9,410
     - 9,411
   * - area (um2)
     - 18,678.6
     - 18,675.2
   * - estimate of the layout
     - met, 0 ps to spare
     - met, 1 ps to spare
   * - gates in the input cone of ``u_regs.status[6]``
     -
     - 2 of its own (``OR3x1``, ``INVx1``) and the shared reset buffers
   * - gates in the input cone of ``u_reg_bridge.reply_data[6]``
     - 19
     - 20

The totals are not a measure of the change. Every run maps the whole top afresh, and the two runs differ in thousands of cells of other types, so the whole-top difference of 99 cells is not the patch. The cones are counted from the netlists, from each flop's data pin back to flops and ports. The new bit is one flop, ``u_regs.status[6]``. Its data is an ``OR3x1`` of ``out_ready``, the core reset and the inverted output of the drain's ``out_valid`` flop, followed by an ``INVx1``, so the synchronous reset is folded into the AND with the inverter. The read selection of bit 6 grew by one gate. The other ``STATUS`` bits take one or two gates each.

Top bench on the patched copy
-----------------------------

The bench has not yet been changed for bit 6, and it expects bits 31:6 to read 0. We ran its 11 runs on the frozen and the patched sources in the simulator. All 11 pass on the frozen sources. On the patched copy, eight pass and three fail, each at a read with the output stalled and bit 6 set:

.. list-table::
   :header-rows: 1

   * - run
     - line of the bench
   * - incompressible
     - ``STATUS reads 0x60 before the last beat of a raw block, with the input block closed and the output block open``
   * - pages
     - ``STATUS reads 0x4f with out_ready held low, with the input block closed and the output block closed``
   * - registers
     - ``STATUS reads 0x71 with an output block held open, with the input block open and the output block open``

The pages run reads bit 6 set with bit 5 clear, while the first beat of a block waits to be taken, as the interface note gives it. These three runs will pass once the bench checks bit 6.

Not run
-------

No layout, equivalence check, scan insertion or sign-off was run on the patched top. The metal-only ECO that builds the bit on the frozen database is still to come. Its spare flop must also be placed on a scan chain, or left out of the chains with a written reason.
