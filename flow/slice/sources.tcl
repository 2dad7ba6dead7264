# FEED POINTS
# The bridge's grid above the slice meets every M7 strap of its net; we stand for it by one feed
# point on each M7 strap every 21.6 um, starting 10.8 um from the strap's south end. The lines are
# the sign-off configuration's power.sources, one net a line.
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set step [ord::microns_to_dbu 21.6]

foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            for {set y [expr {[$wire yMin] + $step / 2}]} {$y < [$wire yMax]} {incr y $step} {
                lappend points [format {["M7", %.3f, %.3f]} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
    }
    puts "sources.$name = \[[join $points {, }]\]"
}
