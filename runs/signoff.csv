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
