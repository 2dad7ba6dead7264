source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# SCAN CHAINS
# The scan flops are cut into SCAN_CHAINS bands by height, equal in count. Each chain leaves its
# scan_in pin, runs away from the pin edge through the upper half of its band in vertical stripes,
# turns and comes back through the lower half, so that both ends lie near the pins. QN feeds the
# next SI, so every chain inverts at each flop.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set stripe [ord::microns_to_dbu 10.0]
set pin_edge_x [[$block getDieArea] xMax]
if {[info exists ::env(SCAN_PIN_EDGE)] && $::env(SCAN_PIN_EDGE) eq "west"} {
    set pin_edge_x [[$block getDieArea] xMin]
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# stripes are walked away from the pin edge (outward) or towards it, each one up and down in turn
proc scan_order {flops stripe edge outward} {
    set keyed {}
    foreach inst $flops {
        lassign [scan_location $inst] x y
        set column [expr {abs($x - $edge) / $stripe}]
        lappend keyed [list $column $y $inst]
    }
    set ordered {}
    set columns [lsort -unique -integer [lmap item $keyed {lindex $item 0}]]
    if {!$outward} {
        set columns [lsort -decreasing -integer $columns]
    }
    set upward 1
    foreach column $columns {
        set members [lsearch -all -inline -index 0 -integer $keyed $column]
        set members [lsort -integer -index 1 {*}[expr {$upward ? {} : {-decreasing}}] $members]
        foreach item $members {
            lappend ordered [lindex $item 2]
        }
        set upward [expr {!$upward}]
    }
    return $ordered
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend flops [list [lindex [scan_location $inst] 1] $inst]
    }
}
set flops [lmap item [lsort -integer -decreasing -index 0 $flops] {lindex $item 1}]
set total [llength $flops]
if {$total < $chains} {
    error "scan stitch: $total scan flops for $chains chains"
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order [clock_group_order [concat \
        [scan_order [lrange $band 0 [expr {$half - 1}]] $stripe $pin_edge_x 1] \
        [scan_order [lrange $band $half end] $stripe $pin_edge_x 0]]]

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }

    # Synthesis drove the port from a tie cell, through buffers or straight. The tie's load now
    # reads the last flop, through a new buffer where the tie drove the port itself.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan stitch: scan_out\[$chain\] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $driver
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            set location [[lindex $order end] getLocation]
            $buffer setLocation [lindex $location 0] [lindex $location 1]
            $buffer setPlacementStatus PLACED
            break
        }
        if {![string match BUF* $master]} {
            error "scan stitch: scan_out\[$chain\] is driven by $master"
        }
        set input [$driver findITerm A]
        set upstream [$input getNet]
        set tied 0
        foreach iterm [$upstream getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            $input disconnect
            $input connect $source
            break
        }
        set net $upstream
    }
    puts "scan stitch: chain $chain has [llength $order] flops"
}
