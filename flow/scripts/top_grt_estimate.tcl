# Setup and hold of the globally routed top on the router's own estimate, for
# the correlation against sign-off's extraction of the routed top
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
