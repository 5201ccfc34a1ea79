# Port budgets count from the mean clock arrival, which exists only now: read the
# constraints again with the tree built, then repair timing.
set ::clock_tree_built 1
source $::env(MARFIK_SDC)
estimate_parasitics -placement
repair_timing_helper -setup_margin $::env(MARFIK_CTS_SETUP_MARGIN)
detailed_placement
check_placement -verbose
