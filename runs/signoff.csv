name,figure,value
czc,bench_pixels_per_cycle,0.9994
czc,cell_area_um2,8919.99
czc,core_area_um2,32108.7
czc,die_area_um2,32950.8
czc,excepted_endpoints,5592
czc,exceptions,14
czc,hold_slack_ns,-0.018472
czc,max_delays_ns,1
czc,period_ns,1
czc,power_mw,45.853
czc,setup_slack_ns,-0.007707
czc,synth_cells,51633
czc,timed_endpoints,45029
czc,wire_length_um,347749
