# PARTITION CURRENT
# The solver gives a hardened block one current node, joined to its supply pins at the block's
# centre column. Each partition is therefore cut into columns IR_COLUMN_UM wide, each a block of
# its own that carries its share of the partition's pins and power, and the partition's own pins
# are taken off the net. Run with IR_STAGE=split once, then IR_STAGE=solve for each net.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(IR_INPUTS)

if {$::env(IR_STAGE) eq "split"} {
    set library [odb::dbLib_create [ord::get_db] ir_columns $tech]
    set step [ord::microns_to_dbu $::env(IR_COLUMN_UM)]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $ir_partitions} {
            continue
        }
        set box [$inst getBBox]
        set columns [expr {max(1, int(ceil(double([$box getDX]) / $step)))}]
        set width [expr {[$box getDX] / $columns}]
        set name [$inst getName]
        for {set column 0} {$column < $columns} {incr column} {
            set left [expr {[$box xMin] + $column * $width}]
            set right [expr {$column == $columns - 1 ? [$box xMax] : $left + $width}]
            set master [odb::dbMaster_create $library ${name}_column$column]
            $master setType BLOCK
            $master setWidth [expr {$right - $left}]
            $master setHeight [$box getDY]
            foreach net_name {VDD VSS} {
                set net [$block findNet $net_name]
                set term [odb::dbMTerm_create $master $net_name INOUT [$net getSigType]]
                set pin [odb::dbMPin_create $term]
                set shapes 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                        continue
                    }
                    foreach geometry [$iterm getGeometries] {
                        lassign $geometry layer rect
                        set x0 [expr {max([$rect xMin], $left)}]
                        set x1 [expr {min([$rect xMax], $right)}]
                        if {$x1 <= $x0} {
                            continue
                        }
                        odb::dbBox_create $pin $layer [expr {$x0 - $left}] [expr {[$rect yMin] - [$box yMin]}] \
                            [expr {$x1 - $left}] [expr {[$rect yMax] - [$box yMin]}]
                        incr shapes
                    }
                }
                if {$shapes == 0} {
                    error "column $column of $name has no $net_name pin"
                }
            }
            $master setFrozen
            set part [odb::dbInst_create $block $master ${name}_column$column]
            $part setLocation $left [$box yMin]
            $part setPlacementStatus FIRM
            foreach net_name {VDD VSS} {
                [$part findITerm $net_name] connect [$block findNet $net_name]
            }
            lappend cells ${name}_column$column
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {POWER GROUND}} {
                $iterm disconnect
            }
        }
        puts "ir: $name in $columns columns of [format %.2f [ord::dbu_to_microns $width]] um"
    }

    # The solver asks a Liberty cell of every block that carries power.
    set liberty [open $::env(IR_COLUMNS_LIB) w]
    puts $liberty "library (ir_columns) {\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";"
    puts $liberty "  leakage_power_unit : \"1nW\";\n  capacitive_load_unit (1,ff);\n  nom_voltage : $ir_volts;"
    puts $liberty "  voltage_map (VDD, $ir_volts);\n  voltage_map (VSS, 0);"
    foreach cell $cells {
        puts $liberty "  cell ($cell) {\n    area : 1;"
        puts $liberty "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }"
        puts $liberty "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }\n  }"
    }
    puts $liberty "}"
    close $liberty
    write_db $::env(IR_SPLIT_ODB)
    exit
}

# RESISTANCE
# The kit's resistance a micron at the least width, as the platform gives it, as sheet resistance.
foreach {kind layer_name kohms} $ir_resistance {
    set layer [$tech findLayer $layer_name]
    if {$kind eq "via"} {
        $layer setResistance [expr {$kohms * 1000.0}]
    } else {
        $layer setResistance [expr {$kohms * 1000.0 * [ord::dbu_to_microns [$layer getWidth]]}]
    }
}
foreach layer_name $ir_layers {
    if {[[$tech findLayer $layer_name] getResistance] <= 0} {
        error "layer $layer_name of the grid has no resistance"
    }
}

# POWER
read_liberty $::env(IR_COLUMNS_LIB)
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $ir_volts
    }
    if {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}
set columns {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_column[0-9]+$} [$inst getName] -> parent]} {
        dict incr columns $parent
    }
}
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $ir_watts $name]} {
        set watts [dict get $ir_watts $name]
    } elseif {[regexp {^(.*)_column[0-9]+$} [$inst getName] -> parent]} {
        set watts [expr {[dict get $ir_partition_watts $parent] / [dict get $columns $parent]}]
    } else {
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
}
puts [format "ir: %.2f mW on the instances" [expr {$total * 1000}]]

# FEED POINTS
set net [$block findNet $::env(IR_NET)]
set port [odb::dbBTerm_create $net ir_feed]
set pin [odb::dbBPin_create $port]
set half [ord::microns_to_dbu [expr {$::env(IR_FEED_UM) / 2}]]
foreach source [dict get $ir_sources $::env(IR_NET)] {
    lassign $source layer_name x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_VOLTAGES)
