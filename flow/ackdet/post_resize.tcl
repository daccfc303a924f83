# test_mode reaches every partition, and repair passes over a net that case analysis holds, so it is repaired
# again here with the mode free
unset_case_analysis [get_ports test_mode]
repair_design_helper
global_connect
