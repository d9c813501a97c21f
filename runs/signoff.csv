name,figure,value
barwon_bdm,bench_capacity_msps,115.31
barwon_bdm,bench_cycles,19548
barwon_bdm,cell_area_um2,895276
barwon_bdm,core_area_um2,6.33581e+06
barwon_bdm,die_area_um2,6.44094e+06
barwon_bdm,die_aspect,1.49566
barwon_bdm,excepted_endpoints,260
barwon_bdm,exceptions,26
barwon_bdm,hold_slack_ns,0.045285
barwon_bdm,max_delays_ns,6
barwon_bdm,period_ns,12
barwon_bdm,power_mw,205.811
barwon_bdm,setup_slack_ns,0.121062
barwon_bdm,synth_cells,102724
barwon_bdm,timed_endpoints,66175
barwon_bdm,wire_length_um,5.26823e+06
