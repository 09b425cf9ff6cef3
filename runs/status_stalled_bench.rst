Top bench for STATUS bit 6
==========================

Release 1.1 adds bit 6 to ``STATUS``: the registered value of ``out_valid`` high with ``out_ready`` low, sampled with bits 5:0 in every core cycle, reset to 0. The bench side of this change is the patch ``eco/tb_status_stalled.patch`` on the frozen top bench. The RTL side is a separate patch, and the committed ``tb/`` and ``rtl/`` are unchanged.

The patched bench keeps its own register of the stall at the ports, taken on every ``clk_core`` edge, and compares bit 6 of every ``STATUS`` read with the value that the register block sampled. Bits 31:7 must read 0.

- The sampling edge is the third ``clk_core`` edge that sees the bridge's request, and the request rises four ``clk_reg`` edges before the edge on which the bench sees ``reg_ack`` high. The bench counts ``clk_reg`` edges in a flop and logs the count at each core edge, so a core edge at the same instant as a ``clk_reg`` edge sees the old count, as the bridge's synchronizer sees the old request.
- A ``STATUS`` read that meets a core reset fails as a bench error, because the core side then waits for the reset to end and the sampling edge is not known from the ports. No run makes such a read.
- ``STATUS`` is read with the output held back in the pages run (five and six blocks written behind ``out_ready`` low) and in the first cycle after a register reset with the output held back. It is read beside the counters during traffic with ``out_ready`` random or in bursts (backpressure, pages, register reset and incompressible runs). It is read in the first cycle after the power-on reset and after both core resets of the core reset run, where bit 6 must read 0.
- A run fails when no read saw bit 6 at 0. The incompressible, backpressure, pages, register reset and registers runs hold the output back, and each fails when no read saw bit 6 at 1.

Runs
----

We ran all 11 runs of the bench in the simulator, as design.json lists them. The ECO RTL is the frozen RTL with the bit 6 patch applied to a copy.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - result
   * - patched
     - frozen
     - 5 of 11 fail: incompressible, backpressure, pages, reg_reset and registers, each on bit 6 read 0 with a stall at the ports
   * - patched
     - ECO
     - 11 of 11 pass
   * - frozen
     - frozen
     - 11 of 11 pass

Failing lines on the frozen RTL::

    BENCH FAIL: STATUS bit 6 reads 0, and the ports showed a stalled output in the cycle that it samples at cycle 30415 (35768000)
    BENCH FAIL: STATUS bit 6 reads 0 in the first access after a register reset, with the output held back at cycle 3655 (4298000)
    BENCH FAIL: no STATUS read saw bit 6 at 1 in a run that holds the output back at cycle 28817 (33888000)

Reads per run on the ECO RTL:

.. list-table::
   :header-rows: 1

   * - run
     - bit 6 at 0
     - bit 6 at 1
   * - pages
     - 316
     - 688
   * - backpressure
     - 30
     - 12
   * - incompressible
     - 39
     - 2
   * - reg_reset
     - 37
     - 2
   * - registers
     - 7
     - 1
   * - core_reset
     - 4
     - 0
   * - the other five
     - 2
     - 0

To see that the check is exact to the cycle, we took the sampling edge one core edge early and one late in scratch copies of the patched bench. Both fail the pages run on the ECO RTL, and the early one fails the register reset run too. A scratch copy that also read the bridge's access strobe found the computed edge equal to the strobe's edge on all 1,148 reads of the 11 runs.

The sign-off bench runs in Verilator, so we built the patched bench there too, against the ECO RTL. A first form of the patch took the sampling edge from ``$realtime``, which Verilator gives in whole nanoseconds, and one read of the register reset run fell on the wrong core edge. The edge count replaced it. With it, the instrumented copy matched the access strobe on every read in Verilator as well (1,427 reads), and all 11 runs of the committed patch pass there against the ECO RTL. The register reset run sees bit 6 at 1 there only on its read after the reset with the output held back, which is why that read holds the output.

The sign-off bench, coverage and mutant checks of the metal ECO's configuration later passed on the patched copy, and the bench caught three of four hand mutants of bit 6. The fourth changes only the reset value, which no read can see (record "Metal-only ECO: configuration and checks ahead of the stage"). Not run: the bench on a netlist of the ECO.
