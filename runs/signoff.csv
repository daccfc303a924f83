name,figure,value
ackdet_antenna,bench_cycles,216042
ackdet_antenna,bench_fingers_carried,1024
ackdet_antenna,bench_lane_occupancy_pct,68.4
ackdet_antenna,cell_area_um2,393195
ackdet_antenna,core_area_um2,1.34862e+06
ackdet_antenna,die_area_um2,1.36895e+06
ackdet_antenna,excepted_endpoints,394
ackdet_antenna,exceptions,13
ackdet_antenna,hold_slack_ns,0.03197
ackdet_antenna,max_delays_ns,63.39
ackdet_antenna,period_ns,8.695
ackdet_antenna,power_mw,33.7174
ackdet_antenna,setup_slack_ns,0.83511
ackdet_antenna,synth_cells,20880
ackdet_antenna,timed_endpoints,13956
ackdet_antenna,wire_length_um,1.12589e+06
