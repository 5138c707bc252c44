name,figure,value
guimbard_drc,bench_line_cycles,1024
guimbard_drc,cell_area_um2,4039.74
guimbard_drc,core_area_um2,78428.7
guimbard_drc,die_area_um2,79676.8
guimbard_drc,excepted_endpoints,1047
guimbard_drc,exceptions,24
guimbard_drc,hold_slack_ns,0.005404
guimbard_drc,max_delays_ns,11
guimbard_drc,period_ns,1
guimbard_drc,power_mw,47.8473
guimbard_drc,setup_slack_ns,0.181796
guimbard_drc,synth_cells,22414
guimbard_drc,timed_endpoints,28866
guimbard_drc,wire_length_um,546797
guimbard_drc_fast,bench_line_cycles,1024
guimbard_drc_fast,cell_area_um2,4039.74
guimbard_drc_fast,core_area_um2,78428.7
guimbard_drc_fast,die_area_um2,79676.8
guimbard_drc_fast,excepted_endpoints,1047
guimbard_drc_fast,exceptions,24
guimbard_drc_fast,hold_slack_ns,0.005404
guimbard_drc_fast,max_delays_ns,10.833
guimbard_drc_fast,period_ns,0.833
guimbard_drc_fast,power_mw,48.0388
guimbard_drc_fast,setup_slack_ns,0.014796
guimbard_drc_fast,synth_cells,22414
guimbard_drc_fast,timed_endpoints,28866
guimbard_drc_fast,wire_length_um,546797
