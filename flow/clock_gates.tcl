# CLOCK GATES
# Each integrated clock gate is moved to the centre of the registers it clocks before the tree
# is built, so that its own branch stays short and its clock pin arrives close to theirs. The
# enable's wire grows instead, which the gate's setup check times. Cells are legalized after.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set x 0
    set y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[$sink getName] eq [$inst getName]} {
            continue
        }
        set box [$sink getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }
    $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    incr moved
}
puts "clock gates: $moved moved to their registers"
detailed_placement
