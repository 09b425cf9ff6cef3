Metal-only ECO: configuration and checks ahead of the stage
============================================================

Release 1.1 builds ``STATUS`` bit 6 (output stalled) by metal alone on the kit ECO's top. Its sign-off configuration is ``lzhc_top_metal_eco``. It includes the top's locked limits and the updated kit's corners, reads the patched copy of the sources and the synthesized patched top, and freezes the base layers, ports, pins, pin order, outline and clock tree against the final DEF of the kit ECO's top, with no exception. The ECO's own layout stage is not written yet, so every run here was made on the build of release 1.0.1 (``35d378b``), which has no spares. Where a check needs the ECO's layout, we ran it on the kit ECO's top as a stand-in. Those runs show that the targets, faults and views are wired up, and say nothing of the ECO itself.

The patched copy's design file
------------------------------

The sign-off command reads every path of a design file from the project's root, wherever the file lies. With ``design`` set to the copy's own design file (``build/metal_eco/src/design.json``), a ``--only design`` run passed, but its Verilator command compiled the frozen sources::

    verilator --timing ... -E ... rtl/lzhc_regs.sv rtl/lzhc_reg_bridge.sv rtl/lzhc_top.sv ... tb/lzhc_top_lz4.sv tb/lzhc_top_tb.sv

The bench, coverage and mutant checks would then have judged the frozen RTL and bench while they seemed to judge the patch. ``make eco-sources`` now also writes ``build/metal_eco/design.json``, in which each file that the copy holds is named from the root (``build/metal_eco/src/rtl/lzhc_regs.sv``), and the configuration reads that file. The copy's own design file is left as it is, because ``make eco-synth`` reads it.

Bench, coverage and mutants on the patched copy
-----------------------------------------------

We ran ``signoff run signoff/lzhc_top_metal_eco.toml --only lock,design,bench,coverage,mutants -j 3``. Every check passed, and the mutants were drawn from the patched files (``metal_eco/src/rtl/lzhc_regs.sv:81``, ``metal_eco/src/rtl/lzhc_top.sv:158`` and 48 more)::

    PASS  bench        15 of 15 items passed, 194 s
    PASS  coverage     5 of 5 items passed, 209 s
    PASS  mutants      2 of 2 items passed, 709 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
            note: survivor 20 (all): .../metal_eco/src/rtl/lzhc_rf_128x64.sv:14: u_part2.u_insert.g_head[0].u_head.ren stuck at 1

.. list-table::
   :header-rows: 1

   * - figure
     - ``lzhc_top``, clean run of ``35d378b``
     - ``lzhc_top_metal_eco``
   * - bench runs passed
     - 11 of 11
     - 11 of 11
   * - throughput, workload / incompressible
     - 1,314 / 1,221 MB/s
     - 1,314 / 1,221 MB/s
   * - lines, branches covered
     - 99.79%, 99.65%
     - 99.79% (1,930 of 1,934), 99.65% (849 of 852)
   * - mutants caught, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivor is the same head-table read enable as on the frozen top, which ``make mutant-proof`` proves equal to the RTL (record "Top mutant check").

No mutant of the draw fell on the logic of bit 6. We therefore made four mutants of bit 6 by hand in scratch copies of the patched sources and ran the bench on each (``--only bench``):

.. list-table::
   :header-rows: 1

   * - mutant in ``lzhc_regs``
     - runs that fail
   * - bit 6 takes ``out_valid`` alone
     - incompressible, backpressure, pages, reg_reset
   * - bit 6 takes ``!out_ready`` alone
     - backpressure, pages, reg_reset
   * - bit 6 read unregistered, one core cycle early
     - pages, reg_reset
   * - bit 6 reset to 1
     - none

The last one cannot be seen at the ports. The register loads on every core edge, the first edge after the reset included, and the bridge samples a read one core edge after it issues the access, so no read returns the reset value. That holds for a read held across a core reset too, which the interface note (section "Register port (south edge)") says returns a value held after the reset. The bench was left as it is.

The project's checks
--------------------

