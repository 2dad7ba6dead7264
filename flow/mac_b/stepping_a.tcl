# STEPPING A FLOORPLAN
# Reads the die, the rows and the signal pins of stepping A's DEF (STEPPING_A_DEF) into
# ::stepping_a. Lengths stay in DEF units, which must equal the database's.

proc read_stepping_a {path} {
    set handle [open $path]
    set units 0
    set die {}
    set rows {}
    set pins {}
    set section ""
    set pin ""
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            UNITS {
                set units [lindex $words 3]
            }
            DIEAREA {
                set die [list [lindex $words 2] [lindex $words 3] [lindex $words 6] [lindex $words 7]]
            }
            ROW {
                lappend rows [list [lindex $words 3] [lindex $words 4] [lindex $words 7] [lindex $words 11]]
            }
            PINS {
                set section pins
                continue
            }
            END {
                if {[lindex $words 1] eq "PINS"} {
                    break
                }
            }
        }
        if {$section ne "pins"} {
            continue
        }

        # a pin runs from its "-" line to the line that ends in ";"
        if {[lindex $words 0] eq "-"} {
            set pin [dict create name [lindex $words 1] signal [expr {[lsearch $words SPECIAL] < 0}] boxes {}]
        }
        if {[lindex $words 1] eq "LAYER"} {
            dict lappend pin boxes [list [lindex $words 2] [lindex $words 4] [lindex $words 5] [lindex $words 8] [lindex $words 9]]
        }
        if {[lindex $words 1] in {FIXED PLACED}} {
            dict set pin origin [list [lindex $words 3] [lindex $words 4]]
            dict set pin orient [lindex $words 6]
            dict set pin status [lindex $words 1]
        }
        if {[lindex $words end] eq ";" && [dict exists $pin origin]} {
            if {[dict get $pin signal]} {
                lappend pins $pin
            }
            set pin [dict create]
        }
    }
    close $handle

    if {$units == 0 || $die eq {} || $rows eq {} || $pins eq {}} {
        error "stepping A: $path has no units, die, rows or pins"
    }
    set ::stepping_a [dict create units $units die $die rows $rows pins $pins]
}

# the rows' bounding box, in DEF units
proc stepping_a_core {row_height} {
    set rows [dict get $::stepping_a rows]
    set x_low [lindex $rows 0 0]
    set y_low [lindex $rows 0 1]
    set x_high $x_low
    set y_high $y_low
    foreach row $rows {
        lassign $row x y count step
        set x_low [expr {min($x_low, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set x_high [expr {max($x_high, $x + $count * $step)}]
        set y_high [expr {max($y_high, $y + $row_height)}]
    }
    return [list $x_low $y_low $x_high $y_high]
}
