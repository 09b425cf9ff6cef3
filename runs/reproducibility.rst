Reproducibility of the layout
=============================

The signed-off databases of the last round were built stage by stage while the flow changed under them, and a clean ``make gds-lzhc_top`` then gave a different top (+12.1 ps setup at SS in the flow against +125.5 ps). We wanted to know whether the flow itself repeats, or whether the difference came from the flow's history.

Two clean builds of one commit
------------------------------

We cloned ``d2a6cda`` twice, each with its own empty build folder, and ran ``make gds-lzhc_top`` in both at once (4 threads each, 32 minutes). Every stage database, the final netlists and parasitics of both levels and all 22 summary lines of the flow came out the same.

.. list-table::
   :header-rows: 1

   * - file
     - first build
     - second build
   * - ``lzhc_part/6_final.def``
     - ``1e9ec40c97195247``
     - ``1e9ec40c97195247``
   * - ``lzhc_part/6_final.v``
     - ``52a6d009eaf0fa4f``
     - ``52a6d009eaf0fa4f``
   * - ``lzhc_top/6_final.def``
     - ``2a1935cf146f0f22``
     - ``2a1935cf146f0f22``
   * - ``lzhc_top/6_final.v``
     - ``eb2a0052aaf73c7d``
     - ``eb2a0052aaf73c7d``
   * - ``lzhc_top/6_final.spef``
     - ``15b3f06e698e9295``
     - ``15b3f06e698e9295``
   * - ``lzhc_part/6_final.gds``
     - ``7bd5b24b67522d48``
     - ``bd4c40f630631cb9``
   * - ``lzhc_top/6_final.gds``
     - ``e0eafcce4bfb7f32``
     - ``e635990557ef277c``

The checksums are the first 16 hexadecimal digits of SHA-256. The partition's netlist is also byte for byte the one that was signed off, so the difference from the signed-off database lay in the order in which its stages had been run, not in the flow.

Only the GDS differed, by the time stamps that the stream writes into its header. The stream now writes none (``8c3e9b5``), and ``make fingerprint`` prints the checksums of each level's final DEF, netlist and GDS with the flow's summary lines, so that two builds can be compared in one step.

The thread count is pinned at 4 for every layout step and for synthesis. A run at another count is not expected to give the same database.

The signed-off commit
---------------------

The sign-off run of the closure (record "Closure of the frozen design") was one ``make signoff`` from a clean checkout of ``71847a2``. A second clean clone, built with ``make gds-lzhc_top eco-kit``, was started at ``da5c0c7`` and moved to ``71847a2`` before its ECO stages ran. The two commits differ only in the kit ECO's script, so its frozen stages are those of ``71847a2``. ``make fingerprint`` and the checksums of the ECO outputs gave the same bytes in both builds, GDS included:

.. list-table::
   :header-rows: 1

   * - file
     - sign-off build
     - second build
   * - ``lzhc_part/6_final.def``
     - ``d6fe65d55746f0a1``
     - ``d6fe65d55746f0a1``
   * - ``lzhc_part/6_final.gds``
     - ``6960d9437afa2081``
     - ``6960d9437afa2081``
   * - ``lzhc_top/6_final.def``
     - ``3e8887a3f18348f6``
     - ``3e8887a3f18348f6``
   * - ``lzhc_top/6_final.gds``
     - ``3280f49f332aa704``
     - ``3280f49f332aa704``
   * - ``lzhc_part_eco/6_final.def``
     - ``d6fe65d55746f0a1``
     - ``d6fe65d55746f0a1``
   * - ``lzhc_top_eco/6_final.def``
     - ``ad355cc6d2272289``
     - ``ad355cc6d2272289``
   * - ``lzhc_top_eco/6_final.gds``
     - ``fd54c814b7db164b``
     - ``fd54c814b7db164b``

The flow's 19 summary lines of both levels matched too. The partition's ECO DEF equals its frozen DEF because the kit update needed no change there (record "Kit update ECO on the frozen levels"). The frozen databases are also those of the closure build ``n3``, which was signed off first and built from the flow of ``3405a51``.
