name,figure,value
vgm_part,bench_latency_cycles,16
vgm_part,bench_sample_interval_cycles,2
vgm_part,bench_virus_end_ns,433856
vgm_part,bench_virus_start_ns,417497
vgm_part,cell_area_um2,262818
vgm_part,core_area_um2,1.01883e+06
vgm_part,die_area_um2,1.04823e+06
vgm_part,excepted_endpoints,0
vgm_part,exceptions,3
vgm_part,hold_slack_ns,0.067678
vgm_part,period_ns,7.518
vgm_part,power_mw,21.4095
vgm_part,setup_slack_ns,1.03389
vgm_part,synth_cells,15288
vgm_part,timed_endpoints,11145
vgm_part,wire_length_um,1.12601e+06
vgm_part-eco,bench_latency_cycles,16
vgm_part-eco,bench_sample_interval_cycles,2
vgm_part-eco,bench_virus_end_ns,433789
vgm_part-eco,bench_virus_start_ns,417437
vgm_part-eco,cell_area_um2,267506
vgm_part-eco,core_area_um2,1.01883e+06
vgm_part-eco,die_area_um2,1.04823e+06
vgm_part-eco,excepted_endpoints,0
vgm_part-eco,exceptions,3
vgm_part-eco,hold_slack_ns,0.107517
vgm_part-eco,period_ns,7.518
vgm_part-eco,power_mw,20.9121
vgm_part-eco,setup_slack_ns,0.310993
vgm_part-eco,synth_cells,15059
vgm_part-eco,timed_endpoints,11145
vgm_part-eco,wire_length_um,1.09007e+06
vgm_part_150,bench_latency_cycles,16
vgm_part_150,bench_sample_interval_cycles,2
vgm_part_150,bench_virus_end_ns,384688
vgm_part_150,bench_virus_start_ns,370183
vgm_part_150,cell_area_um2,262818
vgm_part_150,core_area_um2,1.01883e+06
vgm_part_150,die_area_um2,1.04823e+06
vgm_part_150,excepted_endpoints,0
vgm_part_150,exceptions,3
vgm_part_150,hold_slack_ns,0.067678
vgm_part_150,period_ns,6.666
vgm_part_150,power_mw,24.1435
vgm_part_150,setup_slack_ns,0.181887
vgm_part_150,synth_cells,15288
vgm_part_150,timed_endpoints,11145
vgm_part_150,wire_length_um,1.12601e+06
vgm_top,bench_latency_cycles,16
vgm_top,bench_sample_interval_cycles,2
vgm_top,bench_virus_end_ns,433856
vgm_top,bench_virus_start_ns,417497
vgm_top,cell_area_um2,228195
vgm_top,core_area_um2,6.41189e+06
vgm_top,die_area_um2,6.98562e+06
vgm_top,excepted_endpoints,16
vgm_top,exceptions,10
vgm_top,hold_slack_ns,0.109595
vgm_top,max_delays_ns,22.554
vgm_top,period_ns,7.518
vgm_top,power_mw,101.643
vgm_top,setup_slack_ns,0.982684
vgm_top,synth_cells,4654
vgm_top,timed_endpoints,16593
vgm_top,wire_length_um,2.43269e+06
vgm_top-eco,bench_latency_cycles,16
vgm_top-eco,bench_sample_interval_cycles,2
vgm_top-eco,bench_virus_end_ns,433789
vgm_top-eco,bench_virus_start_ns,417437
vgm_top-eco,cell_area_um2,231213
vgm_top-eco,core_area_um2,6.41189e+06
vgm_top-eco,die_area_um2,6.98562e+06
vgm_top-eco,excepted_endpoints,18
vgm_top-eco,exceptions,10
vgm_top-eco,hold_slack_ns,0.1133
vgm_top-eco,max_delays_ns,22.554
vgm_top-eco,period_ns,7.518
vgm_top-eco,power_mw,100.172
vgm_top-eco,setup_slack_ns,0.099283
vgm_top-eco,synth_cells,4681
vgm_top-eco,timed_endpoints,16585
vgm_top-eco,wire_length_um,2.35826e+06
vgm_top_150,bench_latency_cycles,16
vgm_top_150,bench_sample_interval_cycles,2
vgm_top_150,bench_virus_end_ns,384688
vgm_top_150,bench_virus_start_ns,370183
vgm_top_150,cell_area_um2,228195
vgm_top_150,core_area_um2,6.41189e+06
vgm_top_150,die_area_um2,6.98562e+06
vgm_top_150,excepted_endpoints,16
vgm_top_150,exceptions,10
vgm_top_150,hold_slack_ns,0.109595
vgm_top_150,max_delays_ns,19.998
vgm_top_150,period_ns,6.666
vgm_top_150,power_mw,114.621
vgm_top_150,setup_slack_ns,0.130684
vgm_top_150,synth_cells,4654
vgm_top_150,timed_endpoints,16593
vgm_top_150,wire_length_um,2.43269e+06
vgm_top_eco,bench_latency_cycles,16
vgm_top_eco,bench_sample_interval_cycles,2
vgm_top_eco,bench_virus_end_ns,433789
vgm_top_eco,bench_virus_start_ns,417437
vgm_top_eco,cell_area_um2,229226
vgm_top_eco,core_area_um2,6.41189e+06
vgm_top_eco,die_area_um2,6.98562e+06
vgm_top_eco,excepted_endpoints,18
vgm_top_eco,exceptions,10
vgm_top_eco,hold_slack_ns,0.111029
vgm_top_eco,max_delays_ns,22.554
vgm_top_eco,period_ns,7.518
vgm_top_eco,power_mw,101.97
vgm_top_eco,setup_slack_ns,0.91125
vgm_top_eco,synth_cells,4657
vgm_top_eco,timed_endpoints,16588
vgm_top_eco,wire_length_um,2.40735e+06
vgm_top_eco_150,bench_latency_cycles,16
vgm_top_eco_150,bench_sample_interval_cycles,2
vgm_top_eco_150,bench_virus_end_ns,384628
vgm_top_eco_150,bench_virus_start_ns,370130
vgm_top_eco_150,cell_area_um2,229226
vgm_top_eco_150,core_area_um2,6.41189e+06
vgm_top_eco_150,die_area_um2,6.98562e+06
vgm_top_eco_150,excepted_endpoints,18
vgm_top_eco_150,exceptions,10
vgm_top_eco_150,hold_slack_ns,0.111029
vgm_top_eco_150,max_delays_ns,19.998
vgm_top_eco_150,period_ns,6.666
vgm_top_eco_150,power_mw,114.996
vgm_top_eco_150,setup_slack_ns,0.05925
vgm_top_eco_150,synth_cells,4657
vgm_top_eco_150,timed_endpoints,16588
vgm_top_eco_150,wire_length_um,2.40735e+06
vgm_top_w512,bench_latency_cycles,16
vgm_top_w512,bench_sample_interval_cycles,2
vgm_top_w512,bench_virus_end_ns,441555
vgm_top_w512,bench_virus_start_ns,425196
vgm_top_w512,cell_area_um2,228204
vgm_top_w512,core_area_um2,6.67145e+06
vgm_top_w512,die_area_um2,7.26694e+06
vgm_top_w512,excepted_endpoints,16
vgm_top_w512,exceptions,10
vgm_top_w512,hold_slack_ns,0.110179
vgm_top_w512,max_delays_ns,22.554
vgm_top_w512,period_ns,7.518
vgm_top_w512,power_mw,103.711
vgm_top_w512,setup_slack_ns,0.144589
vgm_top_w512,synth_cells,4735
vgm_top_w512,timed_endpoints,16707
vgm_top_w512,wire_length_um,2.67422e+06
