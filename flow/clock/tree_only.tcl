# AFTER THE CLOCK TREE, BEFORE REPAIR (measurement only)
# Reads the constraints again with the tree built, as flow/cts.tcl does, and stops there, so that
# flow/clock/hold_paths.tcl times the tree as built, before any hold buffer is added.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
