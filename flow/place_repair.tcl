# Timing repair after detailed placement

# Repair setup at both corners on placement wires; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
