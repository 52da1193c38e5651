name,figure,value
ceiba_spm,bench_busy_end_ns,3566.9
ceiba_spm,bench_busy_start_ns,554.9
ceiba_spm,bench_flit_accept_pct,100
ceiba_spm,bench_idle_end_ns,25895.9
ceiba_spm,bench_idle_start_ns,23895.9
ceiba_spm,bench_local_accept_pct,100
ceiba_spm,bench_read_latency_cycles,8
ceiba_spm,cell_area_um2,10942.3
ceiba_spm,core_area_um2,202979
ceiba_spm,die_area_um2,205086
ceiba_spm,excepted_endpoints,2220
ceiba_spm,exceptions,25
ceiba_spm,hold_slack_ns,-0.018945
ceiba_spm,max_delays_ns,16.25
ceiba_spm,period_ns,1
ceiba_spm,power_mw,166.617
ceiba_spm,setup_slack_ns,-0.333339
ceiba_spm,synth_cells,49847
ceiba_spm,timed_endpoints,109372
ceiba_spm,wire_length_um,1.83652e+06
spm_bank,bench_busy_end_ns,3601.9
spm_bank,bench_busy_start_ns,586.9
spm_bank,bench_flit_accept_pct,100
spm_bank,bench_idle_end_ns,25930.9
spm_bank,bench_idle_start_ns,23930.9
spm_bank,bench_local_accept_pct,100
spm_bank,bench_read_latency_cycles,8
spm_bank,cell_area_um2,5410.1
spm_bank,core_area_um2,14889.1
spm_bank,die_area_um2,15431.5
spm_bank,excepted_endpoints,0
spm_bank,exceptions,6
spm_bank,hold_slack_ns,0.009988
spm_bank,period_ns,1
spm_bank,power_mw,19.2921
spm_bank,setup_slack_ns,0.013441
spm_bank,synth_cells,31539
spm_bank,timed_endpoints,44758
spm_bank,wire_length_um,222003
