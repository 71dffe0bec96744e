name,figure,value
corr_bank,bench_corr_end_ns,1.01624e+06
corr_bank,bench_corr_start_ns,622618
corr_bank,bench_trace_cycles,45270
corr_bank,cell_area_um2,359752
corr_bank,core_area_um2,626469
corr_bank,die_area_um2,639053
corr_bank,excepted_endpoints,0
corr_bank,exceptions,4
corr_bank,hold_slack_ns,0.047538
corr_bank,period_ns,8.695
corr_bank,power_mw,10.1207
corr_bank,setup_slack_ns,1.06095
corr_bank,synth_cells,18510
corr_bank,timed_endpoints,11032
corr_bank,wire_length_um,872236
