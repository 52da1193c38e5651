name,figure,value
spm_bank,bench_busy_end_ns,3565.9
spm_bank,bench_busy_start_ns,554.9
spm_bank,bench_flit_accept_pct,100
spm_bank,bench_idle_end_ns,25875.9
spm_bank,bench_idle_start_ns,23875.9
spm_bank,bench_local_accept_pct,100
spm_bank,bench_read_latency_cycles,8
spm_bank,cell_area_um2,4868.07
spm_bank,core_area_um2,13988.6
spm_bank,die_area_um2,14514.7
spm_bank,excepted_endpoints,0
spm_bank,exceptions,6
spm_bank,hold_slack_ns,0.000991
spm_bank,period_ns,1
spm_bank,power_mw,19.1607
spm_bank,setup_slack_ns,0.017532
spm_bank,synth_cells,28631
spm_bank,timed_endpoints,39440
spm_bank,wire_length_um,194216
