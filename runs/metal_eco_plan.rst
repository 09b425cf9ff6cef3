Route plan of the metal-only ECO
================================

Release 1.1 adds ``STATUS`` bit 6, the output stream stalled, as a metal-only ECO on the routed top of the kit-update ECO. Synthesis of the patched RTL makes the bit from one flop, an ``OR3x1`` of ``out_ready``, the core reset and the inverted output of the drain's ``out_valid`` flop, an ``INVx1``, and one more gate in the read selection (record "STATUS bit 6 on the patched top"). In metal alone that function has to come from spare cells, and its two ends are far apart. ``out_valid`` and ``out_ready`` are at the east edge, and bit 6 of the read word is registered in the register bridge at x 295 um, so every route crosses both output buffer RAMs, staging RAM 3 and staging RAM 2, where no repeater can stand (design review, section "Spare cells and metal-only ECO", finding M2).

``make eco-metal-plan`` (``flow/metal_eco_plan.tcl``) shows on the kit-ECO database which spares the fix will use and how its nets run, before the stage draws any wire. It applies the same edits as the stage (``flow/metal_eco_patch.tcl``), routes the changed nets again on the global grid with every other route kept, and times the design on global-route estimates with the updated kit at SS and FF. The database is the kit-update ECO top of a build of ``d870cd4``, the build on which the stage ran (record "Metal-only ECO of STATUS bit 6"). It holds the 490 spares in 35 clusters. Its kit ECO changed 31 cells (29 added, 2 resized) and left no load pin over the 290 ps slew limit.

The partition abstract of ``5cf965a`` moved most of the top's pins and with them the top's placement (record "Closing the spared top"), so the query finds other copies of the terms and another cluster than on the first build of ``a420f51``. The figures of that build are kept at the end for comparison.

The fix
-------

The status register's next state is ``rst_n & out_valid & !out_ready``, with the reset of the status register. The spare flop ``SDFHx1`` gives only QN, so it keeps the bit in its own sense and gives ``!stalled``. The read word's bit 6 already leaves the register file as ``INVx1 (others_n)``, where ``others_n`` is the AND of the inverted other sources of the bit, and an ``OAI22`` in place of that inverter adds the bit:

.. code-block:: text

   reply_data[6].D = OAI22(A1 = A2 = others_n, B1 = not_status, B2 = !stalled)
                   = !others_n | (status selected & stalled)

``not_status`` is the address term that already gates ``STATUS`` bits 4 and 5 (``OR5x1 _49977_``), so it takes no new gate. Keeping the bit inverted in the flop would save nothing, because the read side would then need an inverter and the next state still takes two gates.

The stage finds every net by query. It follows ``out_ready``, the core reset register and the ``out_valid`` register through buffers and inverters, and takes the nearest copy of each term in the sense it needs. Each cluster with a free flop is costed by its tap wire and 5 um for each gate, for a NAND2 and a NOR2, or for two NOR2 and an inverter. On this build cluster ``outbuf1_east``, between output buffer RAM 1 and the east edge, won with the NOR form, which takes the inverted reset and ``out_valid`` and a plain ``out_ready`` (37.0 um in all):

.. code-block:: text

   stalled_terms   = NOR2(!rst_n, !out_valid)         = rst_n & out_valid
   stalled_terms_n = INV(stalled_terms)
   stalled_next    = NOR2(stalled_terms_n, out_ready) = rst_n & out_valid & !out_ready

.. list-table::
   :header-rows: 1

   * - term
     - net tapped
     - pins before
     - distance from the spare flop
   * - ``!rst_n``
     - ``net7233``, a branch of the core reset behind ``rebuffer7463``, from the reset register's QN
     - 2
     - 5.1 um
   * - ``!out_valid``
     - ``net180``, copy of the drain's ``out_valid`` flop QN behind ``rebuffer180``
     - 4
     - 5.2 um
   * - ``out_ready``
     - ``net8769``, the port behind its input buffer and two hold buffers (``hold9188``)
     - 2
     - 11.7 um

