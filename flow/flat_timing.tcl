# FLAT TIMING OF THE SLICE
# Each level's netlist is the one that its sign-off run wrote from the layout that it extracted, so
# that the parasitics' net names match. The partitions' netlists define their modules, so the top
# links them as hierarchy, and each instance reads its partition's parasitics under its own path.
set started [clock milliseconds]
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set top_folder $::env(FLAT_TOP_OUT)
set partitions $::env(FLAT_PARTITIONS)
set paths_per_group $::env(FLAT_PATHS)

foreach folder [concat $top_folder [dict values $partitions]] {
    foreach file [list $folder/layout/final.v $folder/parasitics/$corner.spef] {
        if {![file isfile $file]} {
            error "missing input $file"
        }
    }
}

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
dict for {module folder} $partitions {
    read_verilog $folder/layout/final.v
}
read_verilog $top_folder/layout/final.v

set report [open $::env(FLAT_REPORT) w]
puts $report "FLAT $top CORNER $corner"
puts $report "NETLIST $top $top_folder/layout/final.v"
puts $report "PARASITICS $top $top_folder/parasitics/$corner.spef"
dict for {module folder} $partitions {
    puts $report "NETLIST $module $folder/layout/final.v"
    puts $report "PARASITICS $module $folder/parasitics/$corner.spef"
}
with_output_to_variable units {report_units}
regexp -line {^\s*time\s+(\S+)} $units -> time_unit
puts $report "UNITS time $time_unit"

# Partition instance that holds a pin or cell, else the top
proc level_of {name} {
    foreach instance $::instances {
        if {[string first $instance/ $name] == 0} {
            return $instance
        }
    }
    return top
}

# Input pin that the clock reaches
proc clocked_input {pin clock} {
    if {[get_property $pin direction] ne "input"} {
        return 0
    }
    expr {$clock in [lmap found [get_property $pin clocks] {get_name $found}]}
}

# A property's number, or empty where the pin is not timed (INF)
proc timed {object property} {
    set value [get_property $object $property]
    if {[string is double -strict $value] && abs($value) < 1e20} {
        return $value
    }
    return ""
}

