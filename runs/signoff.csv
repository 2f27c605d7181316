name,figure,value
czc,bench_pixels_per_cycle,0.9994
czc,cell_area_um2,8137.42
czc,core_area_um2,32108.7
czc,die_area_um2,32950.8
czc,die_aspect,2.21239
czc,excepted_endpoints,5592
czc,exceptions,14
czc,hold_slack_ns,0.005876
czc,max_delays_ns,1
czc,period_ns,1
czc,power_mw,42.3181
czc,setup_slack_ns,0.018111
czc,synth_cells,51503
czc,timed_endpoints,45017
czc,wire_length_um,348713
