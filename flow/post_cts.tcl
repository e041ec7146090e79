# Timing repair once the clock tree is built

# Port budgets count from the tree's mean arrival, which exists only now, so
# the constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(GAVARNIE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
