# TIMING ECO ON THE ROUTED DATABASE
# The misses that detailed routing leaves are repaired on extracted parasitics, and the touched
# nets are routed again. The rows are filled only afterwards, so that the repair has room to place
# its cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ECO_SETUP_MARGIN, where a level sets it, is setup slack kept in hand for sign-off's own extraction.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
