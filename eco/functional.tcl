# Release 1.1 patch, spare cells and routing on the release 1.0 database

set start_db $::env(ECO_START_ODB)
set patch_script $::env(ECO_PATCH_TCL)
set results $::env(ECO_RESULTS_DIR)
set reports $::env(ECO_REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
set rules $platform/rcx_patterns.rules
set sdc_files [dict create func $::env(ITC_SDC) shift $::env(ITC_SHIFT_SDC)]
file mkdir $results $reports

# Read the corners, the database and both modes
set lib_dir $platform/lib/NLDM
set corner_libraries [dict create]
foreach corner {SS TT FF} {
    foreach vt {R L SL} {
        foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
            regexp {^(\w+)_(\d+)\.(.*)$} $group -> kind date suffix
            dict lappend corner_libraries $corner $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_$date.$suffix
        }
    }
    dict lappend corner_libraries $corner $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_32x46.lib
    read_liberty [dict get $corner_libraries $corner]
}
puts "eco: reading $start_db"
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
dict for {mode file} $sdc_files {
    read_sdc -mode $mode $file
}
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set hold_scenes {func_TT func_FF shift_TT shift_FF}
set setup_scenes {func_SS shift_SS}

# Keep the start's placement status of every instance
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_count [dict size $start_status]
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Edit procedures that the generated patch calls
set touched_nets [dict create]
set new_insts {}

proc eco_fail {text} {
    puts "eco: FAIL $text"
    exit 1
}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        eco_fail "no net $name"
    }
    dict set ::touched_nets [$net getName] 1
    return $net
}

proc eco_new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        eco_fail "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_insts $inst
    return $inst
}

proc eco_connect {name pin net} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "no pin $name/$pin"
    }
    $iterm connect $net
}

proc eco_rewire {name pin net} {
    set iterm [[eco_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_remove {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::touched_nets [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# Free the rows and start incremental routing
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
        incr fill_count
    }
}
remove_fillers
global_route -start_incremental

# Apply the patch
puts "eco: applying [file tail $patch_script]"
source $patch_script
set patch_insts $new_insts
set removed_count [expr {$start_count - $fill_count - [llength [$block getInsts]] + [llength $patch_insts]}]
puts "eco: [llength $patch_insts] patch cells added, $removed_count cells removed"

# Drop nets that the sweep left without pins
set dropped_nets 0
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr dropped_nets
    }
}
puts "eco: $dropped_nets nets without pins removed"

# Start each new cell at the mean of the placed cells that it connects to, and cells that only meet other new
# cells at the mean of those, in a few passes
proc neighbour_mean {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            set box [$other_inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc seed_places {insts} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set waiting 0
        foreach inst $insts {
            if {[$inst isPlaced]} {
                continue
            }
            set place [neighbour_mean $inst]
            if {$place eq {}} {
                incr waiting
                continue
            }
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
        if {$waiting == 0} {
            return
        }
    }
    eco_fail "$waiting new cells have no placed neighbour"
}

seed_places $patch_insts

# Spare cells: about 1% of the logic cells, spread over bins of the core in proportion to the logic area
# in each, one tie cell per bin holding every spare input low
set spare_kinds {
    INVx2_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3
    AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 2 DFFHQNx1_ASAP7_75t_R 1
}
set spare_share 0.01
set bin_um 20.0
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
set spare_total [expr {round($spare_share * ($logic_cells - [llength $patch_insts]))}]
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

set kind_cycle {}
foreach {master weight} $spare_kinds {
    for {set count 0} {$count < $weight} {incr count} {
        lappend kind_cycle $master
    }
}
set spare_insts {}
set spare_counts [dict create]
set tie_count 0
set kind_index 0
foreach share [lsort -index 0 $shares] {
    lassign $share key count
    if {$count == 0} {
        continue
    }
    lassign $key column row
    set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
    set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
    set tie [eco_cell spare_tie_$tie_count TIELOx1_ASAP7_75t_R]
    set tie_net [odb::dbNet_create $block spare_tie_net_$tie_count]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_insts $tie
    incr tie_count
    for {set index 0} {$index < $count} {incr index} {
        set master [lindex $kind_cycle [expr {$kind_index % [llength $kind_cycle]}]]
        incr kind_index
        regexp {^([A-Z0-9]+?)x} $master -> kind
        dict incr spare_counts $kind
        set name spare_[string tolower $kind]_[dict get $spare_counts $kind]
        set inst [eco_cell $name $master]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        set offset [expr {($index % 4) * round(2.0 * $dbu) - round(3.0 * $dbu)}]
        set lift [expr {($index / 4) * round(2.16 * $dbu) - round(2.16 * $dbu)}]
        $inst setLocation [expr {$x + $offset}] [expr {$y + $lift}]
        $inst setPlacementStatus PLACED
        lappend spare_insts $inst
    }
}
puts "eco: [expr {[llength $spare_insts] - $tie_count}] spare cells and $tie_count tie cells for $logic_cells logic cells"
dict for {kind count} $spare_counts {
    puts "eco: spare $kind $count"
}
global_connect

# Lock every start cell until the database is written, since the repair steps legalize on their own too
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] start cells locked"

# Legalize the new cells alone, each with a free site on both sides. They gather at the counters, whose
# area is full already, and without the padding their pins were too close for the router.
proc legalize_new {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_status [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
    detailed_placement
}
legalize_new
check_placement

# Report how far the legalizer took the patch cells from their seeds
set moved_far 0
foreach inst $patch_insts {
    set place [neighbour_mean $inst]
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - [lindex $place 0]) + abs([$box yMin] - [lindex $place 1])) / double($dbu)}]
    if {$distance > 20.0} {
        incr moved_far
    }
}
puts "eco: $moved_far patch cells lie over 20 um from their neighbours' mean"

write_db $results/eco_1_patch.odb
puts "eco: wrote $results/eco_1_patch.odb"

# Repair, route and check
set eco_dir [file dirname [info script]]
source $eco_dir/repair.tcl
write_db $results/eco_2_repair.odb
source $eco_dir/route.tcl

set failures {}
detailed_route -check_only -output_drc $reports/eco_drc.rpt
set channel [open $reports/eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$drc_count > 0} {
    lappend failures "$drc_count routing violations"
}
set antenna_count [check_antennas]
if {$antenna_count > 0} {
    lappend failures "$antenna_count antenna violations"
}
if {![design_is_routed]} {
    lappend failures "unrouted nets"
}
puts "eco: extracting parasitics with [file tail $rules]"
extract_parasitics -ext_model_file $rules -for_timing
summary "routed,"
foreach failure $failures {
    puts "eco: FAIL $failure"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
write_db $results/5_route.odb
puts "eco: wrote $results/5_route.odb"
if {[llength $failures]} {
    exit 1
}
