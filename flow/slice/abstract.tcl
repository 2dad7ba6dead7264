# PARTITION ABSTRACT
# One corner per session: with both loaded, the fast view would carry the slow clock-to-output.
# The constraints come without set_driving_cell, whose delay would otherwise count into every arc.
read_db $::env(ABSTRACT_ODB)
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top builds its own tree to the partition's clock pin, so the view carries no source latency.
# Behind a built tree the clocks are propagated, so that the view's clock tree path gives the
# partition's insertion delay, against which the top balances its own tree.
set_clock_latency -source 0 [all_clocks]
if {[info exists ::env(ABSTRACT_TREE)]} {
    set_propagated_clock [all_clocks]
}
set cell [[ord::get_db_block] getName]
write_timing_model -cell_name $cell -library_name ${cell}_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
