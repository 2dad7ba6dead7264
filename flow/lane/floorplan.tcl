# OUTLINE OF THE LANE
# The two keystream SRAMs stand on the spine edge, stacked. The core is made 1.5 times as tall as
# the stack so that a third of the spine edge, beside no SRAM, carries the entry bundle's pins.
# The width then follows from the utilization target, counted as standard cells with taps (flops
# at their scan size) over the core area that the SRAMs leave free.
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set tap_distance 20.0
set margin 2.16

set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {$macro_height + [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    # flops are counted at the size of their scan twin
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavor]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set area [expr {[ord::dbu_to_microns [$twin getWidth]] * $row_height}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set rows [expr {int(ceil(1.5 * $macro_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set target [expr {$::env(UTILIZATION_TARGET) / 100.0}]

# taps depend on the width, so iterate to a fixed point
set core_width [expr {($cell_area / $target + $macro_area) / $core_height}]
for {set step 0} {$step < 5} {incr step} {
    set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
    set free_area [expr {($cell_area + $taps * $tap_area) / $target}]
    set core_width [expr {($free_area + $macro_area) / $core_height}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "lane outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
