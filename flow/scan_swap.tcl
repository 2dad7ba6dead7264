# SCAN FLOPS
# Each plain flop is replaced by the scan flop of the same drive and threshold flavour, under the
# same name. Both have only QN, so D, CLK and QN keep their nets; SE goes to scan_en and SI stays
# open until the chains are stitched by location after global placement. The kit's scan
# flop has no asynchronous reset, so flops with one stay out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
