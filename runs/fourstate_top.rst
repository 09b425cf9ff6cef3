Top bench in four-state mode
============================

We ran every run of the top bench on the frozen RTL under the simulator's four-state mode, with the bench and cases of the partitions run. Nine of the 11 runs fail:

.. list-table::
   :header-rows: 1

   * - runs
     - result
   * - workload, incompressible, backpressure, text_zero, partitions, reg_reset, registers, malformed
     - watchdog, blocks taken in and none sent
   * - pages
     - ``STATUS reads 0x0f with out_ready held low, with the input block open and the output block closed``
   * - core_reset, reset_access
     - pass

A probe of the formatter 300 cycles after power-on reads::

    phase=000 part=xx best=xx eligible=x begun=0000 queue_count=00000000

The formatter's ``best`` register has no reset. While no partition is ready, the ``Start`` phase loads ``part`` from ``best``, so ``part`` becomes unknown. ``eligible`` is then unknown too, and the branch of ``Start`` that would load ``part`` again is never taken, even after ``best`` becomes 0 with the first block. The two runs that pass have a core reset in mid-traffic, by which time ``best`` is known, and ``part`` is reset to 0.

A scratch copy of the RTL with ``best`` reset to 0 passed the partitions, workload, pages and registers runs in four-state mode. The RTL is frozen, so the change is not made. The two-state runs of sign-off start ``best`` at a random value and pass.

After the reset
---------------

The reset of ``best`` went into the RTL as a change after the freeze (plan, section "RTL freeze"). On that RTL all 11 runs of the top bench pass in four-state mode, with seed 1, and the sign-off bench and coverage checks pass as before (15 of 15 items; throughput 1,314 MB/s).
