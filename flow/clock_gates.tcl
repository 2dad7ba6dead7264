# CLOCK GATES BEFORE THE TREE
# The gates were split after global placement (flow/clock_split.tcl). Each gate, and each buffer
# at a memory clock pin, now moves to the centre of the sinks that it drives, so that the tree is
# built down to the gates as to leaf cells, with a short net below each. Cells are legalized after.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set net [[$inst findITerm GCLK] getNet]
    } elseif {[string match *_macro* [$inst getName]] && [string match BUF* $master]} {
        set net [[$inst findITerm Y] getNet]
    } else {
        continue
    }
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
puts "clock gates: $moved gates and memory clock buffers moved to their sinks"

# TREE NETS
# Each gate is a leaf of the register tree, so only the clocks' own nets get a tree. A memory's
# clock pin is a sink like a register's, behind its gate and buffer.
set tree_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
        if {$net ne "NULL" && [lsearch -exact $tree_nets [$net getName]] < 0} {
            lappend tree_nets [$net getName]
        }
    }
}
# CLOCK_GATE_LEAVES 0 has the tree builder build a branch behind each gate instead.
set leaves [expr {[info exists ::env(CLOCK_GATE_LEAVES)] ? $::env(CLOCK_GATE_LEAVES) : 1}]
if {$leaves && [info exists ::env(CLOCK_GATE_CLUSTER)] && $::env(CLOCK_GATE_CLUSTER) > 0} {
    set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
    puts "clock gates: trees on [llength $tree_nets] nets"
}
detailed_placement
