name,figure,value
conv_engine,bench_busy_from_ns,157212
conv_engine,bench_busy_to_ns,1.03938e+06
conv_engine,bench_cycles,124787
conv_engine,bench_lanes,3
conv_engine,bench_macs_per_cycle,11.994
conv_engine,cell_area_um2,549072
conv_engine,core_area_um2,1.66414e+06
conv_engine,die_area_um2,5.20043e+06
conv_engine,excepted_endpoints,213
conv_engine,exceptions,13
conv_engine,hold_slack_ns,0.111729
conv_engine,macs_per_lane,3.998
conv_engine,max_delays_ns,28.333
conv_engine,period_ns,8.333
conv_engine,power_mw,70.2382
conv_engine,setup_slack_ns,0.175683
conv_engine,synth_cells,23615
conv_engine,timed_endpoints,29168
conv_engine,wire_length_um,4.11206e+06
conv_engine_eco1,bench_busy_from_ns,157212
conv_engine_eco1,bench_busy_to_ns,1.03938e+06
conv_engine_eco1,bench_cycles,124787
conv_engine_eco1,bench_lanes,3
conv_engine_eco1,bench_macs_per_cycle,11.994
conv_engine_eco1,cell_area_um2,539633
conv_engine_eco1,core_area_um2,1.66414e+06
conv_engine_eco1,die_area_um2,5.20043e+06
conv_engine_eco1,excepted_endpoints,213
conv_engine_eco1,exceptions,13
conv_engine_eco1,hold_slack_ns,0.111842
conv_engine_eco1,macs_per_lane,3.998
conv_engine_eco1,max_delays_ns,28.333
conv_engine_eco1,period_ns,8.333
conv_engine_eco1,power_mw,79.7886
conv_engine_eco1,setup_slack_ns,0.238286
conv_engine_eco1,synth_cells,23379
conv_engine_eco1,timed_endpoints,29532
conv_engine_eco1,wire_length_um,4.13157e+06
conv_partition,bench_busy_from_ns,157212
conv_partition,bench_busy_to_ns,1.03938e+06
conv_partition,bench_cycles,124787
conv_partition,bench_lanes,3
conv_partition,bench_macs_per_cycle,11.994
conv_partition,cell_area_um2,281865
conv_partition,core_area_um2,865694
conv_partition,die_area_um2,874265
conv_partition,excepted_endpoints,0
conv_partition,exceptions,4
conv_partition,hold_slack_ns,0.06479
conv_partition,period_ns,8.333
conv_partition,power_mw,11.9577
conv_partition,setup_slack_ns,0.691544
conv_partition,synth_cells,17640
conv_partition,timed_endpoints,8508
conv_partition,wire_length_um,1.82946e+06
