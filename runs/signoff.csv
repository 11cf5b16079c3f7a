name,figure,value
conv_engine,bench_busy_from_ns,113875
conv_engine,bench_busy_to_ns,1.22931e+06
conv_engine,bench_cycles,147525
conv_engine,bench_macs_per_cycle,15.994
conv_engine,cell_area_um2,498987
conv_engine,core_area_um2,1.52013e+06
conv_engine,die_area_um2,5.28427e+06
conv_engine,excepted_endpoints,219
conv_engine,exceptions,13
conv_engine,hold_slack_ns,0.090232
conv_engine,max_delays_ns,28.333
conv_engine,period_ns,8.333
conv_engine,power_mw,88.1104
conv_engine,setup_slack_ns,0.184054
conv_engine,synth_cells,21866
conv_engine,timed_endpoints,29118
conv_engine,wire_length_um,3.68773e+06
conv_partition,bench_busy_from_ns,113875
conv_partition,bench_busy_to_ns,1.22931e+06
conv_partition,bench_cycles,147525
conv_partition,bench_macs_per_cycle,15.994
conv_partition,cell_area_um2,308103
conv_partition,core_area_um2,922082
conv_partition,die_area_um2,931034
conv_partition,excepted_endpoints,0
conv_partition,exceptions,4
conv_partition,hold_slack_ns,0.05901
conv_partition,period_ns,8.333
conv_partition,power_mw,16.2004
conv_partition,setup_slack_ns,0.800842
conv_partition,synth_cells,19465
conv_partition,timed_endpoints,8984
conv_partition,wire_length_um,1.97092e+06
