# HAND-OFF CONSTRAINTS
# One mode a session at SS, read as the sign-off run reads it: parasitics first, the tree marked
# as built, then the SDC and propagated clocks. The level's own SDC then counts each port delay
# from the register that the sign-off helper picks, and write_sdc keeps that register's clock pin
# as the reference pin, so the written file needs neither the helper nor this session.
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

set ::clock_tree_built 1
puts "CONSTRAINTS BEGIN"
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
puts "CONSTRAINTS END"
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Once an SDC has asked for an arrival, a later set_load reaches the timer only through the
# parasitics read again.
read_spef $::env(SDC_SPEF)

if {[info exists ::env(SDC_OUT)]} {
    write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
}

# WORST SLACK
# Overall and in each path group, in ps
foreach side {max min} {
    puts [format "WORST %s {all} %.4f" $side [sta::worst_slack -$side]]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
        puts [format "WORST %s {%s} %.4f" $side [$end path_group] [get_property $end slack]]
    }
}
