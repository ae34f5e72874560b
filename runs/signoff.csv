name,figure,value
amc,bench_busy_end_ns,115992
amc,bench_busy_start_ns,42747
amc,bench_decision_cycles,2213
amc,bench_idle_end_ns,208593
amc,bench_idle_start_ns,187593
amc,bench_stall_cycles,0
amc,cell_area_um2,1.2968e+06
amc,core_area_um2,2.94473e+06
amc,die_area_um2,3.02469e+06
amc,excepted_endpoints,852
amc,exceptions,20
amc,hold_slack_ns,0.030471
amc,max_delays_ns,7.3
amc,period_ns,7.3
amc,power_mw,83.5182
amc,setup_slack_ns,0.03212
amc,synth_cells,127009
amc,timed_endpoints,33041
amc,wire_length_um,4.04647e+06
amc_status,bench_busy_end_ns,115992
amc_status,bench_busy_start_ns,42747
amc_status,bench_decision_cycles,2213
amc_status,bench_idle_end_ns,208593
amc_status,bench_idle_start_ns,187593
amc_status,bench_stall_cycles,0
amc_status,cell_area_um2,1.27379e+06
amc_status,core_area_um2,2.94473e+06
amc_status,die_area_um2,3.02469e+06
amc_status,excepted_endpoints,852
amc_status,exceptions,20
amc_status,hold_slack_ns,0.031586
amc_status,max_delays_ns,7.3
amc_status,period_ns,7.3
amc_status,power_mw,83.089
amc_status,setup_slack_ns,0.028095
amc_status,synth_cells,127009
amc_status,timed_endpoints,33033
amc_status,wire_length_um,3.89832e+06
