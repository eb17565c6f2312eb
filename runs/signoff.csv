name,figure,value
olivine_rm,bench_bist_cycles,3024
olivine_rm,bench_entries_per_cycle,16
olivine_rm,bench_get_latency_cycles,9
olivine_rm,bench_workload_from_ns,970
olivine_rm,bench_workload_to_ns,2220
olivine_rm,cell_area_um2,8168.31
olivine_rm,core_area_um2,119110
olivine_rm,die_area_um2,120157
olivine_rm,excepted_endpoints,498
olivine_rm,exceptions,45
olivine_rm,hold_slack_ns,0.011899
olivine_rm,max_delays_ns,1.25
olivine_rm,period_ns,1.25
olivine_rm,power_mw,215.022
olivine_rm,setup_slack_ns,0.064278
olivine_rm,synth_cells,25868
olivine_rm,timed_endpoints,57965
olivine_rm,wire_length_um,1.68256e+06
rm_part,bench_bist_cycles,3024
rm_part,bench_entries_per_cycle,16
rm_part,bench_get_latency_cycles,9
rm_part,bench_workload_from_ns,970
rm_part,bench_workload_to_ns,2220
rm_part,cell_area_um2,2523.94
rm_part,core_area_um2,11024.5
rm_part,die_area_um2,11290.3
rm_part,excepted_endpoints,16
rm_part,exceptions,7
rm_part,hold_slack_ns,0.008593
rm_part,period_ns,1.25
rm_part,power_mw,45.7745
rm_part,setup_slack_ns,0.032854
rm_part,synth_cells,11984
rm_part,timed_endpoints,25042
rm_part,wire_length_um,329184
