# ROUTED LAYOUT CHECK
# Fails on a router violation, an unrouted net, an unconnected supply pin, an illegal macro, an
# unconstrained endpoint, or negative slack that signoff/pending does not list for the level.
# CHECK_STEM names the database, CHECK_LEVEL the level's name in signoff/pending.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STEM).odb $::env(CHECK_STEM).sdc
set level $::env(CHECK_LEVEL)
set block [ord::get_db_block]
set failures 0

proc finding {ok text} {
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# pending rows, by their keys
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^([^#\s]\S*)} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}
proc listed {item} {
    foreach key $::pending {
        if {[string match $key $item] || [string match $item $key]} {
            return 1
        }
    }
    return 0
}

# ROUTING
set markers $::env(REPORTS_DIR)/$::env(CHECK_STEM)_check_route_drc.rpt
file delete -force $markers
detailed_route -check_only -output_drc $markers
set violations 0
if {[file exists $markers]} {
    set handle [open $markers]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
finding [expr {$violations == 0}] "router violations: $violations"
finding [design_is_routed] "every net routed"
set antennas [check_antennas]
finding [expr {$antennas == 0}] "antenna violations: $antennas"

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr loose
                if {$loose <= 5} {
                    puts "      [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
                }
            }
        }
    }
}
finding [expr {$loose == 0}] "supply pins off their nets: $loose"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        # A net without supply pins is fed at points that sign-off's power sources give.
        set options [expr {[llength [$net getBTerms]] ? {} : {-dont_require_terminals}}]
        finding [expr {[catch {check_power_grid -net [$net getName] {*}$options} message] == 0}] \
            "grid of [$net getName] in one piece"
    }
}

# MACROS
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    finding [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name fixed in place"
    finding [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] \
        && [$box yMax] <= [$die yMax]}] "macro $name inside the die"
    finding [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "macro $name on the manufacturing grid"
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        finding [expr {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1}] \
            "macro $name clear of $other_name"
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
finding [expr {[catch {check_placement} message] == 0}] "placement legal"

# CONSTRAINTS
# CHECK_SDC adds the sign-off mode's own files, such as the case analysis that holds scan_en.
# An input port that drives nothing has no path to constrain and is left out.
if {[info exists ::env(CHECK_SDC)]} {
    foreach sdc $::env(CHECK_SDC) {
        read_sdc $sdc
    }
}
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
set open_ends {}
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || [string match {\[*} $name]} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        continue
    }
    lappend open_ends $name
}
finding [expr {[llength $open_ends] == 0}] "every endpoint constrained and clocked: [llength $open_ends] open"
if {[llength $open_ends]} {
    puts [join [lrange $open_ends 0 10] "\n"]
}

# SLACK
# The flow times its functional constraints, with the slow corner for setup and both for hold.
# Sign-off names its items setup/MODE/CORNER and hold/MODE/CORNER, so a pending row for any
# corner of the mode lists a miss.
foreach kind {setup hold} {
    with_output_to_variable slack {report_worst_slack -[expr {$kind eq "setup" ? "max" : "min"}] -digits 1}
    regexp {(-?[0-9.]+)\s*$} [string trim $slack] -> value
    set item "$level:slack:$kind/func/*"
    if {$value >= 0} {
        finding 1 "$kind slack $value ps"
    } elseif {[listed $item]} {
        puts "ok    $kind slack $value ps, listed in signoff/pending"
    } else {
        finding 0 "$kind slack $value ps, not listed in signoff/pending as $item"
    }
}

puts "check_route $level: [expr {$failures ? "FAIL, $failures findings" : "pass"}]"
if {$failures} {
    exit 1
}
