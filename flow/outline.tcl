# OUTLINE FROM UTILIZATION
# Utilization is standard-cell area with taps, flops counted at the size of their scan twin,
# over the core area that macros leave free. The core height is the level's own rule; the
# width follows, iterated because the tap count depends on it. A pin edge may get a wider margin,
# where the pins' wires spread before they enter the core.
proc outline_from_utilization {core_height target margin {pin_edge ""} {pin_margin 0}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    foreach lib [$db getLibs] {
        set found [$lib findSite $::env(PLACE_SITE)]
        if {$found ne "NULL"} {
            set site $found
        }
    }
    set row_height [ord::dbu_to_microns [$site getHeight]]
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set tap [$db findMaster $::env(TAP_CELL_NAME)]
    set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
    set tap_distance 20.0

    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set area [expr {$width * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
            set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
            set area [expr {[ord::dbu_to_microns [$twin getWidth]] * $row_height}]
        }
        set cell_area [expr {$cell_area + $area}]
    }

    set rows [expr {int(ceil($core_height / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {($cell_area / $target + $macro_area) / $core_height}]
    for {set step 0} {$step < 5} {incr step} {
        set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
        set free_area [expr {($cell_area + $taps * $tap_area) / $target}]
        set core_width [expr {($free_area + $macro_area) / $core_height}]
    }
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]

    set west [expr {$pin_edge eq "west" ? $pin_margin : $margin}]
    set east [expr {$pin_edge eq "east" ? $pin_margin : $margin}]

    # A frozen outline keeps its width when the netlist changes; utilization is then a result.
    if {[info exists ::env(DIE_WIDTH_UM)]} {
        set core_width [expr {round(($::env(DIE_WIDTH_UM) - $west - $east) / $site_width) * $site_width}]
        puts [format "outline: frozen die width %.3f um, utilization %.1f%%" $::env(DIE_WIDTH_UM) \
            [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
    }
    set die_width [expr {$core_width + $west + $east}]
    set die_height [expr {$core_height + 2 * $margin}]
    set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
    set ::env(CORE_AREA) [list $west $margin [expr {$west + $core_width}] [expr {$margin + $core_height}]]
    puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
        $cell_area $macro_area $core_width $core_height $die_width $die_height]
}
