# TIMING VIEW OF A ROUTED PARTITION
# One corner per session: with several loaded, the fast view would carry the slow clock-to-output.
# The constraints come without set_driving_cell, whose delay would otherwise count into every arc.
read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
extract_parasitics -for_timing -ext_model_file $::env(VIEW_RULES)

# The top drives the clock pin from its own tree, so the view carries no source latency; the
# partition's tree is propagated, so that the view gives its insertion delay.
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]
set cell [[ord::get_db_block] getName]
write_timing_model -cell_name $cell -library_name ${cell}_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
