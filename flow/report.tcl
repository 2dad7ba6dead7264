# TIMING AND CONGESTION OF A STEP
# REPORT_STEP is place, cts, grt, route, eco or final. After the tree the clocks are propagated.
# Parasitics are estimated from the placement up to the tree, from the global routes at grt, and
# extracted from the wires once they are routed.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(REPORT_STEP)
set stem [dict get {place 3_place cts 4_cts grt 5_1_grt route 5_2_route eco 5_route final 6_final} $step]
set constraints [dict get {place 3_place cts 4_cts grt 5_1_grt route 5_1_grt eco 5_route final 6_final} $step]
load_design $stem.odb $constraints.sdc
if {$step ne "place"} {
    set_propagated_clock [all_clocks]
}
set routed [expr {$step in {route eco final}}]
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {$step eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/${stem}_timing.rpt

report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $report
if {$step ne "place"} {
    report_clock_skew >> $report
}
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable total {report_tns -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
with_output_to_variable area {report_design_area}
set handle [open $report a]
puts $handle "SUMMARY"
puts $handle "setup $setup"
puts $handle "tns $total"
puts $handle "hold $hold"
puts $handle "area $area"
close $handle

# congestion up to global routing, from a global route that is allowed to overflow; the router's
# own count of violations once the wires are routed
set congestion $::env(REPORTS_DIR)/${stem}_congestion.rpt
file delete -force $congestion
if {$routed} {
    detailed_route -check_only -output_drc $congestion
    set violations 0
    if {[file exists $congestion]} {
        set handle [open $congestion]
        set violations [regexp -all -line {^violation type} [read $handle]]
        close $handle
    } else {
        set handle [open $congestion w]
        puts $handle "no violations"
        close $handle
    }
    set handle [open $report a]
    puts $handle "router violations $violations"
    close $handle
    exit
}
global_route -allow_congestion -congestion_report_file $congestion -verbose
# the router writes the report only where it finds congestion
if {![file exists $congestion]} {
    set handle [open $congestion w]
    puts $handle "no congestion"
    close $handle
}
