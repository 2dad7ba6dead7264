# OUTLINE OF THE MAC PARTITION
# The height is set by the slice's east column (DIE_HEIGHT_UM); the width follows from the
# utilization target. The 2,153 pins on the west edge get a 6 um margin to spread in.
source [file join [file dirname [info script]] .. outline.tcl]

set margin 2.16
outline_from_utilization [expr {$::env(DIE_HEIGHT_UM) - 2 * $margin}] [expr {$::env(UTILIZATION_TARGET) / 100.0}] $margin \
    west 6.0
