name,figure,value
cdcs,bench_fade_step_cycles,128
cdcs,bench_update_cycles,11572
cdcs,cell_area_um2,16151.7
cdcs,core_area_um2,53610.1
cdcs,die_area_um2,55647.1
cdcs,excepted_endpoints,192
cdcs,exceptions,12
cdcs,hold_slack_ns,0.006063
cdcs,max_delays_ns,0.709
cdcs,period_ns,0.709
cdcs,power_mw,269.278
cdcs,setup_slack_ns,0.029983
cdcs,synth_cells,97952
cdcs,timed_endpoints,79820
cdcs,wire_length_um,603741
cdcs-dry-run,bench_bin0_error_lsb,0.000192
cdcs-dry-run,bench_coef_error_lsb,1.40263
cdcs-dry-run,bench_fade_step_cycles,128
cdcs-dry-run,bench_update_cycles,11572
cdcs-dry-run,cell_area_um2,16376
cdcs-dry-run,core_area_um2,53610.1
cdcs-dry-run,die_area_um2,55647.1
cdcs-dry-run,excepted_endpoints,192
cdcs-dry-run,exceptions,12
cdcs-dry-run,hold_slack_ns,0.004128
cdcs-dry-run,max_delays_ns,0.667
cdcs-dry-run,period_ns,0.667
cdcs-dry-run,power_mw,278.58
cdcs-dry-run,setup_slack_ns,0.001229
cdcs-dry-run,synth_cells,97984
cdcs-dry-run,timed_endpoints,79824
cdcs-dry-run,wire_length_um,612403
cdcs-g150,bench_bin0_error_lsb,0.000192
cdcs-g150,bench_coef_error_lsb,1.40263
cdcs-g150,bench_fade_step_cycles,128
cdcs-g150,bench_update_cycles,11572
cdcs-g150,cell_area_um2,16261.3
cdcs-g150,core_area_um2,53610.1
cdcs-g150,die_area_um2,55647.1
cdcs-g150,excepted_endpoints,192
cdcs-g150,exceptions,12
cdcs-g150,hold_slack_ns,0.005124
cdcs-g150,max_delays_ns,0.667
cdcs-g150,period_ns,0.667
cdcs-g150,power_mw,277.957
cdcs-g150,setup_slack_ns,0.020888
cdcs-g150,synth_cells,98311
cdcs-g150,timed_endpoints,79820
cdcs-g150,wire_length_um,609431
cdcs-g150-base,bench_bin0_error_lsb,0.000192
cdcs-g150-base,bench_coef_error_lsb,1.40263
cdcs-g150-base,bench_fade_step_cycles,128
cdcs-g150-base,bench_update_cycles,11572
cdcs-g150-base,cell_area_um2,16376
cdcs-g150-base,core_area_um2,53610.1
cdcs-g150-base,die_area_um2,55647.1
cdcs-g150-base,excepted_endpoints,192
cdcs-g150-base,exceptions,12
cdcs-g150-base,hold_slack_ns,0.00417
cdcs-g150-base,max_delays_ns,0.667
cdcs-g150-base,period_ns,0.667
cdcs-g150-base,power_mw,278.567
cdcs-g150-base,setup_slack_ns,0.001476
cdcs-g150-base,synth_cells,97963
cdcs-g150-base,timed_endpoints,79820
cdcs-g150-base,wire_length_um,611792
cdcs-r14,bench_bin0_error_lsb,0.000192
cdcs-r14,bench_coef_error_lsb,1.40263
cdcs-r14,bench_fade_step_cycles,128
cdcs-r14,bench_update_cycles,11572
cdcs-r14,cell_area_um2,16574.3
cdcs-r14,core_area_um2,53610.1
cdcs-r14,die_area_um2,55647.1
cdcs-r14,excepted_endpoints,334
cdcs-r14,exceptions,12
cdcs-r14,hold_slack_ns,0.005976
cdcs-r14,max_delays_ns,0.667
cdcs-r14,period_ns,0.667
cdcs-r14,power_mw,279.277
cdcs-r14,setup_slack_ns,0.031604
cdcs-r14,synth_cells,98189
cdcs-r14,timed_endpoints,80124
cdcs-r14,wire_length_um,615750
cdcs-rounding,bench_bin0_error_lsb,0.000192
cdcs-rounding,bench_coef_error_lsb,1.40263
cdcs-rounding,bench_fade_step_cycles,128
cdcs-rounding,bench_update_cycles,11572
cdcs-rounding,cell_area_um2,16161.5
cdcs-rounding,core_area_um2,53610.1
cdcs-rounding,die_area_um2,55647.1
cdcs-rounding,excepted_endpoints,192
cdcs-rounding,exceptions,12
cdcs-rounding,hold_slack_ns,0.006079
cdcs-rounding,max_delays_ns,0.709
cdcs-rounding,period_ns,0.709
cdcs-rounding,power_mw,269.247
cdcs-rounding,setup_slack_ns,0.033171
cdcs-rounding,synth_cells,98023
cdcs-rounding,timed_endpoints,79820
cdcs-rounding,wire_length_um,605985