``make checks-metal-eco`` runs the kit ECO's checks on the metal ECO's sign-off netlist and parasitics, with the kit ECO's partition, into ``build/checks/metal_eco``: banned cells, flat timing at SS and FF in both modes, the clock tree, the SLVT share, scan shift through every chain and the four-state reset. It then checks the stand-alone SDC of the metal ECO's hand-off views. Run on the kit ECO top's sign-off outputs (``METAL_ECO_SIGNOFF=build/signoff/lzhc_top_eco``), every check passed in 2 min 34 s with the figures of ``make checks-eco`` in the clean run: flat setup +67.2 ps and hold +28.4 ps at SS, insertion 504.2 / 307.7 ps and skew 76.2 / 48.3 ps, SLVT 2.3%, 21 of 21 chains with 31,082 scan flops, and no unknown control output in 808 core and 95 register cycles.

Each check was then seen to fail on a bad input. The fault builds work on the stage's own outputs, because a fault's copy of the project holds only the report of each sign-off run. On the kit ECO's stage outputs, with the kit ECO partition's stage netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - clean
     - with the fault
   * - banned cells
     - one ``ICGx5_ASAP7_75t_L`` made SLVT
     - 0 banned
     - ``FAIL lzhc_top banned instances 1 (limit 0)``
   * - flat timing, ``func`` at SS
     - every capacitance of the top's SPEF times 4
     - setup +55.3 ps, hold +29.1 ps
     - ``FAIL flat timing func_slow setup -1365.8 ps, hold -61.5 ps``
   * - scan shift
     - the first scan flop's ``SI`` tied low
     - 21 of 21 chains
     - ``FAIL lzhc_top scan shift 20 of 21 chains, 28765 of 31082 scan flops: chains 16 broken``
   * - four-state reset
     - the buffer that drives ``out_valid`` left with an undriven input
     - all samples known
     - ``FAIL lzhc_top control outputs unknown: out_valid in 808 of 808 samples``

The flat setup reads lower on the clean stage outputs than in sign-off (55.3 against 67.2 ps), because the flow's extraction leaves out sign-off's via resistances. The configuration keeps these four as faults. With copies of the kit ECO top's outputs standing in ``build/lzhc_top_metal_eco``, ``signoff run ... --only faults`` caught all four (4 of 4 items, 76 s). The stand-in was removed afterwards.

The frozen table
----------------

The table can only be tried against a start that differs from the layout, so we ran ``--only frozen`` of a scratch copy of the configuration with the frozen top's DEF as start and the kit ECO's top as layout. It failed as it must, on the base layers alone, since the kit ECO's repair added 760 cells and resized 474::

    FAIL  frozen       5 of 6 items passed, 375 s
            fail base_layers: 11931 changes: FILLER_0_4027 (FILLERxp5_ASAP7_75t_SL gone from 217.458 0.0 R0), ... and 11926 more
    figures: cells_added=760 cells_removed=0 cells_resized=474 cells_moved=0 nets_rerouted=2952

Ports, pins, pin order, outline and clock tree passed, so the table reads a DEF start for every kind that it keeps.

Hand-off views
--------------

``make views`` now also writes ``build/views/metal_eco`` from ``build/lzhc_top_metal_eco`` and the kit ECO's partition, which is linked in as ``build/lzhc_part_metal_eco``. On the stand-in, ``make views-metal_eco`` wrote all 16 files in 11 min 35 s, each Liberty view in a session of its own. The stand-alone SDC files were equal to the kit ECO's but for the line that names the layout's folder, and ``make check-views-sdc-metal_eco`` passed at SS and FF in both modes with a largest difference of 0.000000 ps (13 min 40 s). These files were removed with the stand-in.

Not run
-------

- Every sign-off item that needs the ECO's layout: gate-level simulation, equivalence, the RTL check, structure, crossings, the frozen table itself, placement, routing, antennas, power, IR drop, DRC, LVS, timing, levels, goals, faults and record.
- ``make checks-metal-eco`` and ``make views-metal_eco`` on the ECO's own outputs.
- The spares used, the nets rerouted and the layers that the reroute touched are recorded once the stage has run.
