# PINS OF STEPPING A
# Every signal pin gets stepping A's layer, shape and place, so that the slice's wires meet both
# steppings alike. The floorplan must have rebuilt A's die and rows exactly, and both steppings
# must have the same ports.
source [file join [file dirname [info script]] stepping_a.tcl]

read_stepping_a $::env(STEPPING_A_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set die [$block getDieArea]
set core [$block getCoreArea]
set built_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set built_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$built_die ne [dict get $::stepping_a die] || $built_core ne [stepping_a_core $row_height]} {
    error "stepping A: die $built_die and core $built_core differ from A's [dict get $::stepping_a die] and [stepping_a_core $row_height]"
}

set placed 0
set names [dict create]
foreach pin [dict get $::stepping_a pins] {
    set name [dict get $pin name]
    dict set names $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stepping A: pin $name has no port in stepping B"
    }
    if {[dict get $pin orient] ne "N"} {
        error "stepping A: pin $name has orientation [dict get $pin orient]"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    lassign [dict get $pin origin] x y
    set bpin [odb::dbBPin_create $bterm]
    foreach box [dict get $pin boxes] {
        lassign $box layer_name x_low y_low x_high y_high
        set layer [$tech findLayer $layer_name]
        odb::dbBox_create $bpin $layer [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]
    }
    # the database calls DEF's FIXED firm
    $bpin setPlacementStatus [dict get {FIXED FIRM PLACED PLACED} [dict get $pin status]]
    incr placed
}

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $names [$bterm getName]]} {
        error "stepping A: port [$bterm getName] of stepping B has no pin in A"
    }
}
puts "stepping A: $placed pins placed as in $::env(STEPPING_A_DEF)"