The strong buffers are chosen as the chain with the fewest buffers, and the shortest of those, where the flop drives at most 20 um and each ``BUFx12f`` at most 120 um, counted along x and y. Three were needed, 257.1 um from the flop to the read gate:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - job
   * - ``spare_outbuf1_east_NOR2x1_0``
     - ``NOR2x1_ASAP7_75t_R``
     - 525.7, 42.0
     - ``rst_n & out_valid``
   * - ``spare_outbuf1_east_INVx1_0``
     - ``INVx1_ASAP7_75t_R``
     - 524.4, 42.0
     - its inverse
   * - ``spare_outbuf1_east_NOR2x1_1``
     - ``NOR2x1_ASAP7_75t_R``
     - 525.0, 42.8
     - next state, with ``out_ready``
   * - ``spare_outbuf1_east_SDFHx1_0``
     - ``SDFHx1_ASAP7_75t_L``
     - 525.0, 42.3
     - ``STATUS`` bit 6; its clock, scan enable and chain stay
   * - ``spare_outbuf1_east_BUFx12f_0``
     - ``BUFx12f_ASAP7_75t_L``
     - 525.0, 42.0
     - drives across output buffer RAMs 1 and 0 and staging RAM 3 (112.7 um)
   * - ``spare_staging3_west_BUFx12f_0``
     - ``BUFx12f_ASAP7_75t_L``
     - 412.3, 42.0
     - drives across RAM 2 and into the formatter's gap (110.8 um)
   * - ``spare_gap1_BUFx12f_0``
     - ``BUFx12f_ASAP7_75t_L``
     - 306.3, 37.1
     - drives the read gate (33.3 um)
   * - ``spare_regs_OAI22x1_0``
     - ``OAI22x1_ASAP7_75t_R``
     - 290.3, 19.8
     - read word bit 6, 24.1 um from its three pins

Nets
----

