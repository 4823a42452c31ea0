# Spare cells

# Spread about 1% of the logic cells as spares over 20 um bins of the core, in proportion to the logic
# area in each, as release 1.1 does, with one tie cell per bin holding every spare input low. The spare
# flops are scan flops, so that a flop added in metal joins a chain through its own SI and SE pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_kinds {
    INVx2_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3
    AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_R 1
}
set spare_share 0.01
set bin_um 20.0

# Measure the logic area in each bin
set core [$block getCoreArea]
set bin [expr {round($bin_um * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set logic_cells 0
set bin_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr logic_cells
    set box [$inst getBBox]
    set column [expr {min($columns - 1, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin)}]
    set row [expr {min($rows - 1, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin)}]
    dict incr bin_area "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
}
set spare_total [expr {round($spare_share * $logic_cells)}]
set area_total 0
dict for {key area} $bin_area {
    incr area_total $area
}

# Share the spares out by largest remainder
set shares {}
set given 0
dict for {key area} $bin_area {
    set exact [expr {double($spare_total) * $area / $area_total}]
    set whole [expr {int($exact)}]
    incr given $whole
    lappend shares [list $key $whole [expr {$exact - $whole}]]
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set index 0} {$given < $spare_total} {incr index} {
    lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
    incr given
}

# Place a tie cell and its spares near each bin's centre, for detailed placement to legalize
set kind_cycle {}
foreach {master weight} $spare_kinds {
    for {set count 0} {$count < $weight} {incr count} {
        lappend kind_cycle $master
    }
}
proc spare_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    return [odb::dbInst_create [ord::get_db_block] $master $name]
}

set spare_count 0
set spare_counts [dict create]
set tie_count 0
set kind_index 0
set logic_spares {}
foreach share [lsort -index 0 $shares] {
    lassign $share key count
    if {$count == 0} {
        continue
    }
    lassign $key column row
    set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
    set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
    set tie [spare_cell spare_tie_$tie_count TIELOx1_ASAP7_75t_R]
    set tie_net [odb::dbNet_create $block spare_tie_net_$tie_count]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend logic_spares [$tie getName]
    incr tie_count
    for {set index 0} {$index < $count} {incr index} {
        set master [lindex $kind_cycle [expr {$kind_index % [llength $kind_cycle]}]]
        incr kind_index
        regexp {^([A-Z0-9]+?)x} $master -> kind
        dict incr spare_counts $kind
        set inst [spare_cell spare_[string tolower $kind]_[dict get $spare_counts $kind] $master]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        set offset [expr {($index % 4) * round(2.0 * $dbu) - round(3.0 * $dbu)}]
        set lift [expr {($index / 4) * round(2.16 * $dbu) - round(2.16 * $dbu)}]
        $inst setLocation [expr {$x + $offset}] [expr {$y + $lift}]
        $inst setPlacementStatus PLACED
        incr spare_count
        if {$kind ne "SDFH"} {
            lappend logic_spares [$inst getName]
        }
    }
}
global_connect

# Keep repair off the spare gates and ties. The spare flops stay free, because the tree builder stops at a
# flop that it may not touch, and their clock pins are tied, so the tree leaves them out.
set_dont_touch [get_cells $logic_spares]
puts "spares: $spare_count spare cells and $tie_count tie cells for $logic_cells logic cells"
dict for {kind count} $spare_counts {
    puts "spares: $kind $count"
}
