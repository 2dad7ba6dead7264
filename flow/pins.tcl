# PIN PLACEMENT

# tracks of a layer that no supply strap reaching the pin edge covers
proc free_tracks {block layer_name low high edge} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set die [$block getDieArea]
                set reaches [expr {$edge eq "east" ? [$wire xMax] >= [$die xMax] - $pitch : [$wire xMin] <= [$die xMin] + $pitch}]
                if {[$wire getTechLayer] eq $layer && $reaches} {
                    lappend blocked [list [expr {[$wire yMin] - $pitch}] [expr {[$wire yMax] + $pitch}]]
                }
            }
        }
    }
    set tracks {}
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < $low || $y > $high} {
            continue
        }
        set free 1
        foreach span $blocked {
            if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
                set free 0
            }
        }
        if {$free} {
            lappend tracks [list $y $layer_name]
        }
    }
    return $tracks
}

# bus bits from the highest down, in the order the patterns are named
proc pins_in_order {block patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch $names $name] < 0} {
                set bit 0
                regexp {\[([0-9]+)\]$} $name -> bit
                lappend found [list $bit $name]
            }
        }
        foreach item [lsort -integer -decreasing -index 0 $found] {
            lappend names [lindex $item 1]
        }
    }
    return $names
}

# pins spread evenly over the slots, the first pin on the highest slot
proc place_spread {names slots edge_x} {
    set slots [lsort -integer -decreasing -index 0 $slots]
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "pins: $count pins for [llength $slots] tracks"
    }
    for {set index 0} {$index < $count} {incr index} {
        set slot [lindex $slots [expr {$index * [llength $slots] / $count}]]
        lassign $slot y layer
        place_pin -pin_name [lindex $names $index] -layer $layer \
            -location [list $edge_x [ord::dbu_to_microns $y]] -force_to_die_boundary
    }
    puts "pins: [llength $names] pins on [llength $slots] tracks"
}


