name,figure,value
guimbard_drc,bench_line_cycles,1024
guimbard_drc,cell_area_um2,3360.41
guimbard_drc,core_area_um2,53301.7
guimbard_drc,die_area_um2,54331.4
guimbard_drc,excepted_endpoints,1047
guimbard_drc,exceptions,24
guimbard_drc,hold_slack_ns,0.004242
guimbard_drc,max_delays_ns,11
guimbard_drc,period_ns,1
guimbard_drc,power_mw,32.2148
guimbard_drc,setup_slack_ns,0.175511
guimbard_drc,synth_cells,18266
guimbard_drc,timed_endpoints,23316
guimbard_drc,wire_length_um,333252
guimbard_drc_fast,bench_line_cycles,1024
guimbard_drc_fast,cell_area_um2,3360.41
guimbard_drc_fast,core_area_um2,53301.7
guimbard_drc_fast,die_area_um2,54331.4
guimbard_drc_fast,excepted_endpoints,1047
guimbard_drc_fast,exceptions,24
guimbard_drc_fast,hold_slack_ns,0.004242
guimbard_drc_fast,max_delays_ns,10.833
guimbard_drc_fast,period_ns,0.833
guimbard_drc_fast,power_mw,32.3808
guimbard_drc_fast,setup_slack_ns,0.008511
guimbard_drc_fast,synth_cells,18266
guimbard_drc_fast,timed_endpoints,23316
guimbard_drc_fast,wire_length_um,333252
guimbard_drc_eco,bench_line_cycles,1024
guimbard_drc_eco,cell_area_um2,3415.98
guimbard_drc_eco,core_area_um2,53301.7
guimbard_drc_eco,die_area_um2,54331.4
guimbard_drc_eco,excepted_endpoints,1047
guimbard_drc_eco,exceptions,24
guimbard_drc_eco,hold_slack_ns,0.004432
guimbard_drc_eco,max_delays_ns,11
guimbard_drc_eco,period_ns,1
guimbard_drc_eco,power_mw,32.2305
guimbard_drc_eco,setup_slack_ns,0.175504
guimbard_drc_eco,synth_cells,18546
guimbard_drc_eco,timed_endpoints,23316
guimbard_drc_eco,wire_length_um,339768
guimbard_drc_eco_fast,bench_line_cycles,1024
guimbard_drc_eco_fast,cell_area_um2,3415.98
guimbard_drc_eco_fast,core_area_um2,53301.7
guimbard_drc_eco_fast,die_area_um2,54331.4
guimbard_drc_eco_fast,excepted_endpoints,1047
guimbard_drc_eco_fast,exceptions,24
guimbard_drc_eco_fast,hold_slack_ns,0.004432
guimbard_drc_eco_fast,max_delays_ns,10.833
guimbard_drc_eco_fast,period_ns,0.833
guimbard_drc_eco_fast,power_mw,32.3967
guimbard_drc_eco_fast,setup_slack_ns,0.008504
guimbard_drc_eco_fast,synth_cells,18546
guimbard_drc_eco_fast,timed_endpoints,23316
guimbard_drc_eco_fast,wire_length_um,339768
