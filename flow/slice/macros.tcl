# PARTITIONS AND REGISTER FILES
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [slice_geometry]
dict with geometry {}

proc instances_of {block module} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $module} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_fixed {block name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set box [[$block findInst $name] getBBox]
    puts [format "macros: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc gcd {a b} {
    return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# WEST COLUMN
# Lanes 0 to 2 stand from north to south against the spine's west side, unmirrored, so that
# their pins face the spine on their east edge.
lassign [instances_of $block ide_lane] lane0 lane1 lane2 lane3
set step [expr {$lane_height + $west_channel}]
foreach name [list $lane2 $lane1 $lane0] index {0 1 2} {
    place_fixed $block $name [expr {$spine_west - $lane_width}] [snap [expr {$column_bottom + $index * $step}] $grid] R0
}

# EAST COLUMN
# The MAC partition stands on the corridor at the spine's east side, with its pins on its west
# edge facing the spine. Lane 3 stands above it across the APB channel, mirrored so that its pins
# face the spine too, with its pin edge in line with the MAC partition's.
place_fixed $block [instances_of $block ide_mac] $spine_east $column_bottom R0
place_fixed $block $lane3 $spine_east \
    [snap [expr {$column_bottom + $mac_height + $east_channel}] $grid] MY

# IO HOLD BUFFER
# The four register files stand in a row across the middle of the spine, between the ingress at
# the north end and the egress at the south end. Their pins are all on the west side, so each has
# an 8 um channel in front of it. The pins lie on M4 at multiples of 48 nm from the macro's
# origin, so the row stands on 2.16 um, the common grid of the rows and the M4 tracks; off it the
# router finds no access to any pin.
set regfiles [instances_of $block fakeregfile_128x64]
set master [[$block findInst [lindex $regfiles 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel 8.0
set row_width [expr {[llength $regfiles] * ($width + $channel) - $channel}]
set x [expr {($spine_west + $spine_east + $channel - $row_width) / 2}]
set y [expr {$column_bottom + ($column - $height) / 2}]
set m4_pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set track_grid [expr {$row * $m4_pitch / [gcd [expr {round($row * 1000)}] [expr {round($m4_pitch * 1000)}]] * 1000}]
# A register file whose pins have an M5 track within them keeps router violations there, where the
# access vias meet the ends of its M4 supply stripes (150 at one macro, 296 at another). On the
# 0.432 um grid common to the sites and the M3 and M5 tracks, its west edge must stand 0.108 to
# 0.27 um past a grid line. Macros 303 sites apart step 0.054 um back on that grid, so the row
# begins at 0.27 um.
set common_grid 0.432
set phase 0.27
set x [expr {floor(($x - $phase) / $common_grid) * $common_grid + $phase}]
set step [expr {ceil(($width + $channel) / $site_width - 1e-6) * $site_width}]
foreach name $regfiles {
    place_fixed $block $name [snap $x $site_width] [snap $y $track_grid] R0
    set x [expr {$x + $step}]
}
