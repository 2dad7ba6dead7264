# CLOCK GATE SPLIT
# Run after global placement, ahead of the scan stitch. A gate that stands above the tree makes
# its registers' clock part from the rest of the tree at the gate, so a path between two gated
# groups, or between a gated and a free-running register, has most of the insertion delay on its
# non-common path, where the 5% derate is paid without credit. Each gate is therefore split by the
# places of its registers: its sinks are cut in two along the longer side of their bounding box,
# again and again, until each part has at most CLOCK_GATE_CLUSTER sinks within CLOCK_GATE_SPAN um.
# The first part keeps the gate; each further part gets a copy of it with the same clock, enable
# and test enable (scan_en) and a clock net of its own, named after the gate with _c<N>. The
# gates are found by their cell (ICG*) and their registers by the gate's output net.
set cluster_limit [expr {[info exists ::env(CLOCK_GATE_CLUSTER)] ? $::env(CLOCK_GATE_CLUSTER) : 0}]
set span_limit [expr {[info exists ::env(CLOCK_GATE_SPAN)] ? $::env(CLOCK_GATE_SPAN) : 0}]
# CLOCK_GATE_MACRO_BUFFER: the buffer between a gate and the memory clock pins that it drives.
set macro_buffer [expr {[info exists ::env(CLOCK_GATE_MACRO_BUFFER)] ? $::env(CLOCK_GATE_MACRO_BUFFER) : ""}]
# CLOCK_GATE_WIRE: um of a part's half perimeter that load its gate as much as one more sink, so
# that a part's load is its count and its wire; 0 counts the sinks alone. The load bounds each part
# to CLOCK_GATE_CLUSTER and picks its gate's size.
set wire_per_sink [expr {[info exists ::env(CLOCK_GATE_WIRE)] ? $::env(CLOCK_GATE_WIRE) : 0}]
# CLOCK_GATE_SIZES: pairs of a sink count and a gate cell, smallest first; a part with more sinks
# than the last count keeps the last cell. Empty: each gate keeps its cell.
set gate_sizes [expr {[info exists ::env(CLOCK_GATE_SIZES)] ? $::env(CLOCK_GATE_SIZES) : ""}]
# CLOCK_GATE_WHOLE: patterns of gates that stay whole, with a branch of the tree behind them.
set whole_gates [expr {[info exists ::env(CLOCK_GATE_WHOLE)] ? $::env(CLOCK_GATE_WHOLE) : ""}]

# Sinks are lists {x y name iterm} in database units. A part over the count is cut in proportion,
# one that only spans too far at its widest gap.
proc clock_gate_parts {sinks cluster span} {
    set xs [lmap s $sinks {lindex $s 0}]
    set ys [lmap s $sinks {lindex $s 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    set wire $::clock_gate_wire_dbu
    set load [expr {$wire > 0 ? $count + ($width + $height) / $wire : $count}]
    set parts [expr {$cluster > 0 ? int(ceil(double($load) / $cluster)) : 1}]
    if {$parts > $count} {
        set parts $count
    }
    set wide [expr {$span > 0 && ($width > $span || $height > $span) && $count > 1}]
    if {$parts < 2 && !$wide} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -dictionary -index 2 $sinks]]
    if {$parts >= 2} {
        set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    } else {
        set cut 1
        set gap -1
        for {set i 1} {$i < $count} {incr i} {
            set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$step > $gap} {
                set gap $step
                set cut $i
            }
        }
    }
    return [concat [clock_gate_parts [lrange $sorted 0 [expr {$cut - 1}]] $cluster $span] \
        [clock_gate_parts [lrange $sorted $cut end] $cluster $span]]
}

