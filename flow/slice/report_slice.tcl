# PLACED SLICE
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] geometry.tcl]
set geometry [slice_geometry]
dict with geometry {}
set share 0.7

# UTILIZATION
# Standard-cell area with taps, fill and decap left out, over the core area that the partitions
# and register files leave free.
set cells 0.0
set blocks 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set blocks [expr {$blocks + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cells [expr {$cells + $area}]
    }
}
set core [expr {$core_width * $core_height}]
puts [format "utilization: %.1f%% (cells %.0f um2 over %.0f um2 of core that %.0f um2 of partitions and register files leave free)" \
    [expr {100.0 * $cells / ($core - $blocks)}] $cells [expr {$core - $blocks}] $blocks]
puts [format "outline: die %.3f x %.3f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# SPINE CUTS
# Wires that cross a horizontal line through the spine, counted from the placed pins of every
# signal net whose box spans the line and overlaps the spine, every 5 um from the corridor to the
# north edge. Their tracks are M5 and M7, less the straps, of which 70% is the plan's share.
set west [ord::microns_to_dbu $spine_west]
set east [ord::microns_to_dbu $spine_east]

set boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] < $west || [lindex $xs 0] > $east} {
        continue
    }
    lappend boxes [list [lindex $ys 0] [lindex $ys end]]
}

set worst 0
set worst_y 0
set top [expr {$margin + $core_height}]
for {set y [expr {$column_bottom + 5.0}]} {$y < $top} {set y [expr {$y + 5.0}]} {
    set line [ord::microns_to_dbu $y]
    set count 0
    foreach box $boxes {
        if {[lindex $box 0] < $line && [lindex $box 1] > $line} {
            incr count
        }
    }
    puts [format "cut y %6.1f um: %5d wires" $y $count]
    if {$count > $worst} {
        set worst $count
        set worst_y $y
    }
}
set need [expr {$worst / ($share * $columns_per_um)}]
puts [format "worst cut: %d wires at y %.1f um; at %.0f%% of %.2f tracks/um they need %.1f um, the spine is %.1f um" \
    $worst $worst_y [expr {100 * $share}] $columns_per_um $need $spine]
if {$need > $spine} {
    error "cuts: the spine is [format %.1f [expr {$need - $spine}]] um too narrow for its worst cut"
}
