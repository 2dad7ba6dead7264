# SLICE GEOMETRY
# Lanes 0 to 2 stand in a west column, lane 3 above the MAC partition in an east column. Both
# columns are equally tall and stand on the mesh corridor along the south edge. The outline is
# twice as wide as it is tall, and the spine between the columns takes the width that is left.
# Every size comes from the partitions' abstracts, the port counts and the track pitches.
proc partition_size {block module} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $module} {
            return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
        }
    }
    error "geometry: no instance of $module"
}

proc port_count {block pattern} {
    set count 0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            incr count
        }
    }
    return $count
}

proc slice_geometry {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set margin 2.16
    set share 0.7

    if {[info exists ::env(PLACE_SITE)]} {
        foreach lib [$db getLibs] {
            set found [$lib findSite $::env(PLACE_SITE)]
            if {$found ne "NULL"} {
                set site $found
            }
        }
    } else {
        set site [[lindex [$block getRows] 0] getSite]
    }
    set row [ord::dbu_to_microns [$site getHeight]]
    set site_width [ord::dbu_to_microns [$site getWidth]]

    lassign [partition_size $block ide_lane] lane_width lane_height
    lassign [partition_size $block ide_mac] mac_width mac_height

    # EAST-WEST TRACKS
    # West to east the top routes on M4 and M6. M4 carries no strap. Each 5.4 um period of M6 holds a
    # pair of 0.288 um straps 0.096 um apart, and no wire or pin comes within a pitch of them.
    set tech [$db getTech]
    set m4_pitch [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]
    set m6_pitch [ord::dbu_to_microns [[$tech findLayer M6] getPitch]]
    set m6_lost [expr {2 * 0.288 + 0.096 + 2 * $m6_pitch}]
    set tracks_per_um [expr {1.0 / $m4_pitch + (5.4 - $m6_lost) / 5.4 / $m6_pitch}]

    # NORTH-SOUTH TRACKS
    # North to south the top routes on M5 and M7. Each 5.4 um period of M5 holds a pair of 0.12 um
    # straps 0.072 um apart, and each 10.8 um period of M7 a pair of 0.544 um straps 0.128 um apart.
    set m5_pitch [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]
    set m7_pitch [ord::dbu_to_microns [[$tech findLayer M7] getPitch]]
    set m5_lost [expr {2 * 0.12 + 0.072 + 2 * $m5_pitch}]
    set m7_lost [expr {2 * 0.544 + 0.128 + 2 * $m7_pitch}]
    set columns_per_um [expr {(5.4 - $m5_lost) / 5.4 / $m5_pitch + (10.8 - $m7_lost) / 10.8 / $m7_pitch}]

    # MESH CORRIDOR
    # The bus enters on the west edge and leaves on the east edge, one pin a bit on each side. Its
    # pins and wires take at most 70% of the tracks, so the corridor is that many tracks tall.
    set bus [port_count $block mesh_in_*]
    set corridor [expr {ceil($bus / ($share * $tracks_per_um) / $row) * $row}]

    # CHANNELS
    # The channel between lane 3 and the MAC partition carries the APB wires from the east edge to the
    # register file, at most 70% of its tracks. The west column takes channels of the same total
    # height between its lanes, and no channel may be wider than 12 um.
    set apb [port_count $block apb_*]
    set apb_channel [expr {$apb / ($share * $tracks_per_um)}]
    set column [expr {max(3 * $lane_height, $lane_height + $apb_channel + $mac_height)}]
    set west_channel [expr {($column - 3 * $lane_height) / 2}]
    set east_channel [expr {$column - $lane_height - $mac_height}]
    if {$west_channel > 12.0 || $east_channel > 12.0} {
        error "geometry: channels of $west_channel and $east_channel um exceed 12 um"
    }

    # OUTLINE
    # Partitions stand on 0.192 um, the common grid of the M4 and M6 tracks, so that their pins
    # meet the top's tracks. The core leaves one grid step for that rounding.
    set grid [expr {3 * $m6_pitch}]
    set column_bottom [expr {ceil(($margin + $corridor) / $grid) * $grid}]
    set core_height [expr {ceil(($column_bottom + $column + $grid - $margin) / $row) * $row}]
    set die_height [expr {$core_height + 2 * $margin}]
    set die_width [expr {2 * $die_height}]
    set core_width [expr {$die_width - 2 * $margin}]

    # SPINE
    # The spine is as wide as its worst horizontal cut needs at 70% of the north-south tracks.
    # The cut is the most wires that cross a line through the placed spine: 2,817 on the first
    # placements, taken as 3,000 here, and measured again at every placement by report_slice.tcl.
    # The width that the outline has beyond the two columns and the spine is split between the
    # west and east edges, so that the lanes stay close to the logic between them.
    set spine_cut 3000
    set spine [expr {ceil($spine_cut / ($share * $columns_per_um) / $site_width) * $site_width}]
    set side [expr {floor(($core_width - $lane_width - $mac_width - $spine) / 2 / $site_width) * $site_width}]
    if {$side < 0} {
        error "geometry: the outline leaves the spine [expr {$spine + 2 * $side}] um, short of $spine um"
    }
    set spine [expr {$core_width - $lane_width - $mac_width - 2 * $side}]
    set spine_west [expr {$margin + $side + $lane_width}]
    set spine_east [expr {$spine_west + $spine}]

    set names {margin row site_width corridor bus apb apb_channel tracks_per_um columns_per_um column
        west_channel east_channel grid column_bottom core_height die_height die_width core_width
        spine_cut spine side spine_west spine_east lane_width lane_height mac_width mac_height}
    set result {}
    foreach name $names {
        dict set result $name [set $name]
    }
    return $result
}
