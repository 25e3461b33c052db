name,figure,value
vgm_part,bench_latency_cycles,16
vgm_part,bench_sample_interval_cycles,2
vgm_part,bench_virus_end_ns,433789
vgm_part,bench_virus_start_ns,417437
vgm_part,cell_area_um2,268656
vgm_part,core_area_um2,1.01883e+06
vgm_part,die_area_um2,1.04823e+06
vgm_part,excepted_endpoints,0
vgm_part,exceptions,3
vgm_part,hold_slack_ns,0.071092
vgm_part,period_ns,7.518
vgm_part,power_mw,21.6831
vgm_part,setup_slack_ns,0.4349
vgm_part,synth_cells,15033
vgm_part,timed_endpoints,11121
vgm_part,wire_length_um,1.13884e+06
vgm_top,cell_area_um2,229090
vgm_top,core_area_um2,6.16119e+06
vgm_top,die_area_um2,6.728e+06
vgm_top,hold_slack_ns,0.009071
vgm_top,period_ns,7.518
vgm_top,power_mw,48.1013
vgm_top,setup_slack_ns,0.291822
vgm_top,wire_length_um,2.44719e+06
