# AFTER THE CLOCK TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now: the
# constraints are read again with the tree built, then timing is repaired and the cells legalized.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD CELLS
# CTS_HOLD_CELLS frees the hold cells for this repair alone, where the flow bars them elsewhere:
# with them free, the tree builder chose weaker buffers at the top and added 100 ps of insertion.
if {[info exists ::env(CTS_HOLD_CELLS)] && $::env(CTS_HOLD_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]
}
repair_timing_helper

# PORT BUFFERS
# The timing-driven placement takes the port buffer off some inputs (23 of the MAC partition's
# fold and response inputs), and sign-off asks for a buffer at every port that switches. Each
# input that meets logic gets a buffer again, and every input buffer is kept from later repairs.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}
        || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [[$first getMaster] getType] eq "CORE"
        && [regexp {^(BUF|HB[1-4]xp67)} [[$first getMaster] getName]]} {
        set_dont_touch [get_cells [$first getName]]
        continue
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name port_buffer_$added -net_name port_net_$added]
    set_dont_touch $buffer
    incr added
}
puts "port buffers: $added inputs buffered again"
detailed_placement
