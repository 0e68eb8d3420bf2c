# After detailed placement: setup repair at the placed wire lengths
#
# The flow repairs setup only after the tree, while the placed top is already
# held to its slack at SS. So the placed design is repaired here as well, and
# the cells that this adds are legalized in their fences.

estimate_parasitics -placement
report_wns
repair_timing_helper -setup

source [file join [file dirname [info script]] top_fence_members.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns

# Supply pins of the cells added since the grid was built
global_connect
