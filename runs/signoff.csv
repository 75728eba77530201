name,figure,value
kinneret_lbt,bench_power_from_ns,26370
kinneret_lbt,bench_power_sense_samples,12288
kinneret_lbt,bench_power_to_ns,37933
kinneret_lbt,bench_power_tx_beats,12288
kinneret_lbt,bench_sense_rate_permille,1000
kinneret_lbt,bench_sense_samples,12288
kinneret_lbt,bench_sense_stall_cycles,0
kinneret_lbt,bench_window_latency_cycles,93
kinneret_lbt,cell_area_um2,8529.94
kinneret_lbt,core_area_um2,23481.6
kinneret_lbt,die_area_um2,24162.3
kinneret_lbt,die_aspect,1.50043
kinneret_lbt,excepted_endpoints,340
kinneret_lbt,exceptions,16
kinneret_lbt,hold_slack_ns,0.009096
kinneret_lbt,max_delays_ns,4.941
kinneret_lbt,period_ns,0.941
kinneret_lbt,power_mw,84.8704
kinneret_lbt,setup_slack_ns,0.044257
kinneret_lbt,synth_cells,59442
kinneret_lbt,timed_endpoints,31376
kinneret_lbt,wire_length_um,276921
kinneret_lbt_1200,bench_power_from_ns,24228
kinneret_lbt_1200,bench_power_sense_samples,12288
kinneret_lbt_1200,bench_power_to_ns,34464
kinneret_lbt_1200,bench_power_tx_beats,12288
kinneret_lbt_1200,bench_sense_rate_permille,1000
kinneret_lbt_1200,bench_sense_samples,12288
kinneret_lbt_1200,bench_sense_stall_cycles,0
kinneret_lbt_1200,bench_window_latency_cycles,93
kinneret_lbt_1200,cell_area_um2,8579.46
kinneret_lbt_1200,core_area_um2,23481.6
kinneret_lbt_1200,die_area_um2,24162.3
kinneret_lbt_1200,die_aspect,1.50043
kinneret_lbt_1200,excepted_endpoints,340
kinneret_lbt_1200,exceptions,16
kinneret_lbt_1200,hold_slack_ns,0.009024
kinneret_lbt_1200,max_delays_ns,4.833
kinneret_lbt_1200,period_ns,0.833
kinneret_lbt_1200,power_mw,95.9323
kinneret_lbt_1200,setup_slack_ns,0.010881
kinneret_lbt_1200,synth_cells,59442
kinneret_lbt_1200,timed_endpoints,31376
kinneret_lbt_1200,wire_length_um,277791