# A part under CLOCK_GATE_MINIMUM sinks would cost more in its gate's clock pin than its
# registers save while it is closed: it joins the nearest part of the same gate that stays within
# the load and the span.
proc clock_gate_load {sinks} {
    set xs [lmap s $sinks {lindex $s 0}]
    set ys [lmap s $sinks {lindex $s 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire $::clock_gate_wire_dbu
    return [list [expr {$wire > 0 ? [llength $sinks] + ($width + $height) / $wire : [llength $sinks]}] \
        [expr {max($width, $height)}]]
}

proc clock_gate_merge {parts minimum cluster span} {
    set centres {}
    foreach part $parts {
        set x 0
        set y 0
        foreach sink $part {
            incr x [lindex $sink 0]
            incr y [lindex $sink 1]
        }
        lappend centres [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
    }
    set kept {}
    while 1 {
        set small -1
        set nearest -1
        for {set i 0} {$i < [llength $parts] && $nearest < 0} {incr i} {
            set count [llength [lindex $parts $i]]
            if {$count >= $minimum || [lsearch -exact $kept $i] >= 0} {
                continue
            }
            set small $i
            lassign [lindex $centres $small] x y
            set best 0
            for {set j 0} {$j < [llength $parts]} {incr j} {
                if {$j == $small} {
                    continue
                }
                lassign [clock_gate_load [concat [lindex $parts $j] [lindex $parts $small]]] load reach
                if {$load > $cluster || ($span > 0 && $reach > $span)} {
                    continue
                }
                lassign [lindex $centres $j] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$nearest < 0 || $distance < $best} {
                    set nearest $j
                    set best $distance
                }
            }
            if {$nearest < 0} {
                lappend kept $small
            }
        }
        if {$nearest < 0} {
            return $parts
        }
        set merged [concat [lindex $parts $nearest] [lindex $parts $small]]
        set x 0
        set y 0
        foreach sink $merged {
            incr x [lindex $sink 0]
            incr y [lindex $sink 1]
        }
        lset parts $nearest $merged
        lset centres $nearest [list [expr {$x / [llength $merged]}] [expr {$y / [llength $merged]}]]
        set parts [lreplace $parts $small $small]
        set centres [lreplace $centres $small $small]
        set kept [lmap index $kept {expr {$index > $small ? $index - 1 : $index}}]
    }
}

set minimum [expr {[info exists ::env(CLOCK_GATE_MINIMUM)] ? $::env(CLOCK_GATE_MINIMUM) : 1}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_dbu [expr {int($span_limit * $dbu)}]
set ::clock_gate_wire_dbu [expr {$wire_per_sink * $dbu}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set moved 0
set copies 0
foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[$sink getName] eq [$inst getName]} {
            continue
        }
        set box [$sink getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            "[$sink getName]/[[$iterm getMTerm] getName]" $iterm]
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set whole 0
    foreach pattern $whole_gates {
        if {[string match $pattern [$inst getName]]} {
            set whole 1
        }
    }
    if {$whole} {
        set parts [list $sinks]
    } else {
        set parts [clock_gate_merge [clock_gate_parts $sinks $cluster_limit $span_dbu] $minimum $cluster_limit $span_dbu]
    }
    set index 0
    foreach part $parts {
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_c$index"]
            foreach pin {CLK ENA SE} {
                set source [[$inst findITerm $pin] getNet]
                if {$source ne "NULL"} {
                    [$gate findITerm $pin] connect $source
                }
            }
            set part_net [odb::dbNet_create $block "[$net getName]_c$index"]
            $part_net setSigType [$net getSigType]
            [$gate findITerm GCLK] connect $part_net
            foreach sink $part {
                set iterm [lindex $sink 3]
                $iterm disconnect
                $iterm connect $part_net
            }
            incr copies
        }
        set x 0
        set y 0
        foreach sink $part {
            incr x [lindex $sink 0]
            incr y [lindex $sink 1]
        }
        set count [llength $part]
        set load $count
        if {$wire_per_sink > 0} {
            set xs [lmap sink $part {lindex $sink 0}]
            set ys [lmap sink $part {lindex $sink 1}]
            set perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            set load [expr {$count + $perimeter / $wire_per_sink}]
        }
        set cell ""
        set macro 0
        foreach sink $part {
            if {[[[[lindex $sink 3] getInst] getMaster] isBlock]} {
                set macro 1
            }
        }
        foreach {limit name} [expr {$whole ? "" : $gate_sizes}] {
            set cell $name
            if {$load <= $limit && !$macro} {
                break
            }
        }
        if {$cell ne "" && $cell ne [[$gate getMaster] getName]} {
            $gate swapMaster [[ord::get_db] findMaster $cell]
        }
        $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
        $gate setPlacementStatus PLACED

        # A memory's clock pin loads a gate as much as fifty registers: a buffer at each pin
        # drives it, and the tree counts the buffer into the gate's insertion delay.
        if {$macro && $macro_buffer ne ""} {
            set gate_net [[$gate findITerm GCLK] getNet]
            set memories {}
            foreach sink $part {
                dict lappend memories [lindex $sink 2] $sink
            }
            set number 0
            dict for {memory pins} $memories {
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] "[$gate getName]_macro$number"]
                set buffer_net [odb::dbNet_create $block "[$gate_net getName]_macro$number"]
                $buffer_net setSigType [$gate_net getSigType]
                set bx 0
                set by 0
                foreach sink $pins {
                    set iterm [lindex $sink 3]
                    $iterm disconnect
                    $iterm connect $buffer_net
                    incr bx [lindex $sink 0]
                    incr by [lindex $sink 1]
                }
                [$buffer findITerm A] connect $gate_net
                [$buffer findITerm Y] connect $buffer_net
                $buffer setLocation [expr {$bx / [llength $pins]}] [expr {$by / [llength $pins]}]
                $buffer setPlacementStatus PLACED
                incr number
            }
        }
        incr moved
        incr index
    }
}
puts "clock gates: [llength $gates] gates, $copies copies (at most $cluster_limit sinks within $span_limit um)"

# SCAN ORDER
# Registers behind one gate are stitched one after the other, so that a shift hop between them
# has no clock path of its own past the gate. A group comes in at the place of its first register
# in the given order; registers on no gate keep their places.
proc clock_group_order {flops} {
    # CLOCK_GATE_GROUP_WINDOW: registers are grouped within windows of this many in the given
    # order, so that a chain's long course stays as drawn; 0 groups over the whole chain.
    set window [expr {[info exists ::env(CLOCK_GATE_GROUP_WINDOW)] ? $::env(CLOCK_GATE_GROUP_WINDOW) : 0}]
    if {$window > 0 && [llength $flops] > $window} {
        set ordered {}
        for {set first 0} {$first < [llength $flops]} {incr first $window} {
            lappend ordered {*}[clock_group_window [lrange $flops $first [expr {$first + $window - 1}]]]
        }
        return $ordered
    }
    return [clock_group_window $flops]
}

proc clock_group_window {flops} {
    set key {}
    set groups [dict create]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        set name [$inst getName]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    set name [$net getName]
                }
            }
        }
        lappend key $name
        dict lappend groups $name $inst
    }
    set ordered {}
    foreach name $key {
        if {[dict exists $groups $name]} {
            lappend ordered {*}[dict get $groups $name]
            dict unset groups $name
        }
    }
    return $ordered
}
