name,figure,value
guimbard_drc,bench_line_cycles,1024
guimbard_drc,cell_area_um2,3403.61
guimbard_drc,core_area_um2,53301.7
guimbard_drc,die_area_um2,54331.4
guimbard_drc,excepted_endpoints,1045
guimbard_drc,exceptions,22
guimbard_drc,hold_slack_ns,0.010635
guimbard_drc,max_delays_ns,11
guimbard_drc,period_ns,1
guimbard_drc,power_mw,32.6521
guimbard_drc,setup_slack_ns,0.066489
guimbard_drc,synth_cells,18323
guimbard_drc,timed_endpoints,23316
guimbard_drc,wire_length_um,354775
