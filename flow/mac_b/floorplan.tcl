# OUTLINE OF STEPPING A
# Stepping B keeps stepping A's die and core. The core is the bounding box of A's rows, which
# floorplan initialization rebuilds in the same places from it.
source [file join [file dirname [info script]] stepping_a.tcl]

read_stepping_a $::env(STEPPING_A_DEF)
set units [dict get $::stepping_a units]
if {$units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
    error "stepping A: DEF units $units differ from the database's"
}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}

proc to_microns {values units} {
    set result {}
    foreach value $values {
        lappend result [expr {double($value) / $units}]
    }
    return $result
}

set ::env(DIE_AREA) [to_microns [dict get $::stepping_a die] $units]
set ::env(CORE_AREA) [to_microns [stepping_a_core [$site getHeight]] $units]
puts "stepping A: die $::env(DIE_AREA), core $::env(CORE_AREA) um from $::env(STEPPING_A_DEF)"
