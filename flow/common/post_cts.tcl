# Port budgets count from the tree's mean arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
repair_timing_helper
detailed_placement
