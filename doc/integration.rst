Integration notes
=================

The controller carries two LZHC match selectors. Each is delivered as a hardened block with its GDS, LEF abstract, Liberty views for the slow and fast corners, netlist, SPEF and SDC. These notes give what chip integration must match around it.

Placement and pins
------------------

- The block is a 2:1 rectangle. The input stream (``in_*``) is on the west edge, the output stream (``out_*``) on the east edge, and the register port, scan, resets and both clocks on the south edge, with ``clk_core`` at its centre.
- Signals use M1 to M7. M8 and M9 carry power only, and the block is fed from bumps on a 50 um pitch for each supply net.
- The pin order is the one in the delivered LEF. It must not be changed at chip level, because the port registers sit next to their pins.

Timing
------

- ``clk_core`` is 850 MHz and ``clk_reg`` 100 MHz, asynchronous to each other. No path is timed between them at chip level. The block synchronizes every bit that crosses.
- Every stream port is registered next to its pin. The budgets are 530 ps on the input stream and 470 ps on the output stream, in both directions, counted from the mean clock arrival at the port registers.
- The neighbours' port registers are expected at a core-clock insertion delay of 595 ps. Where the block's own port registers arrive earlier, its SDC already adds the difference to the maximum input delays and takes it from the minimum output delays, so the budgets hold at chip level without further margin.
- ``rst_core_n`` is timed as data of ``clk_core`` (530 ps) and ``rst_reg_n`` as data of ``clk_reg`` (4.0 ns). A pulse of one cycle is enough.
- The register port is a four-phase handshake on ``clk_reg`` with 4.0 ns budgets in both directions.

Clock
-----

The core clock reaches every flop and macro of the block within 595 ps of the ``clk_core`` pin, and within 100 ps of each other. The delivered Liberty views give the latency to the port registers, which the chip's tree must balance against.

Scan
----

The block has 21 chains (``scan_in[20:0]``, ``scan_out[20:0]``) and one ``scan_en``. Chains 0 to 19 are clocked by ``clk_core`` and chain 20 by ``clk_reg``. Shift runs both clocks at 10 ns. The chains invert, because the scan flops give only an inverted output, so the test program must take the chain's length and inversion from the delivered scan description.

Power
-----

The static IR drop inside the block stays within 1.5% of the supply from the bumps to its cells, and within 1.0% more inside each partition. Chip integration must hold its own share within the rest of the 2.5% budget. The SRAM views carry no power, so the block's power figures use the estimates of the specification (1.5 mW for each 256x64 or 128x64, 3 mW for each 256x256 or 256x128) and are estimates themselves.

Reset behaviour
---------------

A core reset takes effect at the streams at once and clears the block 48 cycles later. Every block in flight is lost, and an output block in progress is cut without ``out_last``. The DMA engine must discard an unfinished block when it sees ``out_first``. A register reset affects only the register port.
