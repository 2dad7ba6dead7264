# SPINE EDGE PINS
# Every pin is on the east edge, which faces the spine for lanes 0 to 2; the top mirrors lane 3.
# Beside the SRAMs only M6 can pass over them, so the results (written into and read out of the
# SRAMs) leave there on M6. The entry bundle, clock, reset and scan enter above the SRAMs on M4 and
# M6. Within each stretch the pins are spread evenly over the free tracks, in bus order.
source [file join [file dirname [info script]] .. pins.tcl]

set block [ord::get_db_block]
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

set results [pins_in_order $block {done_valid done_write done_addr* done_tag* done_data* \
    read_valid read_ready read_addr* read_data_valid read_data*}]
set entry [pins_in_order $block {entry_key* entry_block* entry_valid entry_ready entry_addr* \
    entry_write entry_tag* core_rst_n core_clk scan_en scan_in* scan_out*}]

set low [expr {[$die yMin] + $corner}]
set high [expr {[$die yMax] - $corner}]
place_spread $results [free_tracks $block M6 $low $sram_top east] $edge_x
place_spread $entry [concat [free_tracks $block M6 $sram_top $high east] \
    [free_tracks $block M4 $sram_top $high east]] $edge_x

set left [expr {-[llength $results] - [llength $entry]}]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr left
    }
}
if {$left != 0} {
    error "pins: $left ports have no place on the spine edge"
}
