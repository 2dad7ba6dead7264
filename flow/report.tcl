# TIMING AND CONGESTION OF A STEP
# REPORT_STEP is place or cts; after the tree the clocks are propagated.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(REPORT_STEP)
set stem [dict get {place 3_place cts 4_cts} $step]
load_design $stem.odb $stem.sdc
if {$step eq "cts"} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/${stem}_timing.rpt

report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $report
if {$step eq "cts"} {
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

# congestion, from a global route that is allowed to overflow
file delete -force $::env(REPORTS_DIR)/${stem}_congestion.rpt
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt -verbose
# the router writes the report only where it finds congestion
if {![file exists $::env(REPORTS_DIR)/${stem}_congestion.rpt]} {
    set handle [open $::env(REPORTS_DIR)/${stem}_congestion.rpt w]
    puts $handle "no congestion"
    close $handle
}
