Top of the frozen design: pin markers, setup margin and bumps
=============================================================

The top of the frozen RTL was routed to GDS with the frozen partition's views (``top-route-7``, outline 540 x 270 um). Its ECO ran the rounds of 7a73832::

    ECO: 130 ends missing hold, 32 slew, load or fanout misses
    ECO hold: 1239 nets to route again
    SUMMARY design=lzhc_top stage=6_eco_hold wns_slow=7.2 hold_slow=25.7 wns_fast=256.8 hold_fast=-0.2 ...
    ECO: 88 ends under the setup margin
    ECO setup: 0 nets to route again

Sign-off on it, with ``--only routing,slack,electrical,clocks,placement,macros,grid``::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    ERROR slack        error run: corner TT: there is no file build/lzhc_part/abstract/lzhc_part_typical.lib
    ERROR macros       error liberty/lzhc_part: ... no file build/lzhc_part/abstract/lzhc_part_typical.lib
    FAIL  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M5: 32 ...: _10731_ and inst:u_part0 at 90.576 118.614 um, ...

The make rules built only the partition's slow and fast views for the top, so the checks that read the typical corner could not run. The top now depends on all three.

End-of-line markers at the partition pins
-----------------------------------------

All 32 markers lie at four pins of each partition, at the pin's inner end: ``busy``, ``load_data[73]``, ``load_data[86]`` and ``load_data[106]``. On the top of the earlier RTL they lay at ``clk_core``. The partition's own wire on those pins is written into its abstract as an obstruction, on M5 and at the pin's width, either lying on the pin or running on from it::

    PIN clk_core ... RECT  57.216 -0.042 57.24 0.042 ;
    OBS ... LAYER M5 ... RECT  57.216 -0.042 57.24 0.247 ;
    PIN busy ... RECT  68.976 0 69 0.084 ;
    OBS ... LAYER M5 ... RECT  68.976 0 69 0.084 ;

The top's wire ends on the pin, and the M5 end-of-line keep-out (0.048 um ahead of a line end) then falls on that obstruction, which the checker takes for another net. The router's own check on the top does not see it. The views step now moves such a shape into the pin's port: the same net's metal, touching the pin, on its layer and at exactly its width. Grown shapes and other layers stay obstructions.

Setup margin
------------

The 88 ends under the 30 ps setup margin are the output stream ports (``out_data[32]`` first, 7.2 ps), behind the hold buffers of the first round. Setup repair changed nothing on them::

    0 |  0 |  0 |  0 |  0 |  0 | +0.0% |  7.172 | -820.9 | 88 | out_data[32]
    final | ... |  7.172 |  0.0 |  0 | out_data[32]

Those hold buffers answer the flow's pessimistic hold at the output ports. In one session with both corners, the constraints take the neighbours' shift from the slow corner (595 ps against our mean arrival at SS) and apply it at FF too, where sign-off takes 0.6 of 595 ps against the FF arrival. That asks about 60 ps more hold at FF than sign-off does, and repair can't give the setup back without breaking that hold. The cure is a hold round judged at FF alone, in a session with only the fast corner and its own shift. It is not in the flow yet.

Bumps as power sources
----------------------

``signoff/lzhc_top.toml`` now gives the bumps as the top's power sources, so that IR drop is judged from them and not over every M9 strap. Each net has a bump every 50 um over its straps (VDD at x = 36.7 + 50k, VSS at 11.7 + 50k, 11 straps each), in five rows at y = 35 to 235 um. A bump's 16 um pad lands on the 1.6 um strap along its whole width, so each bump feeds its strap at three points, at the pad's centre and its two edges. The four 256x256 and two 256x128 SRAMs carry the specification's 3 mW each. The partitions are loaded with their own sign-off run's power. IR drop was not run here.

Rebuild on the new partition
----------------------------

The top was built again from its floorplan on the partition of ``part-eco-1`` and its new abstract (``top-route-8``). Up to global route it went as before::

    SUMMARY design=lzhc_top stage=5_cts wns_slow=93.3 hold_slow=22.7 wns_fast=308.7 hold_fast=7.8 ... insertion_slow=512.9 skew_slow=43.8 ...
    SUMMARY design=lzhc_top stage=6_1_global_route wns_slow=127.7 hold_slow=26.2 wns_fast=310.7 hold_fast=8.5 ... insertion_slow=521.0 skew_slow=50.3 ...

Detailed routing left four markers, all over staging RAM 2 near the south edge, where M6 is the only horizontal layer and keeps all its tracks::

    Violations left: 3 Cut Spacing on V6, 1 Short on M6.
      2 at ( 385.15 3.36 ) - ( 385.82 4.10 ): more nets than tracks
      1 at ( 385.96 12.16 ) - ( 386.19 12.19 ): more nets than tracks
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Extraction refuses the short, so the routing stage stopped there. We then tried the ECO's marker round by hand on that database, with the five nets named in the markers routed again before any extraction. The router could not route them at all::

    ECO route_markers_1: 5 nets to route again
    Violations left: 5 Open.
    [ERROR RCX-0577] 5 faults of the layout; no parasitics are kept.

Rerouting can't make tracks that M6 does not have there, so that trial was not kept in the flow. The database of ``top-route-7`` routed the same area clean. This is the staging read structure of the earlier record: up to three read words and the write word cross each staging RAM on M6. Not run on ``top-route-8``: the ECO stage, the GDS and every sign-off item. Whether the pin abstract clears the 32 end-of-line markers is therefore not yet shown.

Open
----

- M6 over staging RAM 2, which decided ``top-route-8``. The cure is at the cause in the RTL: a read selection next to each staging RAM, passed east one word a hop, so that one read word crosses each RAM.
- The pin abstract is not yet shown at the top. ``top-route-7`` holds the 32 markers, and ``top-route-8`` did not reach sign-off.
- Setup margin at SS (7.3 ps in the flow against 25 ps), lost to the hold buffers on the output ports that the flow's shift at FF asks for. The next step is a hold round judged at FF alone.
- IR drop from the bumps has not been run.
