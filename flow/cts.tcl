# AFTER THE CLOCK TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now: the
# constraints are read again with the tree built, then timing is repaired and the cells legalized.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
