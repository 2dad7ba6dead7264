# KEYSTREAM BUFFER
# Both SRAM halves stand stacked in the south-east corner of the core, on the spine edge, in R0 so
# that their pins (all on the macro's west side) face the ring. The high half sits on top, eight
# rows (2.16 um, a whole number of M4 tracks) above the low half. Stacked flush, its lowest pin lay
# 48 nm from the low half's M4 obstruction, and the router left a spacing violation there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend buffers [$inst getName]
    }
}
set buffers [lsort -decreasing $buffers]
set gap [ord::microns_to_dbu 2.16]

set y [$core yMin]
foreach name $buffers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set x [expr {[$core xMax] - [$master getWidth]}]
    place_macro -macro_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [$master getHeight] + $gap}]
}
