# Timing repair on the built tree, at SS and FF

# Port delays now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(RXEQ_SDC)
set_wire_rc -clock -layer M6
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Supply pins of the repair buffers
global_connect
