name,figure,value
spr_pair,bench_cycles_per_crossing,2
spr_pair,bench_latency_cycles,17
spr_pair,bench_raw_latency_cycles,2
spr_pair,cell_area_um2,218974
spr_pair,core_area_um2,404699
spr_pair,die_area_um2,417622
spr_pair,excepted_endpoints,80
spr_pair,exceptions,6
spr_pair,hold_slack_ns,0.051231
spr_pair,max_delays_ns,12.5
spr_pair,period_ns,12.5
spr_pair,power_mw,19.6543
spr_pair,setup_slack_ns,0.191386
spr_pair,synth_cells,16562
spr_pair,timed_endpoints,11966
spr_pair,wire_length_um,1.09025e+06
