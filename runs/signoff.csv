name,figure,value
czc,bench_pixels_per_cycle,0.9994
czc,cell_area_um2,8236.24
czc,core_area_um2,32108.7
czc,die_area_um2,32950.8
czc,die_aspect,2.21239
czc,excepted_endpoints,5600
czc,exceptions,14
czc,hold_slack_ns,0.001245
czc,max_delays_ns,1
czc,period_ns,1
czc,power_mw,42.7458
czc,setup_slack_ns,0.045789
czc,synth_cells,51630
czc,timed_endpoints,45225
czc,wire_length_um,353469
czc_eco1,bench_pixels_per_cycle,0.9994
czc_eco1,cell_area_um2,8151.27
czc_eco1,core_area_um2,32108.7
czc_eco1,die_area_um2,32950.8
czc_eco1,die_aspect,2.21239
czc_eco1,excepted_endpoints,5600
czc_eco1,exceptions,14
czc_eco1,hold_slack_ns,0.005877
czc_eco1,max_delays_ns,1
czc_eco1,period_ns,1
czc_eco1,power_mw,42.3183
czc_eco1,setup_slack_ns,0.018268
czc_eco1,synth_cells,51630
czc_eco1,timed_endpoints,45033
czc_eco1,wire_length_um,351299
czc_eco2,bench_pixels_per_cycle,0.9994
czc_eco2,cell_area_um2,8236.24
czc_eco2,core_area_um2,32108.7
czc_eco2,die_area_um2,32950.8
czc_eco2,die_aspect,2.21239
czc_eco2,excepted_endpoints,5608
czc_eco2,exceptions,14
czc_eco2,hold_slack_ns,0.001245
czc_eco2,max_delays_ns,1
czc_eco2,period_ns,1
czc_eco2,power_mw,42.7577
czc_eco2,setup_slack_ns,0.045778
czc_eco2,synth_cells,51630
czc_eco2,timed_endpoints,45231
czc_eco2,wire_length_um,353628
czc_eco3,bench_pixels_per_cycle,0.9994
czc_eco3,cell_area_um2,8236.24
czc_eco3,core_area_um2,32108.7
czc_eco3,die_area_um2,32950.8
czc_eco3,die_aspect,2.21239
czc_eco3,excepted_endpoints,5725
czc_eco3,exceptions,15
czc_eco3,hold_slack_ns,0.001245
czc_eco3,max_delays_ns,1
czc_eco3,period_ns,1
czc_eco3,power_mw,42.7578
czc_eco3,setup_slack_ns,0.045778
czc_eco3,synth_cells,51511
czc_eco3,timed_endpoints,45231
czc_eco3,wire_length_um,353760
