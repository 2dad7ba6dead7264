# SLICE PINS
# Each edge takes the ports of the logic behind it: the mesh bus in the corridor on the west and
# east edges, cache-mem and io inputs over the spine on the north edge, ciphertext under the
# spine on the south edge, and APB on the east edge at the channel between lane 3 and the MAC
# partition. West and east pins are on M4 and M6, north and south pins on M5 and M7. Pins stand
# only on tracks that no supply strap near the edge covers, spread evenly in bus order.
source [file join [file dirname [info script]] .. pins.tcl]
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set geometry [slice_geometry]
dict with geometry {}

# tracks of a layer across an edge, between low and high, clear of the straps near that edge
proc edge_tracks {block layer_name edge low high} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set die [$block getDieArea]
    set reach [ord::microns_to_dbu 5.0]
    set across [expr {$edge in {north south}}]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                    continue
                }
                switch $edge {
                    west {set near [expr {[$wire xMin] <= [$die xMin] + $reach}]}
                    east {set near [expr {[$wire xMax] >= [$die xMax] - $reach}]}
                    south {set near [expr {[$wire yMin] <= [$die yMin] + $reach}]}
                    north {set near [expr {[$wire yMax] >= [$die yMax] - $reach}]}
                }
                if {!$near} {
                    continue
                }
                if {$across} {
                    lappend blocked [list [expr {[$wire xMin] - $pitch}] [expr {[$wire xMax] + $pitch}]]
                } else {
                    lappend blocked [list [expr {[$wire yMin] - $pitch}] [expr {[$wire yMax] + $pitch}]]
                }
            }
        }
    }
    set grid [$block findTrackGrid $layer]
    set positions [expr {$across ? [$grid getGridX] : [$grid getGridY]}]
    set tracks {}
    foreach position $positions {
        if {$position < $low || $position > $high} {
            continue
        }
        set free 1
        foreach span $blocked {
            if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks [list $position $layer_name]
        }
    }
    return $tracks
}

# free tracks of two layers on one edge, in microns from the die's lower left
proc edge_slots {block edge layers low high} {
    set slots {}
    foreach layer $layers {
        set slots [concat $slots [edge_tracks $block $layer $edge \
            [ord::microns_to_dbu $low] [ord::microns_to_dbu $high]]]
    }
    return [lsort -integer -index 0 $slots]
}

# pins in list order over evenly spaced slots: west and east from north down, north and south
# from west to east
proc spread_on_edge {names slots edge} {
    set die [[ord::get_db_block] getDieArea]
    if {$edge in {west east}} {
        set slots [lsort -integer -decreasing -index 0 $slots]
    }
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "pins: $count pins for [llength $slots] tracks on the $edge edge"
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $slots [expr {$index * [llength $slots] / $count}]] position layer
        set position [ord::dbu_to_microns $position]
        switch $edge {
            west {set location [list [ord::dbu_to_microns [$die xMin]] $position]}
            east {set location [list [ord::dbu_to_microns [$die xMax]] $position]}
            south {set location [list $position [ord::dbu_to_microns [$die yMin]]]}
            north {set location [list $position [ord::dbu_to_microns [$die yMax]]]}
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
    }
    puts [format "pins: %d pins on %d tracks of the %s edge, %.0f%%" $count [llength $slots] $edge \
        [expr {100.0 * $count / [llength $slots]}]]
}

# scan ports of the given chains, in and out in turn
proc scan_ports {chains} {
    set names {}
    foreach chain $chains {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

set die_left [ord::dbu_to_microns [$die xMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

# MESH BUS
# Both sides take the same tracks, so bit i enters and leaves at one height: a track counts only if
# it is free at both edges, since the straps need not end alike at the two. The pins keep to the
# corridor's rows, which hold the stage flops, and the mesh chains' scan ports sit with them.
set west_slots [edge_slots $block west {M4 M6} $margin $column_bottom]
set east_slots [edge_slots $block east {M4 M6} $margin $column_bottom]
set slots {}
foreach slot $west_slots {
    if {$slot in $east_slots} {
        lappend slots $slot
    }
}
foreach edge {west east} side {in out} chain {14 15} {
    set names [concat [pins_in_order $block [list mesh_${side}_valid mesh_${side}_data*]] [scan_ports $chain]]
    spread_on_edge $names $slots $edge
}

# APB
# The APB pins take a 12 um band of the east edge from the MAC partition's top, across the
# channel and the free corner beside lane 3.
set channel_bottom [expr {$column_bottom + $mac_height}]
set names [concat [pins_in_order $block {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* \
    apb_pwdata* apb_prdata* apb_pready apb_pslverr}] [scan_ports 13]]
spread_on_edge $names [edge_slots $block east {M4 M6} $channel_bottom [expr {$channel_bottom + 12.0}]] east

# CIPHERTEXT AND MESH CLOCK
# mesh_clk enters at the middle of the corridor, with its reset beside it; the ciphertext pins
# spread under the spine on both sides of them and cross the corridor on M5 and M7.
set middle [expr {($die_left + [ord::dbu_to_microns [$die xMax]]) / 2}]
set clock_slots [edge_slots $block south {M7} [expr {$middle - 0.2}] [expr {$middle + 0.2}]]
spread_on_edge {mesh_clk} [lrange $clock_slots 0 0] south
set reset_slots [edge_slots $block south {M5} [expr {$middle + 1.0}] [expr {$middle + 1.2}]]
spread_on_edge {mesh_rst_n} [lrange $reset_slots 0 0] south
set slots {}
foreach slot [edge_slots $block south {M5 M7} $spine_west $spine_east] {
    set x [ord::dbu_to_microns [lindex $slot 0]]
    if {$x < $middle - 2.0 || $x > $middle + 3.0} {
        lappend slots $slot
    }
}
set names [pins_in_order $block {ct_out_valid ct_out_ready ct_out_kind* ct_out_sid* ct_out_hdr_valid \
    ct_out_len* ct_out_data* ct_out_hdr*}]
spread_on_edge $names $slots south

# INPUTS AND CONTROL
# The north edge over the spine takes the inputs, the core clock and reset, scan enable and the
# core-side scan ports. The io inputs stand over the west half of the spine, above the io
# ingress and the hold buffer, and the cache-mem inputs over the east half, above the cache-mem
# path. Each bus has its handshake pins in its middle, nearest the logic that drives the ready.
# Scan ports of the west lanes stand at the west end, those of lane 3 and the MAC partition at
# the east end.
set header [pins_in_order $block {io_in_hdr*}]
set payload [pins_in_order $block {io_in_data*}]
set plain [pins_in_order $block {cm_in_data*}]
set names [concat [scan_ports {0 1 2 3 4 5}] $header \
    [pins_in_order $block {io_in_valid io_in_ready io_in_first io_in_sid* io_in_len*}] $payload \
    {core_rst_n core_clk scan_en} [scan_ports {10 11 12}] \
    [lrange $plain 0 63] {cm_in_valid cm_in_ready} [lrange $plain 64 end] \
    [scan_ports {6 7 8 9}]]
spread_on_edge $names [edge_slots $block north {M5 M7} $spine_west $spine_east] north

# every signal port has a place
set left 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        puts "pins: [$bterm getName] has no place"
        incr left
    }
}
if {$left} {
    error "pins: $left ports have no place"
}
