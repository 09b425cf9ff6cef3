run,level,stage,wns_ps,wns_reg_ps,tns_ps,hold_ps,overflow_gcells,drc,cell_area_um2,util_pct,outline_um,record
part-place-1,lzhc_part,placement,47.4,47.4,0.0,-7.7 (ideal clock),0,not run,2541.5,53.4,98.28 x 139.32,placement.rst
top-place-1,lzhc_top,placement,-239.6,,-4822.2,-510.6 (ideal clock),567,not run,6465.7,62.3,491.40 x 245.70,placement.rst
top-place-2,lzhc_top,placement,-289.3,,-4848.2,-509.3 (ideal clock),2467,not run,6455.7,64.5,482.76 x 241.38,placement.rst
top-place-3,lzhc_top,placement,-243.5,2.2,-4463.6,-510.2 (ideal clock),750,not run,6366.8,59.3,503.28 x 251.64,placement.rst
part-route-1,lzhc_part,detailed route,76.9 (global route),,0.0,8.2 (global route),0,145 router,2773.5,55.5,98.28 x 139.32,partition_routing.rst
part-route-2,lzhc_part,global route,56.4,,0.0,8.0,4,not run,3568.5,55.1,109.30 x 139.32,partition_routing.rst
part-route-3,lzhc_part,detailed route,72.5 (global route),,0.0,8.2 (global route),0,4 router,3566.4,55.1,109.30 x 139.32,partition_routing.rst
part-route-4,lzhc_part,GDS and views,65.1,,0.0,8.1,0,0 router (KLayout DRC not run),3586.5,55.2,109.30 x 139.32,partition_routing.rst
part-route-5,lzhc_part,GDS and views,61.0,,0.0,7.4,0,0 router (KLayout DRC not run),3607.7,55.4,109.30 x 139.32,partition_routing.rst
part-route-6,lzhc_part,GDS and views,64.9,,0.0,6.2,0,0 router (KLayout DRC not run),3626.8,55.5,109.30 x 139.32,partition_routing.rst
top-place-4,lzhc_top,placement,-79.8,86.5,-2428.4,-510.0 (ideal clock),109,not run,6507.6,59.4,503.28 x 251.64,top_routing.rst
top-place-5,lzhc_top,placement,-26.0,17.5,-2150.4,-510.2 (ideal clock),214,not run,6367.4,61.2,515.16 x 257.58,top_routing.rst
top-place-6,lzhc_top,placement,-32.4,7.5,-4253.6,-487.6 (ideal clock),133,not run,6397.1,61.3,515.16 x 257.58,top_routing.rst
top-route-1,lzhc_top,detailed route,51.8 (global route),,0.0,8.0 (global route),0,2312 router,6804.2,61.8,515.16 x 257.58,top_routing.rst
top-route-2,lzhc_top,detailed route,30.1 (global route),,0.0,8.0 (global route),0,3500 router,6864.6,61.8,515.16 x 257.58,top_routing.rst
top-route-3,lzhc_top,detailed route,21.8 (global route),,0.0,8.1 (global route),0,1473 router,6817.0,61.7,515.16 x 257.58,top_routing.rst
top-route-4,lzhc_top,ECO and GDS,-51.0 (84.5 before the ECO),,-51.0,-1.7 (7.3 before the ECO),0,12 router (M8 supply spacing),6864.8,61.8,515.16 x 257.58,top_routing.rst
top-route-5,lzhc_top,ECO and GDS,70.5,,0.0,-1.3 (output port; 7.3 before the ECO),0,0 router (KLayout DRC not run),6864.7,61.8,515.16 x 257.58,top_routing.rst
top-route-6,lzhc_top,ECO GDS and views,15.2,,0.0,4.0,0,0 router (12 M5 end-of-line at the partition clock pins by sign-off on top-route-5),6942.1,61.8,515.16 x 257.58,top_routing.rst
part-route-7,lzhc_part,GDS and views,70.2,,0.0,2.2,0,1 router (V4 cut spacing at a head file pin),4359.0,53.0,114.48 x 151.47,partition_eco.rst
part-eco-1,lzhc_part,ECO GDS and views,71.5 (sign-off 88.4),,0.0,9.8 (sign-off 9.4),0,0 router (sign-off routing passes),4415.5,53.4,114.48 x 151.47,partition_eco.rst
top-route-7,lzhc_top,ECO and GDS,7.3,,0.0,-0.2 (output port; flow),0,32 sign-off M5 end-of-line at partition pins,7025.1,62.2,540.00 x 270.00,top_eco.rst
top-route-8,lzhc_top,detailed route,127.7 (global route),,0.0,8.5 (global route),0,4 router (V6 cut spacing and an M6 short over staging RAM 2),6950.1 (global route),62.1,540.00 x 270.00,top_eco.rst
part-signoff-1,lzhc_part,whole sign-off,88.6,,0.0,6.8,0,1 sign-off router marker (V4),4359.0,53.0,114.48 x 151.47,signoff_part.rst
part-signoff-2,lzhc_part,whole sign-off (SIGNOFF PASS),88.4,,0.0,9.4,0,0,4415.5,53.4,114.48 x 151.47,signoff_part.rst
top-signoff-1,lzhc_top,whole sign-off on top-route-7 (SIGNOFF FAIL),54.1,,0.0,7.9,0,1 sign-off (V0.M1.AUX.3),7025.1,62.2,540.00 x 270.00,signoff_top.rst
top-route-9a,lzhc_top,detailed route (new power grid),127.7 (global route),,0.0,8.5 (global route),0,4 router (V6 cut spacing and an M6 short at the east edge of staging RAM 2),6950.1 (global route),62.1,540.00 x 270.00,top_signoff_2.rst
top-route-9b,lzhc_top,detailed route (thin SRAM grid),101.8 (global route),,0.0,8.5 (global route),0,68 router at the east edge of staging RAM 2,6971.5 (global route),62.1,540.00 x 270.00,top_signoff_2.rst
top-route-9c,lzhc_top,global route (M6 capacity over the staging RAMs cut),66.6,,0.0,8.5,654 (1020 at a 35% cut),not run,6973.0,62.1,540.00 x 270.00,top_signoff_2.rst
top-route-9d,lzhc_top,detailed route (second router call),127.7 (global route),,0.0,8.5 (global route),0,3 router at the east edge of staging RAM 2,6950.1 (global route),62.1,540.00 x 270.00,top_signoff_2.rst
top-route-10,lzhc_top,ECO and GDS (RTL 2823316),124.7,,0.0,4.0 (FF; flow),0,0 router,6812.2,62.0,540.00 x 270.00,top_signoff_2.rst
top-signoff-2,lzhc_top,whole sign-off on top-route-10 (SIGNOFF FAIL: stale pending rows; DRC open),131.7,,0.0,7.0,0,1 sign-off (V0.M1.AUX.3),6812.2,62.0,540.00 x 270.00,top_signoff_2.rst
top-route-11,lzhc_top,ECO and GDS (router from M2; SRAM clock buffers),125.5,,0.0,7.4 (FF; flow),0,0 router,6873.1,62.1,540.00 x 270.00,top_signoff_2.rst
top-signoff-3,lzhc_top,whole sign-off on top-route-11 (SIGNOFF PASS),135.6,,0.0,7.2,0,0,6873.1,62.1,540.00 x 270.00,top_signoff_2.rst
top-strip-0,lzhc_top,global route (frozen RTL through the committed flow),127.7,,0.0,8.5 (FF),0,not run,6950.1,62.1,540.00 x 270.00,m6_demand.rst
top-strip-7,lzhc_top,ECO (M6 reserve over the staging RAMs; RAM 1 mirrored; RAMs 1 to 3 on channels),25.9,,0.0,0.4 (FF; flow),0,0 router,6981.8,62.1,540.00 x 270.00,m6_demand.rst
part-kit-eco-1,lzhc_part,kit-update ECO on part-eco-1 (no round needed),83.4 (sign-off; flow 64.3),,0.0,9.4 (sign-off; flow 9.8),0,0 router,4415.5,53.4,114.48 x 151.47,kit_eco.rst
top-kit-eco-1,lzhc_top,kit-update ECO on top-route-11 (no round needed),131.7 (sign-off; flow 88.8),,0.0,6.6 (sign-off; flow 7.4),0,0 router,6873.1,62.1,540.00 x 270.00,kit_eco.rst
part-kit-trial-1,lzhc_part,kit-update ECO on a copy with 8 banned cells,17.3 (flow),,0.0,9.8 (flow),0,0 router,4415.8,53.4,114.48 x 151.47,kit_eco.rst
top-kit-trial-1,lzhc_top,kit-update ECO on a copy with 8 banned cells,88.7 (flow),,0.0,7.4 (flow),0,0 router,6873.3,62.1,540.00 x 270.00,kit_eco.rst
closure-n1,lzhc_top,ECO (partition from M2; clock balance at the tree only),101.4 (flow),,0.0,8.6 (FF; flow),0,12 router (M5 spacing at the partitions' pins),7085.5,62.2,540.00 x 270.00,closure.rst
closure-n2,lzhc_top,ECO (pin edge band in the partition; balance counted again on routed wires),54.5 (flow),,0.0,6.6 (FF; flow),0,4 router (scan_out[2] of each partition),6974.0,62.2,540.00 x 270.00,closure.rst
closure-n3,lzhc_top,ECO and GDS (band only while routing; hold margin 8 ps),68.7 (flow),,0.0,11.3 (FF; flow),0,0 router,7041.4,62.2,540.00 x 270.00,closure.rst
closure-n3-signoff,lzhc_top,whole sign-off of closure-n3 (SIGNOFF FAIL on record only),82.2,,0.0,11.4,0,0,7041.4,62.2,540.00 x 270.00,closure.rst
closure-n3-part-signoff,lzhc_part,whole sign-off of the partition of closure-n3 (SIGNOFF PASS),90.2,,0.0,9.5,0,0,4414.8,53.4,114.48 x 151.47,closure.rst
closure-n4,lzhc_top,global route (strip of top-strip-7 on the closure flow),85.5 (global route),,0.0,8.0 (global route),1,not run,,62.2,540.00 x 270.00,m6_demand.rst
closure-n4b,lzhc_top,global route (as closure-n4; RAM 2 at 13.5 um),84.7 (global route),,0.0,7.4 (global route),2,not run,,62.2,540.00 x 270.00,m6_demand.rst
signoff-71847a2-part,lzhc_part,whole sign-off in one clean make signoff of 71847a2 (SIGNOFF PASS),90.2,,0.0,9.5,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,closure.rst
signoff-71847a2-top,lzhc_top,whole sign-off in one clean make signoff of 71847a2 (SIGNOFF PASS),82.2,,0.0,11.4,0,0 (303 of 1512 windows),7041.4,62.2,540.00 x 270.00,closure.rst
signoff-71847a2-part-eco,lzhc_part,whole sign-off of the kit ECO in the clean make signoff of 71847a2 (SIGNOFF OPEN: frozen check on its tool row),85.1,,0.0,9.6,0,0,4414.8,53.4,114.48 x 151.47,kit_eco.rst
signoff-71847a2-top-eco,lzhc_top,whole sign-off of the kit ECO in the clean make signoff of 71847a2 (SIGNOFF FAIL: one slew pin at 336 ps; levels open),67.1,,0.0,11.8,0,0,,62.3,540.00 x 270.00,kit_eco.rst
signoff-99970e2-part,lzhc_part,whole sign-off in one clean make signoff of 99970e2 (SIGNOFF PASS; same database as signoff-71847a2-part),90.2,,0.0,9.5,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.0.rst
signoff-99970e2-top,lzhc_top,whole sign-off in one clean make signoff of 99970e2 (SIGNOFF PASS; same database as signoff-71847a2-top),82.2,,0.0,11.4,0,0 (303 of 1512 windows),7041.4,62.2,540.00 x 270.00,release_1.0.rst
signoff-99970e2-part-eco,lzhc_part,whole sign-off of the kit ECO in the clean make signoff of 99970e2 (SIGNOFF OPEN: frozen check on its tool row),85.1,,0.0,9.6,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.0.rst
signoff-99970e2-top-eco,lzhc_top,whole sign-off of the kit ECO in the clean make signoff of 99970e2 (SIGNOFF OPEN: levels open with the partition's ECO; slew met),67.5,,0.0,11.8,0,0 (303 of 1512 windows),7126.2,62.2,540.00 x 270.00,release_1.0.rst
drc-draws-part,lzhc_part,sign-off DRC alone with seeds 1 to 4 on the partition of the clean run of 99970e2 (PASS each; 102 of 192 windows with the clean run's draw),,,,,,0,,,,release_1.0.rst
release-1.0-part,lzhc_part,signoff --release on the databases of signoff-99970e2 (SIGNOFF PASS; record 17 of 17),90.2,,0.0,9.5,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.0.rst
release-1.0-top,lzhc_top,signoff --release on the databases of signoff-99970e2 (SIGNOFF PASS; record 18 of 18),82.2,,0.0,11.4,0,0 (303 of 1512 windows),7041.4,62.2,540.00 x 270.00,release_1.0.rst
release-1.0-part-eco,lzhc_part,signoff --release of the kit ECO (SIGNOFF FAIL: frozen check on its tool row; record 17 of 17),85.1,,0.0,9.6,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.0.rst
release-1.0-top-eco,lzhc_top,signoff --release of the kit ECO (SIGNOFF FAIL: levels from the partition's ECO; record 18 of 18),67.5,,0.0,11.8,0,0 (303 of 1512 windows),7126.2,62.2,540.00 x 270.00,release_1.0.rst
top-spares-0,lzhc_top,global route (frozen flow in the spare trial's build),134.2 (global route),,0.0,8.0 (FF; global route),0,not run,6763.3,62.0,540.00 x 270.00,spares_trial.rst
top-spares-1,lzhc_top,global route (spare stage: 510 spares in 34 clusters),136.0 (global route),,0.0,8.0 (FF; global route),0,not run,6830.9,62.0,540.00 x 270.00,spares_trial.rst
top-spares-2,lzhc_top,global route (as top-spares-1; band clusters every 60 um),120.6 (global route),,0.0,8.1 (FF; global route),0,not run,6961.9,62.1,540.00 x 270.00,spares_trial.rst
top-spares-3,lzhc_top,global route (as top-spares-1; ends beside RAMs 2 and 3 in the band),141.1 (global route),,0.0,8.0 (FF; global route),0,not run,6851.8,62.0,540.00 x 270.00,spares_trial.rst
top-spares-4,lzhc_top,global route (committed spare stage: 490 spares in 35 clusters),142.2 (global route),,0.0,8.0 (FF; global route),0,not run,6860.8,62.0,540.00 x 270.00,spares_trial.rst
frozen-netlist-start,lzhc_part,sign-off frozen check alone of the partition ECO with the frozen final netlist as start on the build of 99970e2 (PASS 3 of 3; ports; netlist and clock tree unchanged),,,,,,,,,,release_1.0.1.rst
sdc-check-threads,lzhc_top,hand-off SDC check of the ECO views at FF in func on the build of 99970e2: four-thread timer sessions differ by 0.000611 ps on 5 endpoints in 2 of 3; one-thread sessions agree in 7 of 7,,,,,,,,,,handoff_views.rst
signoff-35d378b-part,lzhc_part,whole sign-off in one clean make signoff of 35d378b (SIGNOFF PASS; same database as signoff-99970e2-part),90.2,,0.0,9.5,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.0.1.rst
signoff-35d378b-top,lzhc_top,whole sign-off in one clean make signoff of 35d378b (SIGNOFF PASS; same database as signoff-99970e2-top),82.2,,0.0,11.4,0,0 (303 of 1512 windows),7041.4,62.2,540.00 x 270.00,release_1.0.1.rst
signoff-35d378b-part-eco,lzhc_part,whole sign-off of the kit ECO in the clean make signoff of 35d378b (SIGNOFF PASS; frozen check on the frozen netlist),85.1,,0.0,9.6,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.0.1.rst
signoff-35d378b-top-eco,lzhc_top,whole sign-off of the kit ECO in the clean make signoff of 35d378b (SIGNOFF PASS; levels passed),67.5,,0.0,11.8,0,0 (303 of 1512 windows),7126.2,62.2,540.00 x 270.00,release_1.0.1.rst
release-1.0.1-part-eco,lzhc_part,signoff --release of the kit ECO on the databases of signoff-35d378b (SIGNOFF PASS; record 17 of 17),85.1,,0.0,9.6,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.0.1.rst
release-1.0.1-top-eco,lzhc_top,signoff --release of the kit ECO on the databases of signoff-35d378b (SIGNOFF PASS; record 18 of 18),67.5,,0.0,11.8,0,0 (303 of 1512 windows),7126.2,62.2,540.00 x 270.00,release_1.0.1.rst
release-1.0.1-part,lzhc_part,signoff --release on the databases of signoff-35d378b (SIGNOFF PASS; record 17 of 17),90.2,,0.0,9.5,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.0.1.rst
release-1.0.1-top,lzhc_top,signoff --release on the databases of signoff-35d378b (SIGNOFF PASS; record 18 of 18),82.2,,0.0,11.4,0,0 (303 of 1512 windows),7041.4,62.2,540.00 x 270.00,release_1.0.1.rst
drc-draws-part-2,lzhc_part,sign-off DRC alone with seeds 5 to 12 on the partition ECO of the clean run of 99970e2 (PASS each; 128 of 192 windows over all draws),,,,,,0,,,,release_1.0.1.rst
drc-draws-top-eco,lzhc_top,sign-off DRC alone with seeds 1 and 2 on the ECO top of the clean run of 99970e2 (PASS each; 558 of 1512 windows with the sign-off draw; seeds 3 and 4 stopped unfinished),,,,,,0,,,,release_1.0.1.rst
metal-eco-plan-1,lzhc_top,route plan of the metal-only ECO for STATUS bit 6 on global-route estimates of the kit-ECO top of a420f51 (8 spares; 20 changed nets; 783 ps of setup on the run to the register bridge),37.1,,0.0,10.8,0,not run,7267.2,62.3,540.00 x 270.00,metal_eco_plan.rst
metal-eco-1,lzhc_top,metal-only ECO stage on the kit-ECO top of a420f51 (20 nets routed alone; 49062 other nets byte-equal to the start; sign-off frozen check 6 of 6 with nets_rerouted 20),55.0,,0.0,12.0,0,0 (router check),7267.2,62.3,540.00 x 270.00,metal_eco.rst
metal-eco-plan-2,lzhc_top,route plan of the metal-only ECO for STATUS bit 6 on global-route estimates of the kit-ECO top of d870cd4 (8 spares; 3 strong buffers; 19 changed nets; 823.8 ps of setup on the run to the register bridge; the setup misses are the start's own and untouched by the fix),-34.6,,-107.5,0.9,not reported,not run,7251.1,62.3,540.00 x 270.00,metal_eco_plan.rst
metal-eco-2,lzhc_top,metal-only ECO stage on the kit-ECO top of d870cd4 (19 nets routed alone; 49253 other nets byte-equal to the start; setup and hold as at the start; sign-off reported in the record Closing the spared top),39.8,,0.0,11.9,0,0 (router check),7251.1,62.3,540.00 x 270.00,metal_eco.rst
signoff-e7c94dc-part,lzhc_part,whole sign-off in one clean make signoff of e7c94dc (release 1.1 gate; SIGNOFF PASS; partition unchanged from 1.0.1),90.2,,0.0,9.5,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.1.rst
signoff-e7c94dc-top,lzhc_top,whole sign-off of the spared top in the clean make signoff of e7c94dc (SIGNOFF PASS; routing 6 of 6 after the abstract fix of ec60371),84.5,,0.0,9.3,0,0 (303 of 1512 windows),7201.2,62.3,540.00 x 270.00,release_1.1.rst
signoff-e7c94dc-part-eco,lzhc_part,whole sign-off of the kit ECO in the clean make signoff of e7c94dc (SIGNOFF PASS; frozen 3 of 3),85.1,,0.0,9.6,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.1.rst
signoff-e7c94dc-top-eco,lzhc_top,whole sign-off of the spared top's kit ECO in the clean make signoff of e7c94dc (SIGNOFF PASS; frozen 6 of 6; 14 cells changed),47.8,,0.0,9.4,0,0 (303 of 1512 windows),7204.9,62.3,540.00 x 270.00,release_1.1.rst
signoff-e7c94dc-top-metal-eco,lzhc_top,whole sign-off of the metal-only ECO (STATUS bit 6) in the clean make signoff of e7c94dc (SIGNOFF PASS; frozen 6 of 6 with nets_rerouted 20 for 20 changed nets; faults 4 of 4; 8 spares),47.8,,0.0,9.4,0,0 (303 of 1512 windows),7204.9,62.3,540.00 x 270.00,release_1.1.rst
release-c387a2e-part,lzhc_part,release run: whole sign-off with --release in a second clean make signoff of c387a2e (design files of e7c94dc; SIGNOFF PASS; record 17 of 17),90.2,,0.0,9.5,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.1.rst
release-c387a2e-top,lzhc_top,release run: whole sign-off of the spared top with --release in the second clean make signoff of c387a2e (SIGNOFF PASS; record 18 of 18; routing 6 of 6),84.5,,0.0,9.3,0,0 (303 of 1512 windows),7201.2,62.3,540.00 x 270.00,release_1.1.rst
release-c387a2e-part-eco,lzhc_part,release run: whole sign-off of the kit ECO with --release in the second clean make signoff of c387a2e (SIGNOFF PASS; frozen 3 of 3; record 17 of 17),85.1,,0.0,9.6,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.1.rst
release-c387a2e-top-eco,lzhc_top,release run: whole sign-off of the spared top's kit ECO with --release in the second clean make signoff of c387a2e (SIGNOFF PASS; frozen 6 of 6; record 18 of 18),47.8,,0.0,9.4,0,0 (303 of 1512 windows),7204.9,62.3,540.00 x 270.00,release_1.1.rst
release-c387a2e-top-metal-eco,lzhc_top,release run: whole sign-off of the metal-only ECO with --release in the second clean make signoff of c387a2e (SIGNOFF PASS; frozen 6 of 6 with nets_rerouted 20; faults 4 of 4; record 18 of 18),47.8,,0.0,9.4,0,0 (303 of 1512 windows),7204.9,62.3,540.00 x 270.00,release_1.1.rst
drc-seeds-1.1,lzhc_top,sign-off DRC draws with seeds 1 to 9 on the metal-ECO top of the release-run build of c387a2e (946 of 1512 windows with the release run's draw; no judged marker),,,,,,0 (946 of 1512 windows),7204.9,62.3,540.00 x 270.00,release_1.1.rst
signoff-179ce18-part,lzhc_part,whole sign-off in one clean make signoff of 179ce18 (release 1.2 gate; SIGNOFF PASS; partition unchanged from 1.0),90.2,,0.0,9.5,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.2.rst
signoff-179ce18-top,lzhc_top,whole sign-off of the top laid out again with the mended output buffer and STATUS bit 6 in the RTL in the clean make signoff of 179ce18 (SIGNOFF PASS; routing 6 of 6; flat setup +80.6 ps with the partition SRAM derate),124.1,,0.0,10.4,0,0 (303 of 1512 windows),7197.2,62.3,540.00 x 270.00,release_1.2.rst
signoff-179ce18-part-eco,lzhc_part,whole sign-off of the kit ECO in the clean make signoff of 179ce18 (SIGNOFF PASS; frozen 3 of 3),85.1,,0.0,9.6,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.2.rst
signoff-179ce18-top-eco,lzhc_top,whole sign-off of the top's kit ECO in the clean make signoff of 179ce18 (SIGNOFF PASS; frozen 6 of 6; 16 cells added),90.7,,0.0,10.5,0,0 (303 of 1512 windows),7201.4,62.3,540.00 x 270.00,release_1.2.rst
release-5298b5a-part,lzhc_part,release run: whole sign-off with --release in a second clean make signoff of 5298b5a (design files of 179ce18; SIGNOFF PASS; record 17 of 17),90.2,,0.0,9.5,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.2.rst
release-5298b5a-top,lzhc_top,release run: whole sign-off of the top with --release in the second clean make signoff of 5298b5a (SIGNOFF PASS; record 18 of 18; routing 6 of 6),124.1,,0.0,10.4,0,0 (303 of 1512 windows),7197.2,62.3,540.00 x 270.00,release_1.2.rst
release-5298b5a-part-eco,lzhc_part,release run: whole sign-off of the kit ECO with --release in the second clean make signoff of 5298b5a (SIGNOFF PASS; frozen 3 of 3; record 17 of 17),85.1,,0.0,9.6,0,0 (39 of 192 windows),4414.8,53.4,114.48 x 151.47,release_1.2.rst
release-5298b5a-top-eco,lzhc_top,release run: whole sign-off of the top's kit ECO with --release in the second clean make signoff of 5298b5a (SIGNOFF PASS; frozen 6 of 6; record 18 of 18),90.7,,0.0,10.5,0,0 (303 of 1512 windows),7201.4,62.3,540.00 x 270.00,release_1.2.rst
drc-seeds-1.2,lzhc_top,sign-off DRC without a seed and with seeds 1 to 8 on the kit-ECO top of make eco-kit in a clean clone of 5298b5a (checksums of 179ce18; 957 of 1512 windows over the nine draws; no judged marker),,,,,,0 (957 of 1512 windows),7201.4,62.3,540.00 x 270.00,release_1.2.rst
