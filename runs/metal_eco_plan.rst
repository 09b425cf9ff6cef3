Route plan of the metal-only ECO
================================

Release 1.1 adds ``STATUS`` bit 6, the output stream stalled, as a metal-only ECO on the routed top of the kit-update ECO. Synthesis of the patched RTL makes the bit from one flop, an ``OR3x1`` of ``out_ready``, the core reset and the inverted output of the drain's ``out_valid`` flop, an ``INVx1``, and one more gate in the read selection (record "STATUS bit 6 on the patched top"). In metal alone that function has to come from spare cells, and its two ends are far apart. ``out_valid`` and ``out_ready`` are at the east edge, and bit 6 of the read word is registered in the register bridge at x 297 um, so every route crosses the output buffer, staging RAM 3 and staging RAM 2, where no repeater can stand (design review, section "Spare cells and metal-only ECO", finding M2).

``make eco-metal-plan`` (``flow/metal_eco_plan.tcl``) shows on the kit-ECO database which spares the fix will use and how its nets run, before the stage draws any wire. It applies the same edits as the stage (``flow/metal_eco_patch.tcl``), routes the changed nets again on the global grid with every other route kept, and times the design on global-route estimates with the updated kit at SS and FF. The database was the kit-update ECO top of a build of ``a420f51``, the first commit with the spare stage in the top's flow. It holds the 490 spares in 35 clusters, and its kit ECO added 4 cells.

The fix
-------

The status register's next state is ``rst_n & out_valid & !out_ready``, with the reset of the status register. The spare flop ``SDFHx1`` gives only QN, so it keeps the bit in its own sense and gives ``!stalled``. The read word's bit 6 already leaves the register file as ``INVx1 (others_n)``, where ``others_n`` is the AND of the inverted other sources of the bit, and an ``OAI22`` in place of that inverter adds the bit:

.. code-block:: text

   reply_data[6].D = OAI22(A1 = A2 = others_n, B1 = not_status, B2 = !stalled)
                   = !others_n | (status selected & stalled)

``not_status`` is the address term that already gates ``STATUS`` bits 4 and 5 (``OR5x1 _49977_``), so it takes no new gate. Keeping the bit inverted in the flop would save nothing: the read side would then need an inverter, and the next state still takes two gates.

The stage finds every net by query. It follows ``out_ready``, the core reset register and the ``out_valid`` register through buffers and inverters, and takes the nearest copy of each term in the sense it needs. Each cluster with a free flop is costed by its tap wire and 5 um for each gate, for a NAND2 and a NOR2, or for two NOR2 and an inverter. The cluster at the output edge won with the NAND2 form (42.1 um in all):

.. list-table::
   :header-rows: 1

   * - term
     - net tapped
     - pins before
     - distance from the spare flop
   * - ``!out_ready``
     - ``_23003_``, inverted copy of the port behind its input buffer
     - 3
     - 9.1 um
   * - ``out_valid``
     - ``net1257``, copy of the drain's ``out_valid`` flop
     - 5
     - 8.1 um
   * - ``rst_n``, inverted
     - ``net6512``, a branch of the core reset
     - 4
     - 15.0 um

The strong buffers are chosen as the chain with the fewest buffers, and the shortest of those, where the flop drives at most 20 um and each ``BUFx12f`` at most 120 um, counted along x and y. Four were needed:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - job
   * - ``spare_out_edge_NAND2x1_0``
     - ``NAND2x1_ASAP7_75t_R``
     - 538.0, 31.5
     - ``!(!out_ready & out_valid)``
   * - ``spare_out_edge_NOR2x1_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 537.3, 30.9
     - next state, with the reset
   * - ``spare_out_edge_SDFHx1_0``
     - ``SDFHx1_ASAP7_75t_L``
     - 537.5, 31.2
     - ``STATUS`` bit 6; its clock, scan enable and chain stay
   * - ``spare_out_edge_BUFx12f_0``
     - ``BUFx12f_ASAP7_75t_L``
     - 538.0, 30.9
     - drives across the output buffer's east half (68.8 um)
   * - ``spare_outbuf0_east_BUFx12f_0``
     - ``BUFx12f_ASAP7_75t_L``
     - 480.3, 42.0
     - drives across the west half and RAM 3, 66 um without rows (86.7 um)
   * - ``spare_staging2_east_BUFx12f_0``
     - ``BUFx12f_ASAP7_75t_L``
     - 393.6, 42.0
     - drives across RAM 2 and into the formatter's gap (92.1 um)
   * - ``spare_gap1_BUFx12f_0``
     - ``BUFx12f_ASAP7_75t_L``
     - 306.3, 37.1
     - drives the read gate (32.8 um)
   * - ``spare_regs_OAI22x1_0``
     - ``OAI22x1_ASAP7_75t_R``
     - 288.3, 22.3
     - read word bit 6, 35.8 um from its three pins

