# CLOCK GATES OF THE FINAL LAYOUT
# One row a clock gate: what its gated clock reaches through buffers and inverters, the box of the
# registers behind it, and the late rising arrival at the slow corner of its clock pin and of their
# clock pins, on extracted wires. Each clock port has a row too, for the sinks that its tree reaches
# before any gate. A gate behind another gate is counted as a sink of the first and has a row of
# its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc arrival {pin_name} {
    set time [get_property [get_pins $pin_name] arrival_max_rise]
    if {$time eq "" || ![string is double $time]} {
        error "no arrival at $pin_name"
    }
    return $time
}

proc kind {inst} {
    set cell [get_cells [$inst getName]]
    foreach property {is_clock_gate is_buffer is_inverter is_macro is_memory is_sequential} {
        if {[get_property $cell $property]} {
            return [string map {is_memory is_macro} $property]
        }
    }
    return other
}

# Walks from a clock net through buffers and inverters and returns the row's counts, box and
# arrivals; it stops at clock gates.
proc sinks {name net} {
    global micron
    set registers 0
    set macro_pins 0
    set gates 0
    set buffers 0
    set other 0
    set times {}
    set box {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set pin [$inst getName]/[[$load getMTerm] getName]
            switch [kind $inst] {
                is_clock_gate {incr gates}
                is_buffer - is_inverter {
                    incr buffers
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                            lappend nets [$term getNet]
                        }
                    }
                }
                is_sequential {
                    incr registers
                    lappend times [arrival $pin]
                    set cell_box [$inst getBBox]
                    set corners [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
                    if {$box eq ""} {
                        set box $corners
                    } else {
                        lassign $box x0 y0 x1 y1
                        lassign $corners a0 b0 a1 b1
                        set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
                    }
                }
                is_macro {
                    incr macro_pins
                    lappend times [arrival $pin]
                }
                default {
                    incr other
                    puts "other sink of $name: $pin ([[$inst getMaster] getName])"
                }
            }
        }
    }

    set row [list $registers $macro_pins $gates $buffers $other]
    if {$box eq ""} {
        lappend row NA NA NA NA
    } else {
        foreach value $box {
            lappend row [format %.3f [expr {double($value) / $micron}]]
        }
    }
    return [list $row $times]
}

proc stats {times} {
    if {![llength $times]} {
        return {NA NA NA}
    }
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    return [list [format %.2f [tcl::mathfunc::min {*}$times]] [format %.2f [expr {$sum / [llength $times]}]] \
        [format %.2f [tcl::mathfunc::max {*}$times]]]
}

set out [open $::env(GATES_OUT) w]
puts $out [join {gate cell registers macro_pins gates buffers other x0_um y0_um x1_um y1_um gate_ps reg_min_ps reg_mean_ps reg_max_ps} \t]

# CLOCK PORTS
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock [get_name $clock] has no port net at $port"
        }
        lassign [sinks $port [$bterm getNet]] row times
        puts $out [join [list $port port {*}$row [format %.2f [get_property $source arrival_max_rise]] {*}[stats $times]] \t]
    }
}

# GATES
set count 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "clock gate [$gate getName] has no gated clock net"
    }
    lassign [sinks [$gate getName] [$output getNet]] row times
    puts $out [join [list [$gate getName] [[$gate getMaster] getName] {*}$row [format %.2f [arrival [$gate getName]/CLK]] {*}[stats $times]] \t]
    incr count
}
close $out
puts "clock gates: $count"
