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
barrow_acq_eco,bench_capture_cycles,5199
barrow_acq_eco,cell_area_um2,645866
barrow_acq_eco,core_area_um2,3.36235e+06
barrow_acq_eco,die_area_um2,3.45859e+06
barrow_acq_eco,excepted_endpoints,506
barrow_acq_eco,exceptions,39
barrow_acq_eco,hold_slack_ns,0.100156
barrow_acq_eco,max_delays_ns,53.333
barrow_acq_eco,period_ns,13.333
barrow_acq_eco,power_mw,80.7896
barrow_acq_eco,setup_slack_ns,0.210091
barrow_acq_eco,synth_cells,36056
barrow_acq_eco,timed_endpoints,63466
barrow_acq_eco,wire_length_um,1.95212e+06
barrow_acq_eco2,bench_capture_cycles,5199
barrow_acq_eco2,cell_area_um2,646122
barrow_acq_eco2,core_area_um2,3.36235e+06
barrow_acq_eco2,die_area_um2,3.45859e+06
barrow_acq_eco2,excepted_endpoints,522
barrow_acq_eco2,exceptions,39
barrow_acq_eco2,hold_slack_ns,0.100156
barrow_acq_eco2,max_delays_ns,53.333
barrow_acq_eco2,period_ns,13.333
barrow_acq_eco2,power_mw,80.8063
barrow_acq_eco2,setup_slack_ns,0.210406
barrow_acq_eco2,synth_cells,36308
barrow_acq_eco2,timed_endpoints,63490
barrow_acq_eco2,wire_length_um,1.95587e+06
barrow_acq_rel14,bench_capture_cycles,5199
barrow_acq_rel14,cell_area_um2,646177
barrow_acq_rel14,core_area_um2,3.36373e+06
barrow_acq_rel14,die_area_um2,3.45999e+06
barrow_acq_rel14,excepted_endpoints,526
barrow_acq_rel14,exceptions,39
barrow_acq_rel14,hold_slack_ns,0.100085
barrow_acq_rel14,max_delays_ns,53.333
barrow_acq_rel14,period_ns,13.333
barrow_acq_rel14,power_mw,80.8265
barrow_acq_rel14,setup_slack_ns,0.209239
barrow_acq_rel14,synth_cells,36439
barrow_acq_rel14,timed_endpoints,63558
barrow_acq_rel14,wire_length_um,1.93155e+06
barrow_acq_rel15,bench_capture_cycles,5199
barrow_acq_rel15,cell_area_um2,648022
barrow_acq_rel15,core_area_um2,3.36373e+06
barrow_acq_rel15,die_area_um2,3.45999e+06
barrow_acq_rel15,excepted_endpoints,532
barrow_acq_rel15,exceptions,39
barrow_acq_rel15,hold_slack_ns,0.09506
barrow_acq_rel15,max_delays_ns,53.333
barrow_acq_rel15,period_ns,13.333
barrow_acq_rel15,power_mw,81.2872
barrow_acq_rel15,setup_slack_ns,0.113983
barrow_acq_rel15,synth_cells,36394
barrow_acq_rel15,timed_endpoints,63616
barrow_acq_rel15,wire_length_um,1.9022e+06
barrow_acq_rel16,bench_capture_cycles,5199
barrow_acq_rel16,cell_area_um2,644924
barrow_acq_rel16,core_area_um2,3.36373e+06
barrow_acq_rel16,die_area_um2,3.45999e+06
barrow_acq_rel16,excepted_endpoints,534
barrow_acq_rel16,exceptions,39
barrow_acq_rel16,hold_slack_ns,0.102925
barrow_acq_rel16,max_delays_ns,53.333
barrow_acq_rel16,period_ns,13.333
barrow_acq_rel16,power_mw,80.748
barrow_acq_rel16,setup_slack_ns,0.367111
barrow_acq_rel16,synth_cells,36344
barrow_acq_rel16,timed_endpoints,63645
barrow_acq_rel16,wire_length_um,1.88808e+06
