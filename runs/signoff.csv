name,figure,value
sce,bench_block_cycles,33176.3
sce,bench_block_pairs,2057.5
sce,bench_columns,2
sce,cell_area_um2,7116.48
sce,column_cycles_per_pair,32.2491
sce,core_area_um2,29275.2
sce,die_area_um2,30078.2
sce,excepted_endpoints,412
sce,exceptions,16
sce,hold_slack_ns,0.003368
sce,max_delays_ns,0.941
sce,period_ns,0.941
sce,power_mw,77.7862
sce,setup_slack_ns,0.017263
sce,synth_cells,43701
sce,timed_endpoints,61277
sce,wire_length_um,330998
sce-eco1,bench_block_cycles,33176.3
sce-eco1,bench_block_pairs,2057.5
sce-eco1,bench_columns,2
sce-eco1,cell_area_um2,7162.53
sce-eco1,column_cycles_per_pair,32.2491
sce-eco1,core_area_um2,29275.2
sce-eco1,die_area_um2,30078.2
sce-eco1,excepted_endpoints,410
sce-eco1,exceptions,16
sce-eco1,hold_slack_ns,0.004777
sce-eco1,max_delays_ns,0.941
sce-eco1,period_ns,0.941
sce-eco1,power_mw,77.506
sce-eco1,setup_slack_ns,-0.098339
sce-eco1,synth_cells,42755
sce-eco1,timed_endpoints,60851
sce-eco1,wire_length_um,377138
