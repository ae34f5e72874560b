name,figure,value
amc,bench_busy_end_ns,115992
amc,bench_busy_start_ns,42747
amc,bench_decision_cycles,2213
amc,bench_idle_end_ns,208593
amc,bench_idle_start_ns,187593
amc,bench_stall_cycles,0
amc,cell_area_um2,1.27059e+06
amc,core_area_um2,2.96325e+06
amc,die_area_um2,3.04346e+06
amc,excepted_endpoints,850
amc,exceptions,20
amc,hold_slack_ns,0.029797
amc,max_delays_ns,7.3
amc,period_ns,7.3
amc,power_mw,82.6101
amc,setup_slack_ns,-0.695052
amc,synth_cells,126179
amc,timed_endpoints,33032
amc,wire_length_um,3.86372e+06
