# PORT BUFFERS
# With the hold cells free, timing-driven placement and the repair after the tree size every port
# buffer with slack down to HB1xp67, the smallest buffer: the partitions' outputs then reached the
# top with twice the slew and 50 to 90 ps late. Each output buffer goes back to BUFx2 of its
# threshold and is kept from later repairs. An input buffer may stay a hold cell, which pads
# the input's hold inside the partition, where its view accounts for it.
set block [ord::get_db_block]
set restored 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^output[0-9]+$} [$inst getName]]
            || ![regexp {^(HB[1-4]xp67|BUFx[0-9]+f?)_ASAP7_75t_(L|SL)$} $master -> kind flavor]} {
            continue
        }
        if {[string match HB* $kind]} {
            $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavor]
            incr restored
        }
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "port buffers: $kept kept, $restored of them hold cells back to BUFx2"
