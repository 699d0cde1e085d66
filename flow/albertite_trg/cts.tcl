# albertite_trg clock tree

# The kit's fanout limit of 8 binds the tree too
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
set_propagated_clock [all_clocks]

# Port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
flow_constraints

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
