name,figure,value
sce,bench_block_cycles,33176.3
sce,bench_block_pairs,2057.5
sce,bench_columns,2
sce,cell_area_um2,6973.77
sce,column_cycles_per_pair,32.2491
sce,core_area_um2,30256.7
sce,die_area_um2,31066.3
sce,excepted_endpoints,292
sce,exceptions,16
sce,hold_slack_ns,-0.016907
sce,max_delays_ns,0.941
sce,period_ns,0.941
sce,power_mw,77.2992
sce,setup_slack_ns,0.019844
sce,synth_cells,41020
sce,timed_endpoints,57933
sce,wire_length_um,308835
