# OUTLINE OF THE LANE
# The two keystream SRAMs stand stacked on the spine edge. The core is 1.5 times as tall as the
# stack, so that a third of the spine edge, beside no SRAM, carries the entry bundle's pins on
# M4 as well as M6. The width follows from the utilization target.
source [file join [file dirname [info script]] .. outline.tcl]

set stack 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set stack [expr {$stack + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    }
}
outline_from_utilization [expr {1.5 * $stack}] [expr {$::env(UTILIZATION_TARGET) / 100.0}] 2.16
