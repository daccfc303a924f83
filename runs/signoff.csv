name,figure,value
ackdet,bench_cycles,216042
ackdet,bench_fingers_carried,1024
ackdet,bench_lane_occupancy_pct,68.4
ackdet,cell_area_um2,794457
ackdet,core_area_um2,7.54555e+06
ackdet,die_area_um2,7.61358e+06
ackdet,excepted_endpoints,26
ackdet,exceptions,10
ackdet,hold_slack_ns,0.075283
ackdet,max_delays_ns,8.695
ackdet,period_ns,8.695
ackdet,power_mw,125.719
ackdet,setup_slack_ns,0.587472
ackdet,synth_cells,19484
ackdet,timed_endpoints,28509
ackdet,wire_length_um,2.39507e+06
ackdet_antenna,bench_cycles,216042
ackdet_antenna,bench_fingers_carried,1024
ackdet_antenna,bench_lane_occupancy_pct,68.4
ackdet_antenna,cell_area_um2,384341
ackdet_antenna,core_area_um2,1.28704e+06
ackdet_antenna,die_area_um2,1.30701e+06
ackdet_antenna,excepted_endpoints,394
ackdet_antenna,exceptions,13
ackdet_antenna,hold_slack_ns,0.030554
ackdet_antenna,max_delays_ns,64.29
ackdet_antenna,period_ns,8.695
ackdet_antenna,power_mw,24.3161
ackdet_antenna,setup_slack_ns,1.46209
ackdet_antenna,synth_cells,17286
ackdet_antenna,timed_endpoints,14103
ackdet_antenna,wire_length_um,947143
