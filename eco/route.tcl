# Release 1.1 routing of the patch

# Route the new nets and every net whose pins changed
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $touched_nets $name] || ![dict exists $start_nets $name]} {
        incr rerouted
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: $rerouted nets to route"
global_route -end_incremental

# Route in detail, going on from the last wires while violations are left
proc drc_count {} {
    set channel [open $::reports/eco_drc.rpt]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}
detailed_route -output_drc $reports/eco_drc.rpt -or_seed 1 -verbose 1
for {set call 2} {$call <= 4 && [drc_count] > 0} {incr call} {
    puts "eco: detailed route call $call, [drc_count] violations left"
    detailed_route -output_drc $reports/eco_drc.rpt -or_seed 1 -verbose 1
}

# Mend antennas on the new wires, and route again where that added diodes
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "eco: antenna round $round, $antennas violations"
    if {$antennas == 0} {
        break
    }
    repair_antennas
    detailed_route -output_drc $reports/eco_drc.rpt -or_seed 1 -verbose 1
}

# Fill the rows as the flow does
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement
