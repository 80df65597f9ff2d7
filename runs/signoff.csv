name,figure,value
perthite_itd,bench_cycles,4095
perthite_itd,bench_hit_latency_max,7
perthite_itd,bench_lookups_per_cycle,4
perthite_itd,bench_records_per_cycle,0.25
perthite_itd,cell_area_um2,18619.5
perthite_itd,core_area_um2,60339.5
perthite_itd,die_area_um2,62572.9
perthite_itd,excepted_endpoints,44536
perthite_itd,exceptions,13
perthite_itd,hold_slack_ns,0.001265
perthite_itd,max_delays_ns,12.909
perthite_itd,period_ns,0.909
perthite_itd,power_mw,80.4844
perthite_itd,setup_slack_ns,0.001585
perthite_itd,synth_cells,104904
perthite_itd,timed_endpoints,115850
perthite_itd,wire_length_um,1.51223e+06