Nets
----

The fix changes the connections of 20 nets. Seven are new. Three are the taps, three belong to the read word (``others_n``, ``not_status`` and ``_29664_``, the old inverter's output, which loses its load and keeps its driver), one is the spare flop's QN, which keeps its scan load and gains the first buffer, and six are tie nets of the clusters, which lose the pins that the fix takes. From ``build/lzhc_top_metal_eco/plan/plan.rpt``, on global routes, updated kit (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - net
     - global route (um)
     - layers (um)
     - slew at SS (ps)
     - setup (ps)
     - hold (ps)
   * - ``stalled_terms_n`` (new)
     - 2.3
     - M2 1.1, M3 1.1
     - 48.5
     - 186.2
     - 44.9
   * - ``stalled_next`` (new)
     - 0.0
     - within one gcell
     - 35.6
     - 186.2
     - 44.9
   * - ``spare_out_edge_SDFHx1_0_QN_scan``
     - 2.3
     - M2 1.1, M3 1.1
     - 50.2
     - 783.0
     - 21.1
   * - ``stalled_n_1`` (new)
     - 73.0
     - M6 60.4, M7 12.5
     - 28.5
     - 783.0
     - 124.2
   * - ``stalled_n_2`` (new)
     - 88.3
     - M4 26.2, M6 62.1
     - 40.8
     - 783.0
     - 124.2
   * - ``stalled_n_3`` (new)
     - 117.4
     - M2 10.3, M3 5.1, M4 34.8, M5 13.1, M6 49.6, M7 4.6
     - 79.5
     - 783.0
     - 124.2
   * - ``stalled_n_4`` (new)
     - 34.2
     - M4 18.8, M5 15.4
     - 16.9
     - 783.0
     - 124.2
   * - ``status_stalled_read`` (new)
     - 21.7
     - M3 1.1, M5 11.4, M6 9.1
     - 86.9
     - 434.1
     - 58.8
   * - ``_23003_`` (tap, ``!out_ready``)
     - 12.8
     - M6 4.2, M7 8.6
     - 66.8
     - 181.4
     - 41.3
   * - ``net1257`` (tap, ``out_valid``)
     - 128.2
     - M3 1.7, M4 6.8, M5 27.4, M6 61.0, M7 31.4
     - 161.6
     - 130.6
     - 106.6
   * - ``net6512`` (tap, reset)
     - 172.7
     - M2 1.1, M3 9.1, M4 30.8, M5 1.1, M6 111.2, M7 19.4
     - 116.1
     - 249.8
     - 248.6
   * - ``_29663_`` (``others_n``)
     - 17.7
     - M3 1.1, M5 7.4, M6 9.1
     - 84.1
     - 434.1
     - 58.8
   * - ``_29632_`` (``not_status``)
     - 33.1
     - M2 3.4, M3 2.9, M4 6.3, M5 16.0, M6 4.6
     - 141.8
     - 498.7
     - 86.9

The run to the register bridge has 783 ps of setup slack at SS and every slew is under 90 ps, well within the top's own 290 ps limit. The tightest new path is the next state, from the ``out_ready`` port through the NAND2 and NOR2 (186.2 ps). The tie nets are a few um each. The design's figures on the same estimates did not move: setup +37.1 ps at SS and hold +10.8 ps at FF, before and after the fix. The RAMs block M1 to M4, so each run crosses them on M6, the only horizontal layer left there, and takes M4 and M5 in the rows beside them. The route of a tap is its whole net, because the stage routes a changed net again from end to end.

.. image:: metal_eco_plan.png

The picture shows the start's wires of the tapped and read nets, and each hop of the new chain as a ruler from cell to cell, along x and then y. From the east: the flop and its first buffer at the output edge, the runs across the output buffer, RAM 3 and RAM 2, and the read gate by the register bridge.

Not run
-------

- The figures rest on global-route estimates and on the typical-only SRAM views, so they are estimates. The stage's own figures on the extracted wires are in the record "Metal-only ECO of STATUS bit 6".
- The plan was not made on a clean build of the same commit.
