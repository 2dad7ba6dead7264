# SPINE EDGE PINS
# Every pin is on the west edge, which faces the spine, on M4 and M6. No macro stands near that
# edge, so the pins are spread evenly over the free tracks of its whole length, in the order of
# the partition's interface, which follows the data flow from key load to the MAC outputs.
source [file join [file dirname [info script]] .. pins.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set corner [ord::microns_to_dbu 1.0]
set low [expr {[$die yMin] + $corner}]
set high [expr {[$die yMax] - $corner}]

# ports by bus in the order of the interface, each bus from its highest bit down
set buses {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bit 0
    set base $name
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    dict lappend buses $base [list $bit $name]
}
set names {}
dict for {base bits} $buses {
    foreach item [lsort -integer -decreasing -index 0 $bits] {
        lappend names [lindex $item 1]
    }
}

place_spread $names [concat [free_tracks $block M6 $low $high west] [free_tracks $block M4 $low $high west]] \
    [ord::dbu_to_microns [$die xMin]]
