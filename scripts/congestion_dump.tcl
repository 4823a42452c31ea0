# Global route congestion dump

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "congestion dump: $::env(DUMP_ODB) holds no global route grid"
    exit 1
}
set out [open $::env(DUMP_FILE) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $out "columns $columns"
puts $out "rows $rows"

# List the macros with the layers they block
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set blocked {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [lsearch $blocked [$layer getName]] < 0} {
            lappend blocked [$layer getName]
        }
    }
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blocked"
}

# Write capacity and usage of each gcell, one line a row and layer
set layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set lines {}
    set total 0
    for {set y 0} {$y < [llength $rows]} {incr y} {
        set cells {}
        for {set x 0} {$x < [llength $columns]} {incr x} {
            set capacity [$grid getCapacity $layer $x $y]
            lappend cells [expr {round($capacity)}] [expr {round([$grid getUsage $layer $x $y])}]
            set total [expr {$total + $capacity}]
        }
        lappend lines "row [$layer getName] $y $cells"
    }
    if {$total > 0} {
        puts $out "layer [$layer getName] [$layer getDirection]"
        puts $out [join $lines \n]
        incr layers
    }
}

close $out
puts "congestion dump: $layers layers of [llength $columns] x [llength $rows] gcells into $::env(DUMP_FILE)"