foreach mode $::env(FLAT_MODES) {
    set start [clock milliseconds]

    # Linking again drops the previous mode's constraints and parasitics.
    link_design $top
    set ::instances {}
    dict for {module folder} $partitions {
        set found [get_cells -quiet -filter "ref_name == $module"]
        if {![llength $found]} {
            error "$top holds no instance of $module"
        }
        foreach instance $found {
            lappend ::instances [get_full_name $instance]
            read_spef -path [get_full_name $instance] $folder/parasitics/$corner.spef
        }
    }
    read_spef $top_folder/parasitics/$corner.spef

    # CONSTRAINTS
    # The top's constraints set the clocks, their uncertainties and the 5% derates. Port delays
    # count from the mean arrival at the registers, which here includes the partitions' registers.
    set ::clock_tree_built 1
    foreach sdc $::env(FLAT_SDC_$mode) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # The partitions' memories have typical views only, so they get the 10% derate of a single-view
    # cell, as in each partition's own constraints; the top's constraints name only the top's.
    foreach macro $::env(FLAT_SINGLE_VIEW) {
        set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
        set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
    }

    # Port loads from the constraints count only once the top's parasitics are read again.
    read_spef $top_folder/parasitics/$corner.spef
    write_sdc [file rootname $::env(FLAT_REPORT)]_$mode.sdc

    puts $report "MODE $mode CORNER $corner"
    puts $report "SDC $::env(FLAT_SDC_$mode)"
    puts $report "WRITTEN [file rootname $::env(FLAT_REPORT)]_$mode.sdc"

    # HIERARCHY
    # Registers under each partition instance show that the link went down into it.
    set registers [dict create top 0]
    foreach instance $::instances {
        dict set registers $instance 0
    }
    foreach cell [all_registers -cells] {
        dict incr registers [level_of [get_full_name $cell]]
    }
    dict for {level count} $registers {
        puts $report "REGISTERS $level $count"
    }

    # ANNOTATION
    # Drivers without parasitics are allowed only where their net has no load: open outputs of
    # adder cells and unread inputs.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set kind ""
    set unannotated 0
    set loaded 0
    set partial 0
    foreach line [split $text \n] {
        if {[regexp {Found (\d+) unannotated drivers} $line -> unannotated]} {
            set kind whole
        } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
            set kind partial
        } elseif {$kind eq "whole" && [string trim $line] ne ""} {
            set name [string trim $line]
            set driver [get_pins -quiet $name]
            set loads 0
            if {[llength $driver]} {
                set loads -1
            } else {
                set driver [get_ports $name]
            }
            set net [get_nets -quiet -of_objects $driver]
            if {[llength $net]} {
                incr loads [llength [get_pins -quiet -of_objects $net]]
                foreach port [get_ports -quiet -of_objects $net] {
                    if {[get_property $port direction] eq "output"} {
                        incr loads
                    }
                }
            }
            if {$loads > 0} {
                incr loaded
                puts $report "UNANNOTATED $name $loads"
            }
        }
    }
    puts $report "ANNOTATION unannotated $unannotated loaded $loaded partial $partial"

    # SLACK
    puts $report [format "WNS setup %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $report [format "WNS hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $report [format "TNS setup %.2f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $report [format "TNS hold %.2f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $report [format "VIOLATORS setup %d hold %d" [sta::endpoint_violation_count max] \
        [sta::endpoint_violation_count min]]

    # Endpoints by level: register and memory inputs with checks, and the top's outputs
    set ends {}
    foreach level [dict keys $registers] {
        dict set ends $level [dict create count 0 setup {} hold {} setup_violators 0 hold_violators 0]
    }
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        set level [level_of [get_full_name $pin]]
        dict with ends $level {
            incr count
            foreach {side property} {setup slack_max hold slack_min} {
                set slack [timed $pin $property]
                if {$slack eq ""} {
                    continue
                }
                if {[set $side] eq "" || $slack < [set $side]} {
                    set $side $slack
                }
                if {$slack < 0} {
                    incr ${side}_violators
                }
            }
        }
    }
    dict for {level figures} $ends {
        dict with figures {
            puts $report [join [list ENDPOINTS $level count $count setup $setup violators $setup_violators \
                hold $hold violators $hold_violators]]
        }
    }

    # Worst paths into and out of each partition, the paths that its views stand for at the top
    foreach instance $::instances {
        foreach direction {input output} {
            set pins {}
            foreach pin [get_pins -quiet $instance/*] {
                if {[get_property $pin direction] eq $direction} {
                    lappend pins $pin
                }
            }
            foreach {side delay} {setup max hold min} {
                set found [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
                set worst [lindex $found 0]
                if {$worst eq ""} {
                    puts $report "BOUNDARY $instance $direction $side none"
                    continue
                }
                puts $report [format "BOUNDARY %s %s %s %.2f from %s to %s" $instance $direction $side \
                    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
                    [get_full_name [get_property $worst endpoint]]]
            }
        }
    }

    # CLOCK ARRIVAL AT THE SINKS
    # Sinks are the registers' clock pins and every clock pin of the memories (the register files'
    # write clocks are no register clock pins). Early and late arrivals of the rising edge, with
    # derates; a partition's entry is its clock input pin.
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sinks [dict create]
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set sinks [get_full_name $pin] $pin
        }
        foreach cell [all_registers -clock $clock -cells] {
            if {[get_property $cell ref_name] ni $::env(FLAT_MACROS)} {
                continue
            }
            foreach pin [get_pins -of_objects $cell] {
                if {[clocked_input $pin $name]} {
                    dict set sinks [get_full_name $pin] $pin
                }
            }
        }
        set arrivals [dict create all {}]
        foreach level [dict keys $registers] {
            dict set arrivals $level {}
        }
        dict for {label pin} $sinks {
            set pair [list [timed $pin arrival_min_rise] [timed $pin arrival_max_rise]]
            if {"" in $pair} {
                puts $report "UNTIMED $name $label"
                continue
            }
            dict lappend arrivals [level_of $label] $pair
            dict lappend arrivals all $pair
        }
        dict for {level pairs} $arrivals {
            if {![llength $pairs]} {
                puts $report "CLOCK $name $level sinks 0"
                continue
            }
            set early [lsort -real [lmap pair $pairs {lindex $pair 0}]]
            set late [lsort -real [lmap pair $pairs {lindex $pair 1}]]
            puts $report [format "CLOCK %s %s sinks %d early %.2f %.2f late %.2f %.2f" $name $level \
                [llength $pairs] [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
        }
        foreach instance $::instances {
            foreach pin [get_pins -quiet $instance/*] {
                if {![clocked_input $pin $name]} {
                    continue
                }
                set pair [list [timed $pin arrival_min_rise] [timed $pin arrival_max_rise]]
                if {"" in $pair} {
                    puts $report "UNTIMED $name [get_full_name $pin]"
                } else {
                    puts $report [format "ENTRY %s %s early %.2f late %.2f" $name [get_full_name $pin] {*}$pair]
                }
            }
        }
    }

    # SKEW BETWEEN REGISTERS ON A PATH
    foreach side {setup hold} {
        with_output_to_variable text {report_clock_skew -$side -digits 2}
        puts $report "SKEW $side\n$text\nEND SKEW"
    }

    # WORST PATHS
    foreach {side delay} {setup max hold min} {
        with_output_to_variable text {
            report_checks -path_delay $delay -group_path_count $paths_per_group -format full_clock_expanded \
                -fields {slew capacitance} -digits 2
        }
        puts $report "PATHS $side\n$text\nEND PATHS"
    }

    # WORST PATHS TO OUTPUT PORTS
    # The hand-off check compares the slice's Liberty arcs against these.
    with_output_to_variable text {
        report_checks -path_delay max -to [all_outputs] -group_path_count $paths_per_group \
            -format full_clock_expanded -fields {slew capacitance} -digits 2
    }
    puts $report "PATHS outputs\n$text\nEND PATHS"

    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts $report [format "END MODE %s CORNER %s seconds %.0f" $mode $corner $seconds]
    flush $report
}

puts $report [format "SECONDS %.0f" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $report "END FLAT"
close $report
