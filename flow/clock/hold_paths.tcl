# HOLD PATHS OF A STEP
# Writes the HOLD_PATH_COUNT worst hold endpoints of each path group of one step at the fast
# corner, each with its launch and capture clock paths expanded pin by pin, for
# flow/clock/hold_paths.py. The step's parasitics are taken as flow/report.tcl takes them.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(REPORT_STEP)
set stem [dict get {cts 4_cts grt 5_1_grt route 5_2_route eco 5_route final 6_final} $step]
set constraints [dict get {cts 4_cts grt 5_1_grt route 5_1_grt eco 5_route final 6_final} $step]
load_design $stem.odb $constraints.sdc
set_propagated_clock [all_clocks]
if {$step in {route eco final}} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {$step eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set count [expr {[info exists ::env(HOLD_PATH_COUNT)] ? $::env(HOLD_PATH_COUNT) : 20}]
report_checks -path_delay min -scenes fast -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -digits 2 > $::env(HOLD_PATHS_OUT)
