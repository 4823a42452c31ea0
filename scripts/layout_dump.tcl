# Layout dump for the pictures

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# List the cells, leaving out fillers
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    puts $out "inst $index [$inst getName] [$master getName] [$master getType]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    set number([$inst getName]) $index
    incr index
}

# List the pins of every signal and clock net
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[info exists number($name)]} {
            lappend pins "$number($name):[[$iterm getMTerm] getName]:[$iterm getIoType]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]:[$bterm getIoType]"
    }
    puts $out "net [$net getName] $type [join $pins { }]"
}

# Write a net's wires, leaving out vias, as lines of one kind
proc write_wires {out kind net} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        puts $out "$kind [$net getName] [[$shape getTechLayer] getName]\
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr count
    }
    return $count
}

# Write the wires of the clock nets
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    write_wires $out wire $net
}

# List the ports
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $out "port [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the wires of the nets listed in DUMP_WIRE_NETS, when it is set
if {[info exists ::env(DUMP_WIRE_NETS)]} {
    set list [open $::env(DUMP_WIRE_NETS)]
    set names {}
    foreach line [split [read $list] \n] {
        if {[regexp {^\S+} $line name]} {
            lappend names $name
        }
    }
    close $list
    if {$names eq {}} {
        error "layout dump: $::env(DUMP_WIRE_NETS) lists no nets"
    }
    set routes 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "layout dump: net $name of $::env(DUMP_WIRE_NETS) is not in the database"
        }
        if {[$net getWire] eq "NULL"} {
            continue
        }
        incr routes [write_wires $out route $net]
    }
    puts "layout dump: $routes wires of [llength $names] listed nets"
}

close $out
puts "layout dump: $index cells into $::env(DUMP_FILE)"
