name,figure,value
czc,bench_pixels_per_cycle,0.9994
czc,cell_area_um2,9059.21
czc,core_area_um2,32108.7
czc,die_area_um2,32950.8
czc,die_aspect,2.21239
czc,excepted_endpoints,5592
czc,exceptions,14
czc,hold_slack_ns,0.006679
czc,max_delays_ns,1
czc,period_ns,1
czc,power_mw,45.8491
czc,setup_slack_ns,0.00623
czc,synth_cells,51633
czc,timed_endpoints,45029
czc,wire_length_um,349702
