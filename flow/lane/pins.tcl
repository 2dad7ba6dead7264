# SPINE EDGE PINS
# Every pin is on the east edge, which faces the spine for lanes 0 to 2; the top mirrors lane 3.
# Beside the SRAMs only M6 can pass over them, so the results (written into and read out of the
# SRAMs) leave there on M6. The entry bundle, clock, reset and scan enter above the SRAMs on M4 and
# M6. Within each stretch the pins are spread evenly over the free tracks, in bus order.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set edge_x [ord::dbu_to_microns [$die xMax]]
set corner [ord::microns_to_dbu 1.0]
set halo [ord::microns_to_dbu 2.0]

set sram_top [$die yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] + $halo)}]
    }
}

# M6 tracks that supply straps reaching the east edge do not cover
proc free_tracks {block layer_name low high} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $layer && [$wire xMax] >= [[$block getDieArea] xMax] - $pitch} {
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

set results [pins_in_order $block {done_valid done_write done_addr* done_tag* done_data* \
    read_valid read_ready read_addr* read_data_valid read_data*}]
set entry [pins_in_order $block {entry_key* entry_block* entry_valid entry_ready entry_addr* \
    entry_write entry_tag* core_rst_n core_clk scan_en scan_in* scan_out*}]

set low [expr {[$die yMin] + $corner}]
set high [expr {[$die yMax] - $corner}]
place_spread $results [free_tracks $block M6 $low $sram_top] $edge_x
place_spread $entry [concat [free_tracks $block M6 $sram_top $high] \
    [free_tracks $block M4 $sram_top $high]] $edge_x

set left [expr {-[llength $results] - [llength $entry]}]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr left
    }
}
if {$left != 0} {
    error "pins: $left ports have no place on the spine edge"
}
