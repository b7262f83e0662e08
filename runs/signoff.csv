name,figure,value
barrow_acq,bench_capture_cycles,5199
barrow_acq,cell_area_um2,651385
barrow_acq,core_area_um2,3.39443e+06
barrow_acq,die_area_um2,3.50255e+06
barrow_acq,excepted_endpoints,490
barrow_acq,exceptions,39
barrow_acq,hold_slack_ns,0.093261
barrow_acq,max_delays_ns,53.333
barrow_acq,period_ns,13.333
barrow_acq,power_mw,80.5135
barrow_acq,setup_slack_ns,0.359643
barrow_acq,synth_cells,36065
barrow_acq,timed_endpoints,63296
barrow_acq,wire_length_um,2.01019e+06
