name,figure,value
fcg_engine,bench_missed_slots,0
fcg_engine,bench_throughput_permille,1000
fcg_engine,cell_area_um2,7690.64
fcg_engine,core_area_um2,21892.2
fcg_engine,die_area_um2,22536
fcg_engine,excepted_endpoints,0
fcg_engine,exceptions,2
fcg_engine,hold_slack_ns,-0.000589
fcg_engine,period_ns,0.909
fcg_engine,power_mw,71.4204
fcg_engine,setup_slack_ns,0.018761
fcg_engine,synth_cells,54036
fcg_engine,timed_endpoints,28098
fcg_engine,wire_length_um,241149
