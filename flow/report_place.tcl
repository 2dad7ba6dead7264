# PLACED TIMING AND CONGESTION
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt

report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $report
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
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose
