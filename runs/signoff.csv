name,figure,value
ackdet,bench_cycles,216042
ackdet,bench_fingers_carried,1024
ackdet,bench_lane_occupancy_pct,68.4
ackdet,cell_area_um2,808103
ackdet,core_area_um2,7.57857e+06
ackdet,die_area_um2,7.64683e+06
ackdet,excepted_endpoints,24
ackdet,exceptions,10
ackdet,hold_slack_ns,0.1171
ackdet,max_delays_ns,8.695
ackdet,period_ns,8.695
ackdet,power_mw,126.354
ackdet,setup_slack_ns,0.233802
ackdet,synth_cells,19484
ackdet,timed_endpoints,28508
ackdet,wire_length_um,2.41278e+06
ackdet_antenna,bench_cycles,216042
ackdet_antenna,bench_fingers_carried,1024
ackdet_antenna,bench_lane_occupancy_pct,68.4
ackdet_antenna,cell_area_um2,383052
ackdet_antenna,core_area_um2,1.2932e+06
ackdet_antenna,die_area_um2,1.3132e+06
ackdet_antenna,excepted_endpoints,394
ackdet_antenna,exceptions,13
ackdet_antenna,hold_slack_ns,0.06993
ackdet_antenna,max_delays_ns,64.29
ackdet_antenna,period_ns,8.695
ackdet_antenna,power_mw,24.0139
ackdet_antenna,setup_slack_ns,1.27574
ackdet_antenna,synth_cells,17664
ackdet_antenna,timed_endpoints,14106
ackdet_antenna,wire_length_um,954383
