# TIMING VIEW OF THE SLICE
# One corner per session, from constraints without set_driving_cell, as flow/views.tcl writes the
# partitions' views. The partitions inside are timed by their own views. The top's wires take the
# sign-off run's parasitics of this layout, which the flat timing reads too: the flow's extraction
# came out up to 17 ps faster on a mesh output path, so a view from it would be optimistic.
read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The bridge drives the clock pins from its own trees, so the view carries no source latency; the
# slice's trees are propagated, so that the view gives their insertion delay.
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]
set cell [[ord::get_db_block] getName]
write_timing_model -cell_name $cell -library_name ${cell}_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
