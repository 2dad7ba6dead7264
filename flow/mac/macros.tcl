# MAC MEMORIES
# The memories stand on the partition's outer edges, away from the spine, in R0 so that their pins
# (all on the macro's west side) face the logic. The register files stand in a row along the south
# edge from the east corner, with a channel for their pins between them; the two key and subkey
# SRAMs stack on the east edge above them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [ord::microns_to_dbu 8.0]
set halo [ord::microns_to_dbu 2.0]

proc macros_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc place_at {block name x y} {
    place_macro -macro_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

set x [$core xMax]
set row_top [$core yMin]
foreach name [macros_of $block fakeregfile*] {
    set master [[$block findInst $name] getMaster]
    set x [expr {$x - [$master getWidth]}]
    place_at $block $name $x [$core yMin]
    set row_top [expr {max($row_top, [$core yMin] + [$master getHeight])}]
    set x [expr {$x - $channel}]
}

set y [expr {$row_top + $halo}]
foreach name [macros_of $block fakeram*] {
    set master [[$block findInst $name] getMaster]
    place_at $block $name [expr {[$core xMax] - [$master getWidth]}] $y
    set y [expr {$y + [$master getHeight]}]
}
if {$y > [$core yMax]} {
    error "macros: the east stack ends [ord::dbu_to_microns [expr {$y - [$core yMax]}]] um above the core"
}
