name,figure,value
nprach,bench_sustained_msps,10.003
nprach,bench_workload_end_ns,4.40773e+06
nprach,bench_workload_start_ns,6071.3
nprach,cell_area_um2,1.22674e+06
nprach,core_area_um2,4.21032e+06
nprach,die_area_um2,4.27485e+06
nprach,excepted_endpoints,80
nprach,exceptions,12
nprach,hold_slack_ns,0.043963
nprach,max_delays_ns,48.333
nprach,period_ns,8.333
nprach,power_mw,78.0345
nprach,setup_slack_ns,0.085165
nprach,synth_cells,68134
nprach,timed_endpoints,38356
nprach,wire_length_um,4.48657e+06
nprach_compact,bench_sustained_msps,10.003
nprach_compact,bench_workload_end_ns,4.40773e+06
nprach_compact,bench_workload_start_ns,6071.3
nprach_compact,cell_area_um2,1.2245e+06
nprach_compact,core_area_um2,3.92484e+06
nprach_compact,die_area_um2,3.98747e+06
nprach_compact,excepted_endpoints,94
nprach_compact,exceptions,12
nprach_compact,hold_slack_ns,0.030365
nprach_compact,max_delays_ns,48.333
nprach_compact,period_ns,8.333
nprach_compact,power_mw,64.2915
nprach_compact,setup_slack_ns,0.092644
nprach_compact,synth_cells,61369
nprach_compact,timed_endpoints,39716
nprach_compact,wire_length_um,3.98306e+06
nprach_final,bench_sustained_msps,10.003
nprach_final,bench_workload_end_ns,4.40773e+06
nprach_final,bench_workload_start_ns,6071.3
nprach_final,cell_area_um2,1.22751e+06
nprach_final,core_area_um2,4.21032e+06
nprach_final,die_area_um2,4.27485e+06
nprach_final,excepted_endpoints,94
nprach_final,exceptions,12
nprach_final,hold_slack_ns,0.012247
nprach_final,max_delays_ns,48.333
nprach_final,period_ns,8.333
nprach_final,power_mw,65.0379
nprach_final,setup_slack_ns,0.127776
nprach_final,synth_cells,61397
nprach_final,timed_endpoints,39716
nprach_final,wire_length_um,4.06557e+06
nprach_final_eco1,bench_sustained_msps,10.003
nprach_final_eco1,bench_workload_end_ns,4.40773e+06
nprach_final_eco1,bench_workload_start_ns,6071.3
nprach_final_eco1,cell_area_um2,1.22248e+06
nprach_final_eco1,core_area_um2,4.21032e+06
nprach_final_eco1,die_area_um2,4.27485e+06
nprach_final_eco1,excepted_endpoints,94
nprach_final_eco1,exceptions,12
nprach_final_eco1,hold_slack_ns,0.030249
nprach_final_eco1,max_delays_ns,48.333
nprach_final_eco1,period_ns,8.333
nprach_final_eco1,power_mw,65.06
nprach_final_eco1,setup_slack_ns,0.228719
nprach_final_eco1,synth_cells,61369
nprach_final_eco1,timed_endpoints,39716
nprach_final_eco1,wire_length_um,4.02281e+06
