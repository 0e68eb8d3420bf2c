# Setup repair on placement parasitics, ahead of legalization: the stock flow
# repairs setup only before placement and after the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
