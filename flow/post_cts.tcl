# Timing repair once the tree is built

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(OPALEYE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
