name,figure,value
barrow_acq,bench_capture_cycles,5199
barrow_acq,cell_area_um2,643842
barrow_acq,core_area_um2,3.36235e+06
barrow_acq,die_area_um2,3.45859e+06
barrow_acq,excepted_endpoints,490
barrow_acq,exceptions,39
barrow_acq,hold_slack_ns,0.101589
barrow_acq,max_delays_ns,53.333
barrow_acq,period_ns,13.333
barrow_acq,power_mw,80.6933
barrow_acq,setup_slack_ns,0.210152
barrow_acq,synth_cells,36051
barrow_acq,timed_endpoints,63306
barrow_acq,wire_length_um,1.91799e+06
