name,figure,value
barrow_acq,bench_capture_cycles,5199
barrow_acq,cell_area_um2,639839
barrow_acq,core_area_um2,3.36304e+06
barrow_acq,die_area_um2,3.45929e+06
barrow_acq,excepted_endpoints,486
barrow_acq,exceptions,39
barrow_acq,hold_slack_ns,0.107391
barrow_acq,max_delays_ns,53.333
barrow_acq,period_ns,13.333
barrow_acq,power_mw,79.758
barrow_acq,setup_slack_ns,0.261533
barrow_acq,synth_cells,36096
barrow_acq,timed_endpoints,63294
barrow_acq,wire_length_um,1.90141e+06
