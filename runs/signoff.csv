name,figure,value
ebino_fcg,bench_latency_cycles,9
ebino_fcg,bench_missed_slots,0
ebino_fcg,bench_throughput_permille,1000
ebino_fcg,cell_area_um2,4199.96
ebino_fcg,core_area_um2,226939
ebino_fcg,die_area_um2,231322
ebino_fcg,excepted_endpoints,375
ebino_fcg,exceptions,19
ebino_fcg,hold_slack_ns,0.009622
ebino_fcg,max_delays_ns,5.909
ebino_fcg,period_ns,0.909
ebino_fcg,power_mw,576.235
ebino_fcg,setup_slack_ns,0.014005
ebino_fcg,synth_cells,22731
ebino_fcg,timed_endpoints,17941
ebino_fcg,wire_length_um,548636
ebino_fcg_eco,bench_latency_cycles,9
ebino_fcg_eco,bench_missed_slots,0
ebino_fcg_eco,bench_throughput_permille,1000
ebino_fcg_eco,cell_area_um2,4200.66
ebino_fcg_eco,core_area_um2,226939
ebino_fcg_eco,die_area_um2,231322
ebino_fcg_eco,excepted_endpoints,375
ebino_fcg_eco,exceptions,19
ebino_fcg_eco,hold_slack_ns,0.01009
ebino_fcg_eco,max_delays_ns,5.909
ebino_fcg_eco,period_ns,0.909
ebino_fcg_eco,power_mw,576.255
ebino_fcg_eco,setup_slack_ns,0.013775
ebino_fcg_eco,synth_cells,22739
ebino_fcg_eco,timed_endpoints,17941
ebino_fcg_eco,wire_length_um,548889
ebino_fcg_leakage,bench_latency_cycles,9
ebino_fcg_leakage,bench_missed_slots,0
ebino_fcg_leakage,bench_throughput_permille,1000
ebino_fcg_leakage,cell_area_um2,4200.66
ebino_fcg_leakage,core_area_um2,226939
ebino_fcg_leakage,die_area_um2,231322
ebino_fcg_leakage,excepted_endpoints,375
ebino_fcg_leakage,exceptions,19
ebino_fcg_leakage,hold_slack_ns,0.01009
ebino_fcg_leakage,max_delays_ns,5.909
ebino_fcg_leakage,period_ns,0.909
ebino_fcg_leakage,power_mw,573.827
ebino_fcg_leakage,setup_slack_ns,0.013775
ebino_fcg_leakage,synth_cells,22739
ebino_fcg_leakage,timed_endpoints,17941
ebino_fcg_leakage,wire_length_um,548889
ebino_fcg_spare,bench_latency_cycles,9
ebino_fcg_spare,bench_missed_slots,0
ebino_fcg_spare,bench_throughput_permille,1000
ebino_fcg_spare,cell_area_um2,4569.78
ebino_fcg_spare,core_area_um2,226939
ebino_fcg_spare,die_area_um2,231322
ebino_fcg_spare,excepted_endpoints,375
ebino_fcg_spare,exceptions,19
ebino_fcg_spare,hold_slack_ns,0.010142
ebino_fcg_spare,max_delays_ns,5.909
ebino_fcg_spare,period_ns,0.909
ebino_fcg_spare,power_mw,573.851
ebino_fcg_spare,setup_slack_ns,0.013782
ebino_fcg_spare,synth_cells,22739
ebino_fcg_spare,timed_endpoints,17941
ebino_fcg_spare,wire_length_um,551755
fcg_engine,bench_missed_slots,0
fcg_engine,bench_throughput_permille,1000
fcg_engine,cell_area_um2,7322.12
fcg_engine,core_area_um2,21415.4
fcg_engine,die_area_um2,22052.2
fcg_engine,excepted_endpoints,0
fcg_engine,exceptions,2
fcg_engine,hold_slack_ns,0.00651
fcg_engine,period_ns,0.909
fcg_engine,power_mw,70.9025
fcg_engine,setup_slack_ns,0.030554
fcg_engine,synth_cells,52243
fcg_engine,timed_endpoints,26244
fcg_engine,wire_length_um,232399
fcg_engine_eco,bench_missed_slots,0
fcg_engine_eco,bench_throughput_permille,1000
fcg_engine_eco,cell_area_um2,7323.33
fcg_engine_eco,core_area_um2,21415.4
fcg_engine_eco,die_area_um2,22052.2
fcg_engine_eco,excepted_endpoints,0
fcg_engine_eco,exceptions,2
fcg_engine_eco,hold_slack_ns,0.007047
fcg_engine_eco,period_ns,0.909
fcg_engine_eco,power_mw,70.9051
fcg_engine_eco,setup_slack_ns,0.030488
fcg_engine_eco,synth_cells,52519
fcg_engine_eco,timed_endpoints,26248
fcg_engine_eco,wire_length_um,232476
fcg_engine_leakage,bench_missed_slots,0
fcg_engine_leakage,bench_throughput_permille,1000
fcg_engine_leakage,cell_area_um2,7323.33
fcg_engine_leakage,core_area_um2,21415.4
fcg_engine_leakage,die_area_um2,22052.2
fcg_engine_leakage,excepted_endpoints,0
fcg_engine_leakage,exceptions,2
fcg_engine_leakage,hold_slack_ns,0.007047
fcg_engine_leakage,period_ns,0.909
fcg_engine_leakage,power_mw,70.6158
fcg_engine_leakage,setup_slack_ns,0.030488
fcg_engine_leakage,synth_cells,52519
fcg_engine_leakage,timed_endpoints,26248
fcg_engine_leakage,wire_length_um,232476
fcg_engine_spare,bench_missed_slots,0
fcg_engine_spare,bench_throughput_permille,1000
fcg_engine_spare,cell_area_um2,7415.71
fcg_engine_spare,core_area_um2,21415.4
fcg_engine_spare,die_area_um2,22052.2
fcg_engine_spare,excepted_endpoints,0
fcg_engine_spare,exceptions,2
fcg_engine_spare,hold_slack_ns,0.007098
fcg_engine_spare,period_ns,0.909
fcg_engine_spare,power_mw,70.6185
fcg_engine_spare,setup_slack_ns,0.030388
fcg_engine_spare,synth_cells,52519
fcg_engine_spare,timed_endpoints,26248
fcg_engine_spare,wire_length_um,234271
