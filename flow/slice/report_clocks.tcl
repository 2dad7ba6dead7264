# CLOCK ARRIVAL AT THE PARTITIONS
# The latest arrival is read at the slow corner and the earliest at the fast one. A partition's
# registers see its pin's arrival plus the insertion delay of its own tree, which its views give
# as the clock tree path; the report adds that to compare them with the top's registers.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(REPORT_STEM)
load_design $stem.odb $stem.sdc
set_propagated_clock [all_clocks]
switch -glob $stem {
    5_1_* {estimate_parasitics -global_routing}
    5_* - 6_* {extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)}
    default {estimate_parasitics -placement}
}
set handle [open $::env(REPORT_OUT) w]

foreach clock {core_clk mesh_clk apb_clk} {
    set registers {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
        set cell [get_property [get_property $pin instance] liberty_cell]
        if {![string match ide_* [get_property $cell name]]} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    set count [llength $registers]
    set sorted [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / $count}]
    puts $handle [format "%s: %d register clock pins, slow corner arrival %.1f to %.1f ps, mean %.1f ps" \
        $clock $count [lindex $sorted 0] [lindex $sorted end] $mean]
    foreach scene {slow fast} {
        with_output_to_variable text {report_clock_latency -include_internal_latency -clock $clock -scenes $scene -digits 1}
        puts $handle "$scene corner:\n$text"
    }
    set ::clock_mean($clock) $mean
}

# PARTITION AND MACRO CLOCK PINS
# A partition's insertion delay is its slow view's clock tree path at the slew that its pin sees.
proc tree_path {cell slew} {
    foreach file $::env(SLOW_LIB_FILES) {
        if {[file tail $file] ne "${cell}_slow.lib"} {
            continue
        }
        set text [read [open $file]]
        set at [string first "timing_type : max_clock_tree_path;" $text]
        regexp -start $at {cell_rise\((\w+)\)} $text -> template
        regexp -start $at {values\("([^"]*)"\)} $text -> values
        set at [string first "lu_table_template($template)" $text]
        regexp -start $at {index_1\("([^"]*)"\)} $text -> index
        set index [split $index ,]
        set values [split $values ,]
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
        set low [lindex $index [expr {$i - 1}]]
        set high [lindex $index $i]
        set share [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
        return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
    }
    return 0.0
}

puts $handle "\nslow corner, ps: arrival at the pin, its slew, the partition's insertion delay, their sum and that less the top's mean"
puts $handle [format "%-70s %8s %6s %9s %8s %9s %9s" "clock pin" "arrival" "slew" "insertion" "sum" "to mean" "fast min"]
set pins [concat [get_pins -quiet -hierarchical */core_clk] [get_pins -quiet -hierarchical */wclk] \
    [get_pins -quiet -hierarchical */rclk]]
foreach pin $pins {
    set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
    set latest [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set insertion [expr {[string match ide_* $cell] ? [tree_path $cell $slew] : 0.0}]
    set sum [expr {$latest + $insertion}]
    puts $handle [format "%-70s %8.1f %6.1f %9.1f %8.1f %9.1f %9.1f" [get_full_name $pin] $latest $slew $insertion \
        $sum [expr {$sum - $::clock_mean(core_clk)}] [get_property $pin arrival_min_rise]]
}
close $handle
