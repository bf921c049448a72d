name,figure,value
okenite_dpd,bench_core_cycles_per_sample,4
okenite_dpd,bench_training_cycles,43017
okenite_dpd,bench_tx_latency_cycles,20
okenite_dpd,cell_area_um2,10493.5
okenite_dpd,core_area_um2,27867.9
okenite_dpd,die_area_um2,29334.6
okenite_dpd,excepted_endpoints,430
okenite_dpd,exceptions,17
okenite_dpd,hold_slack_ns,0.007415
okenite_dpd,max_delays_ns,1
okenite_dpd,period_ns,1
okenite_dpd,power_mw,61.8923
okenite_dpd,setup_slack_ns,0.025351
okenite_dpd,synth_cells,61117
okenite_dpd,timed_endpoints,49931
okenite_dpd,wire_length_um,409476
