# Static drop of a grid candidate

# Read a database, give each memory its power of the specification and spread the standard cells' power
# evenly over the cells in the core, then feed each rail over its M9 straps, as the sign-off does.
set net_name $::env(STUDY_NET)
set volts 0.63
set cell_watts [expr {$::env(STUDY_CELL_MW) / 1000.0}]
set macro_watts [dict create $::env(ITC_WAY_MASTER) [expr {$::env(STUDY_WAY_MW) / 1000.0}] \
    $::env(ITC_PLRU_MASTER) [expr {$::env(STUDY_PLRU_MW) / 1000.0}]]
read_db $::env(STUDY_ODB)

# Resistances of the sign-off's extraction rules, in ohms a square and a cut
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2
    M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $volts
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# Powers
set cells {}
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
        incr macros
    } elseif {[$inst isPlaced] && ![string match FILLER* $master]} {
        lappend cells $inst
    }
}
foreach inst $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_watts / [llength $cells]}]
}
puts "ir_study: $macros macros, [llength $cells] cells share $::env(STUDY_CELL_MW) mW"

# Feed the rail over its M9 straps only
set net [$block findNet $net_name]
set sources {}
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend sources [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set swire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net study_source]
}
set pin [odb::dbBPin_create $bterm]
foreach box $sources {
    odb::dbBox_create $pin [$tech findLayer M9] {*}$box
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $::env(STUDY_OUT)

# Worst drop at the memories' pins and at the other cells
set channel [open $::env(STUDY_OUT)]
gets $channel
set worst [dict create memories 0.0 cells 0.0]
while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
    set group [expr {[string match *u_macro* $name] ? "memories" : "cells"}]
    dict set worst $group [expr {max([dict get $worst $group], $drop)}]
}
close $channel
dict for {group drop} $worst {
    puts [format "ir_study: %s worst drop at the %s %.1f mV (%.2f%%)" $net_name $group [expr {1000 * $drop}] \
        [expr {100 * $drop / $volts}]]
}
