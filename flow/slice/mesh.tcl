# MESH STAGES
# Stage 1 stands against the west edge and stage 2 against the east edge, each flop in the
# corridor row of its own bus pin, so that the input and output port paths stay a few microns
# long and the bus runs straight. The flops are locked before global placement.
set block [ord::get_db_block]

# flops of a stage with the port of the same bit
proc stage_flops {block stage port} {
    set pairs {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "u_mesh.stage${stage}_*" $name]} {
            continue
        }
        # the database keeps the brackets of a flattened name escaped
        if {[regexp "stage${stage}_data\\\\?\\\[(\[0-9\]+)" $name -> bit]} {
            set bterm [$block findBTerm "${port}_data\[$bit\]"]
        } else {
            set bterm [$block findBTerm "${port}_valid"]
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pairs [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    return [lsort -integer -decreasing -index 0 $pairs]
}

# occupied spans of a row, from the cells already fixed in it
proc row_spans {block row} {
    set box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set other [$inst getBBox]
        if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
            lappend spans [list [$other xMin] [$other xMax]]
        }
    }
    return $spans
}

proc free_at {spans x width} {
    foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Each flop goes into the row that holds its pin's height, at the next free place from the edge.
# Two flop widths are left free after each flop: packed flops overflowed the horizontal tracks of
# their band, which carry each bit's wire in and out and the clock and scan enable along every row,
# and with one width free the routed slice still overflowed there by 94 tracks.
# The first flop of a row stands 3 um in from the edge, which leaves the port buffers and, at the
# east edge, the inverters behind the flops' QN outputs room beside the pins.
# Rows that the partitions' halos cut short of the edge are passed over.
proc place_stage {block pairs edge} {
    set core [$block getCoreArea]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {($edge eq "west" && [$box xMin] == [$core xMin]) || ($edge eq "east" && [$box xMax] == [$core xMax])} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set site [[lindex $rows 0 1] getSite]
    set site_width [$site getWidth]
    set room [expr {[ord::microns_to_dbu 3.0] / $site_width * $site_width}]
    set next {}
    set spans {}
    foreach pair $pairs {
        lassign $pair y inst
        set chosen [lindex $rows 0 1]
        foreach item $rows {
            if {[lindex $item 0] <= $y} {
                set chosen [lindex $item 1]
            }
        }
        set key [$chosen getName]
        if {![dict exists $spans $key]} {
            dict set spans $key [row_spans $block $chosen]
            set box [$chosen getBBox]
            dict set next $key [expr {$edge eq "west" ? [$box xMin] + $room : [$box xMax] - $room}]
        }
        set width [[$inst getMaster] getWidth]
        set x [dict get $next $key]
        if {$edge eq "east"} {
            set x [expr {$x - $width}]
        }
        while {![free_at [dict get $spans $key] $x $width]} {
            set x [expr {$edge eq "west" ? $x + $site_width : $x - $site_width}]
        }
        $inst setOrient [$chosen getOrient]
        $inst setLocation $x [[$chosen getBBox] yMin]
        $inst setPlacementStatus LOCKED
        dict set next $key [expr {$edge eq "west" ? $x + 3 * $width : $x - 2 * $width}]
    }
    puts "mesh: [llength $pairs] stage flops against the $edge edge"
}

place_stage $block [stage_flops $block 1 mesh_in] west
place_stage $block [stage_flops $block 2 mesh_out] east
