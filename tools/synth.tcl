# Arguments come from the environment, set by tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the time unit (ps); macros come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# RULES
# Registers keep their names and polarity so that equivalence and the
# sign-off RTL check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set options [list -top $top -ignore_assertions]
foreach dir $::env(SYNTH_INCLUDE) {
    lappend options -include $dir
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# RESULTS
write_netlist $out
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
write_register_record $reports/registers.tsv
