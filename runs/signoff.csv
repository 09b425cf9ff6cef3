name,figure,value
lzhc_part,bench_block_cycles_max,12242
lzhc_part,bench_cycles,318989
lzhc_part,bench_incompressible_block_cycles_max,10743
lzhc_part,cell_area_um2,4414.77
lzhc_part,core_area_um2,17340.3
lzhc_part,die_area_um2,17340.3
lzhc_part,excepted_endpoints,0
lzhc_part,exceptions,2
lzhc_part,hold_slack_ns,0.009458
lzhc_part,period_ns,1.176
lzhc_part,power_mw,40.6957
lzhc_part,setup_slack_ns,0.090221
lzhc_part,synth_cells,22496
lzhc_part,timed_endpoints,23898
lzhc_part,wire_length_um,208260
lzhc_part_eco,bench_block_cycles_max,12242
lzhc_part_eco,bench_cycles,318989
lzhc_part_eco,bench_incompressible_block_cycles_max,10743
lzhc_part_eco,cell_area_um2,4414.77
lzhc_part_eco,core_area_um2,17340.3
lzhc_part_eco,die_area_um2,17340.3
lzhc_part_eco,excepted_endpoints,0
lzhc_part_eco,exceptions,2
lzhc_part_eco,hold_slack_ns,0.009571
lzhc_part_eco,period_ns,1.176
lzhc_part_eco,power_mw,40.7633
lzhc_part_eco,setup_slack_ns,0.085073
lzhc_part_eco,synth_cells,22496
lzhc_part_eco,timed_endpoints,23898
lzhc_part_eco,wire_length_um,208260
lzhc_top,bench_cycles,84785
lzhc_top,bench_incompressible_mbps,1221
lzhc_top,bench_throughput_mbps,1314
lzhc_top,cell_area_um2,7197.24
lzhc_top,core_area_um2,145800
lzhc_top,die_area_um2,145800
lzhc_top,excepted_endpoints,328
lzhc_top,exceptions,10
lzhc_top,hold_slack_ns,0.010374
lzhc_top,max_delays_ns,1.176
lzhc_top,period_ns,1.176
lzhc_top,power_mw,202.602
lzhc_top,setup_slack_ns,0.124075
lzhc_top,synth_cells,30126
lzhc_top,timed_endpoints,43240
lzhc_top,wire_length_um,765893
lzhc_top_eco,bench_cycles,84785
lzhc_top_eco,bench_incompressible_mbps,1221
lzhc_top_eco,bench_throughput_mbps,1314
lzhc_top_eco,cell_area_um2,7201.44
lzhc_top_eco,core_area_um2,145800
lzhc_top_eco,die_area_um2,145800
lzhc_top_eco,excepted_endpoints,328
lzhc_top_eco,exceptions,10
lzhc_top_eco,hold_slack_ns,0.01049
lzhc_top_eco,max_delays_ns,1.176
lzhc_top_eco,period_ns,1.176
lzhc_top_eco,power_mw,202.968
lzhc_top_eco,setup_slack_ns,0.090717
lzhc_top_eco,synth_cells,30126
lzhc_top_eco,timed_endpoints,43240
lzhc_top_eco,wire_length_um,765474
lzhc_top_metal_eco,bench_cycles,84785
lzhc_top_metal_eco,bench_incompressible_mbps,1221
lzhc_top_metal_eco,bench_throughput_mbps,1314
lzhc_top_metal_eco,cell_area_um2,7204.9
lzhc_top_metal_eco,core_area_um2,145800
lzhc_top_metal_eco,die_area_um2,145800
lzhc_top_metal_eco,excepted_endpoints,328
lzhc_top_metal_eco,exceptions,10
lzhc_top_metal_eco,hold_slack_ns,0.009353
lzhc_top_metal_eco,max_delays_ns,1.176
lzhc_top_metal_eco,period_ns,1.176
lzhc_top_metal_eco,power_mw,202.902
lzhc_top_metal_eco,setup_slack_ns,0.04782
lzhc_top_metal_eco,synth_cells,30128
lzhc_top_metal_eco,timed_endpoints,43238
lzhc_top_metal_eco,wire_length_um,764149
