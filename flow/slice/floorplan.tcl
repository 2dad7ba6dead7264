# OUTLINE OF THE SLICE
source [file join [file dirname [info script]] geometry.tcl]

set geometry [slice_geometry]
dict with geometry {
    set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
    set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
    puts [format "outline: corridor %.2f um for %d bits at %.2f tracks/um, APB channel %.2f um for %d pins" \
        $corridor $bus $tracks_per_um $apb_channel $apb]
    puts [format "outline: column %.2f um, west channels %.2f um, east channel %.2f um" \
        $column $west_channel $east_channel]
    puts [format "outline: spine %.2f um for a cut of %d wires at %.2f tracks/um, %.2f um beside each column" \
        $spine $spine_cut $columns_per_um $side]
}
