source [file join [file dirname [file dirname [info script]]] clock_split.tcl]

# SCAN CHAINS
# The top's chains stay within one clock domain: scan_in[12:10] take the core_clk flops in three
# bands from west to east, scan_in[13] the apb_clk flops, scan_in[14] the mesh stage 1 and
# scan_in[15] the mesh stage 2. Within a chain the flops are walked in 10 um columns, down one
# column and up the next. QN feeds the next SI, so every chain inverts at each flop. The reset
# synchronizers have an asynchronous clear and no scan twin, so they stay off the chains.
set block [ord::get_db_block]
set stripe [ord::microns_to_dbu 10.0]

# the port at the root of a clock net, through buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc column_order {flops stripe} {
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        lappend keyed [list [expr {$x / $stripe}] $y $inst]
    }
    set ordered {}
    set downward 1
    foreach column [lsort -unique -integer [lmap item $keyed {lindex $item 0}]] {
        set members [lsearch -all -inline -index 0 -integer $keyed $column]
        set members [lsort -integer -index 1 {*}[expr {$downward ? {-decreasing} : {}}] $members]
        foreach item $members {
            lappend ordered [lindex $item 2]
        }
        set downward [expr {!$downward}]
    }
    return $ordered
}

# The chain's port was tied low in the RTL. The tie goes, and a buffer from the last flop drives
# the port.
proc end_chain {block chain last} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 1} {
        error "scan stitch: scan_out\[$chain\] is not driven by a tie of its own"
    }
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [[$last findITerm QN] getNet]
    [$buffer findITerm Y] connect $net
    set location [$last getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
}

proc stitch {block chain flops} {
    set flops [clock_group_order $flops]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }
    end_chain $block $chain [lindex $flops end]
    puts "scan stitch: chain $chain has [llength $flops] flops"
}

# DOMAINS
set groups [dict create core_clk {} apb_clk {} stage1 {} stage2 {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "mesh_clk"} {
        set root [expr {[string match "u_mesh.stage1_*" [$inst getName]] ? "stage1" : "stage2"}]
    }
    if {![dict exists $groups $root]} {
        error "scan stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend groups $root $inst
}

# CHAINS
set core_flops {}
foreach inst [dict get $groups core_clk] {
    lappend core_flops [list [lindex [center $inst] 0] $inst]
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] {lindex $item 1}]
set total [llength $core_flops]
foreach chain {10 11 12} band {0 1 2} {
    set members [lrange $core_flops [expr {$band * $total / 3}] [expr {($band + 1) * $total / 3 - 1}]]
    stitch $block $chain [column_order $members $stripe]
}
stitch $block 13 [column_order [dict get $groups apb_clk] $stripe]
stitch $block 14 [column_order [dict get $groups stage1] $stripe]
stitch $block 15 [column_order [dict get $groups stage2] $stripe]
