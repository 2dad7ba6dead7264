# KEYSTREAM BUFFER
# Both SRAM halves stand stacked in the south-east corner of the core, on the spine edge, in R0 so
# that their pins (all on the macro's west side) face the ring. The high half sits on top.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend buffers [$inst getName]
    }
}
set buffers [lsort -decreasing $buffers]

set y [$core yMin]
foreach name $buffers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set x [expr {[$core xMax] - [$master getWidth]}]
    place_macro -macro_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [$master getHeight]}]
}
