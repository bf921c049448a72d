name,figure,value
okenite_dpd,bench_core_cycles_per_sample,4
okenite_dpd,bench_training_cycles,43251
okenite_dpd,bench_tx_latency_cycles,20
okenite_dpd,cell_area_um2,9686.5
okenite_dpd,core_area_um2,25690.6
okenite_dpd,die_area_um2,27099.8
okenite_dpd,excepted_endpoints,414
okenite_dpd,exceptions,17
okenite_dpd,hold_slack_ns,0.015163
okenite_dpd,max_delays_ns,0.909
okenite_dpd,period_ns,0.909
okenite_dpd,power_mw,65.5843
okenite_dpd,setup_slack_ns,0.031678
okenite_dpd,synth_cells,58443
okenite_dpd,timed_endpoints,41355
okenite_dpd,wire_length_um,364311
okenite_dpd_eco2,bench_core_cycles_per_sample,4
okenite_dpd_eco2,bench_training_cycles,43251
okenite_dpd_eco2,bench_tx_latency_cycles,20
okenite_dpd_eco2,cell_area_um2,9671.05
okenite_dpd_eco2,core_area_um2,25690.6
okenite_dpd_eco2,die_area_um2,27099.8
okenite_dpd_eco2,excepted_endpoints,430
okenite_dpd_eco2,exceptions,17
okenite_dpd_eco2,hold_slack_ns,0.015473
okenite_dpd_eco2,max_delays_ns,1
okenite_dpd_eco2,period_ns,1
okenite_dpd_eco2,power_mw,59.4777
okenite_dpd_eco2,setup_slack_ns,0.031135
okenite_dpd_eco2,synth_cells,55746
okenite_dpd_eco2,timed_endpoints,41351
okenite_dpd_eco2,wire_length_um,370836