The fix changes the connections of 19 nets. Seven are new. Three are the taps, three belong to the read word (``others_n``, ``not_status`` and ``_29664_``, the old inverter's output, which loses its load and keeps its driver), one is the spare flop's QN, which keeps its scan load and gains the first buffer, and five are tie nets of the clusters, which lose the pins that the fix takes. From ``build/lzhc_top_metal_eco/plan/plan.rpt``, on global routes, updated kit (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - net
     - global route (um)
     - layers (um)
     - slew at SS (ps)
     - setup (ps)
     - hold (ps)
   * - ``stalled_terms`` (new)
     - 2.3
     - M2 2.28
     - 28.4
     - 494.0
     - 65.9
   * - ``stalled_terms_n`` (new)
     - 1.7
     - M3 1.71
     - 22.6
     - 494.0
     - 65.9
   * - ``stalled_next`` (new)
     - 0.0
     - within one gcell
     - 20.2
     - 314.4
     - 0.9
   * - ``spare_outbuf1_east_SDFHx1_0_QN_scan``
     - 3.4
     - M2 2.28, M3 1.14
     - 50.1
     - 823.8
     - 21.1
   * - ``stalled_n_1`` (new)
     - 115.1
     - M4 8.55, M6 106.59
     - 49.7
     - 823.8
     - 95.1
   * - ``stalled_n_2`` (new)
     - 132.8
     - M3 3.42, M4 46.74, M5 15.96, M6 66.69
     - 99.1
     - 823.8
     - 95.1
   * - ``stalled_n_3`` (new)
     - 37.6
     - M2 1.14, M3 14.25, M4 17.10, M5 5.13
     - 18.8
     - 823.8
     - 95.1
   * - ``status_stalled_read`` (new)
     - 14.2
     - M2 5.70, M3 8.55
     - 71.9
     - 378.9
     - 59.8
   * - ``net7233`` (tap, reset)
     - 68.4
     - M3 1.14, M4 2.28, M5 13.11, M6 45.03, M7 6.84
     - 31.3
     - 275.5
     - 232.2
   * - ``net180`` (tap, ``out_valid``)
     - 69.0
     - M3 2.28, M4 13.11, M5 6.84, M6 46.74
     - 58.2
     - 102.6
     - 47.9
   * - ``net8769`` (tap, ``out_ready``)
     - 17.1
     - M2 3.42, M3 3.42, M4 10.26
     - 32.2
     - 226.7
     - 0.9
   * - ``_29663_`` (``others_n``)
     - 14.2
     - M3 7.98, M4 6.27
     - 84.0
     - 378.9
     - 59.8
   * - ``_29632_`` (``not_status``)
     - 35.3
     - M2 2.85, M3 18.24, M4 14.25
     - 137.8
     - 488.7
     - 79.9

The run to the register bridge has 823.8 ps of setup slack at SS, and every slew is under 140 ps, well within the top's own 290 ps limit. The slowest new net is ``stalled_n_2`` (99.1 ps), the hop across RAM 2, and the slowest of all is ``not_status`` with its eighth pin (137.8 ps). The tie nets are a few um each. The RAMs block M1 to M4, so each run crosses them on M6, the only horizontal layer left there, and takes M4 and M5 in the rows beside them. The route of a tap is its whole net, because the stage routes a changed net again from end to end.

The tightest new path is the next state, from the ``out_ready`` port through the second NOR2 into the spare flop. It has 314.4 ps of setup but only 0.9 ps of hold at FF on these estimates, 8 ps of uncertainty included. That is a short path from an input port, and the two hold buffers in front of the tap are what keep it positive. The stage's figure on the extracted wires is 15.6 ps.

The design's figures on the same estimates are:

.. list-table::
   :header-rows: 1

   * - figure
     - start
     - with the fix
   * - setup at SS (ps)
     - -34.6
     - -34.6
   * - TNS at SS (ps)
     - -107.5
     - -107.5
   * - hold at FF (ps)
     - 10.6
     - 0.9

The setup misses are the same with and without the fix and lie on paths that it does not touch. The worst are ``out_bytes[4]`` and ``out_bytes[2]`` to the output ports and the enables of ``clockgate$_152``, ``clockgate$_114`` and ``clockgate$_147``. The same start on its extracted wires has +39.8 ps at SS, so we read them as the pessimism of the global-route estimate on this build and not as a fault of the fix. Hold at FF moves to the new next-state path.

.. image:: metal_eco_plan.png

The picture shows the start's wires of the tapped and read nets and each hop of the new chain as a ruler from cell to cell, along x and then y. From the east, the first hop (0.3 um) joins the flop to its buffer in ``outbuf1_east``, beside the taps of the reset and ``out_valid``, which already cross output buffer RAM 1 on M6 from the cells west of it. The second hop runs 112.7 um on one row across output buffer RAMs 1 and 0 and staging RAM 3 to the buffer in the gap west of RAM 3. The third (105.9 um west and 4.9 um down) crosses RAM 2 into the formatter's gap, and the last (16.0 um and 17.3 um) reaches the read gate by the register bridge, among the short wires of the read nets.

First build
-----------

The first plan ran on the kit-ECO top of a build of ``a420f51``, before the detour buffers (``d3664dc``), the pin strips of the partition abstract (``5cf965a``) and net-by-net slew repair (``2da5693``, ``d870cd4``). Its figures against this build's:

.. list-table::
   :header-rows: 1

   * - figure
     - ``a420f51``
     - ``d870cd4``
   * - stall register cluster and form
     - ``out_edge``, NAND2 and NOR2
     - ``outbuf1_east``, two NOR2 and an inverter
   * - taps and gates
     - 42.1 um
     - 37.0 um
   * - strong buffers, chain along x and y
     - 4, 281.2 um
     - 3, 257.1 um
   * - read gate to its three pins
     - 35.8 um
     - 24.1 um
   * - changed nets (new)
     - 20 (7)
     - 19 (7)
   * - setup at SS on the run to the bridge
     - 783.0 ps
     - 823.8 ps
   * - worst slew of a new net at SS
     - 86.9 ps
     - 99.1 ps
   * - design setup at SS and hold at FF on estimates, with the fix
     - 37.1 and 10.8 ps
     - -34.6 and 0.9 ps

The cluster that holds the flop now sits 112.7 um east of the gap between RAMs 2 and 3, inside one buffer's reach, so a single hop clears both output buffer RAMs and RAM 3, and one buffer fewer is needed.

Not run
-------

- The figures rest on global-route estimates and on the typical-only SRAM views, so they are estimates. The stage's own figures on the extracted wires are in the record "Metal-only ECO of STATUS bit 6".
- The plan ran once on this build. It was not repeated on a second build of the same commit.
