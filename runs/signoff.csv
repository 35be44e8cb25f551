name,figure,value
spr_pair,bench_cycles_per_crossing,2
spr_pair,bench_latency_cycles,17
spr_pair,bench_raw_latency_cycles,2
spr_pair,cell_area_um2,223033
spr_pair,core_area_um2,453395
spr_pair,die_area_um2,467068
spr_pair,excepted_endpoints,80
spr_pair,exceptions,6
spr_pair,hold_slack_ns,0.014207
spr_pair,max_delays_ns,12.5
spr_pair,period_ns,12.5
spr_pair,power_mw,20.357
spr_pair,setup_slack_ns,0.287425
spr_pair,synth_cells,16562
spr_pair,timed_endpoints,11966
spr_pair,wire_length_um,1.03071e+06
spr_top,bench_cycles_per_crossing,2
spr_top,bench_latency_cycles,17
spr_top,bench_raw_latency_cycles,2
spr_top,cell_area_um2,570510
spr_top,core_area_um2,9.91709e+06
spr_top,die_area_um2,1.00602e+07
spr_top,excepted_endpoints,3816
spr_top,exceptions,10
spr_top,hold_slack_ns,-0.087665
spr_top,max_delays_ns,22.5
spr_top,period_ns,12.5
spr_top,power_mw,207.945
spr_top,setup_slack_ns,-0.938376
spr_top,synth_cells,46566
spr_top,timed_endpoints,25240
spr_top,wire_length_um,6.51601e+06
