# Hold ECO on the routed design, with the memories of the flow variant

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
set source_db $results/5_3_fillcell.odb
set rules $platform/rcx_patterns.rules
set sdc_files [dict create func $::env(ITC_SDC) shift $::env(ITC_SHIFT_SDC)]

# Aim for 10 ps of hold slack. On the routes of route-8 the extraction here read up to 5.7 ps
# more hold slack than sign-off's (0.5 ps at the median). The margin covers that and equals
# the flow's own hold margin.
set margin 10.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set margin $::env(ECO_HOLD_MARGIN)
}

# Stop at more endpoints than an ECO should mend, since that is work for the flow's own repair.
# Routed parasitics leave about 60 endpoints of a clean run within the margin at FF.
set most_endpoints 200

# Check the inputs
set lib_dir $platform/lib/NLDM
set libraries {}
foreach corner {SS TT FF} {
    foreach vt {R L SL} {
        foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
            regexp {^(\w+)_(\d+)\.(.*)$} $group -> kind date suffix
            dict lappend libraries $corner $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_$date.$suffix
        }
    }
    dict lappend libraries $corner $lib_dir/$::env(ITC_WAY_MASTER).lib $lib_dir/$::env(ITC_PLRU_MASTER).lib
}
foreach file [list $source_db $rules {*}[dict values $sdc_files] {*}[concat {*}[dict values $libraries]]] {
    if {![file readable $file]} {
        puts "eco: cannot read $file"
        exit 1
    }
}
file mkdir $reports

# Read every corner and the routed database
puts "eco: reading $source_db"
foreach corner {SS TT FF} {
    read_liberty [dict get $libraries $corner]
}
read_db $source_db
set block [ord::get_db_block]

# Read both modes as sign-off does, with scan_en held by case analysis in each
if {[info exists ::env(ITC_SCAN_EN_FREE)]} {
    unset ::env(ITC_SCAN_EN_FREE)
}
set ::clock_tree_built 1
dict for {mode file} $sdc_files {
    read_sdc -mode $mode $file
}
set scenes {}
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
        lappend scenes ${mode}_$corner
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set hold_scenes {func_TT func_FF shift_TT shift_FF}
set setup_scenes {func_SS shift_SS}

# Extract the routed wires
proc extract {} {
    puts "eco: extracting parasitics with [file tail $::rules]"
    extract_parasitics -ext_model_file $::rules -for_timing
}

# Find endpoints under a hold slack in the given scenes, with their worst slack in ps
proc hold_endpoints {scene_list limit} {
    set found {}
    foreach scene $scene_list {
        foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $limit \
                -group_path_count 100000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $found $name] || $slack < [dict get $found $name]} {
                dict set found $name $slack
            }
        }
    }
    return $found
}

# Give the worst slack at one pin over the given scenes
proc pin_slack {pin side scene_list} {
    set worst ""
    foreach scene $scene_list {
        foreach path [find_timing_paths -to $pin -path_delay $side -scene $scene -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Summarize each scene for the report
proc scene_summary {} {
    set lines {}
    foreach scene $::scenes {
        set short [dict size [hold_endpoints [list $scene] $::margin]]
        set failing [dict size [hold_endpoints [list $scene] 0]]
        lappend lines [format "%-9s %10.2f %10.2f %10d %10d" $scene [worst_slack -min -scene $scene] \
            [worst_slack -max -scene $scene] $failing $short]
    }
    return $lines
}

extract
set before [scene_summary]
foreach line $before {
    puts "eco: before $line"
}

# Raise thresholds where setup allows. The twins keep the wires, and the slower cells only
# add hold slack, so the hold repair below follows. The margin leaves room for the gap
# between this extraction and sign-off's.
source [file join [file dirname [info script]] .. flow vt_recover.tcl]
set vt_margin 15.0
set recovered [recover_vt $vt_margin]
puts "eco: $recovered cells moved to a higher threshold"

# Insert delay cells at the D pins of short endpoints, each sized by the timer. A cell that
# leaves its pin under the margin is made larger, and a second one goes in front of it once
# the largest is not enough. Sizing stops where setup at the slow corner would drop below
# zero, and the final check then fails.
set ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set cells_per_pin 2
set dbu [$block getDbUnitsPerMicron]
set added {}
set touched_nets {}
set first_slack [hold_endpoints $hold_scenes $margin]
set targets $first_slack
if {[dict size $targets] > $most_endpoints} {
    puts "eco: [dict size $targets] endpoints under $margin ps, more than $most_endpoints"
    exit 1
}
set round 0
unset_dont_use [get_lib_cells */HB*]
while {[dict size $targets] && $round < 2} {
    incr round
    puts "eco: round $round, [dict size $targets] endpoints under $margin ps"
    remove_fillers
    global_route -start_incremental

    dict for {name slack} $targets {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        set setup_floor [expr {min(0.0, [pin_slack $pin max $setup_scenes])}]
        lappend touched_nets [[$iterm getNet] getName]

        set count 0
        set stop 0
        while {$slack < $margin && $count < $cells_per_pin && !$stop} {
            incr count
            set cell [get_full_name [insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $pin \
                -location $location -buffer_name eco_hold -net_name eco_hold_net]]
            set chosen [lindex $ladder 0]
            set slack [pin_slack $pin min $hold_scenes]
            set stop [expr {[pin_slack $pin max $setup_scenes] < $setup_floor}]
            foreach size [lrange $ladder 1 end] {
                if {$stop || $slack >= $margin} {
                    break
                }
                replace_cell $cell $size
                if {[pin_slack $pin max $setup_scenes] < $setup_floor} {
                    replace_cell $cell $chosen
                    set stop 1
                    break
                }
                set chosen $size
                set slack [pin_slack $pin min $hold_scenes]
            }
            lappend added [list $cell $chosen $name]
            lappend touched_nets [get_full_name [get_nets -of_objects [get_pins $cell/Y]]]
            puts [format "eco: %s gets %s, hold %.2f ps, setup %.2f ps" $name $chosen $slack \
                [pin_slack $pin max $setup_scenes]]
        }
    }

    # Legalize the new cells alone
    set new_cells [lmap entry $added {lindex $entry 0}]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Route the changed nets again
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_eco_drc.rpt -or_seed 1 -verbose 1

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

    extract
    set targets [hold_endpoints $hold_scenes $margin]
}
set_dont_use [get_lib_cells */HB*]

# Count what is left
set failures {}
set after [scene_summary]
foreach line $after {
    puts "eco: after  $line"
}
foreach line $after {
    lassign $line scene hold setup failing
    if {$failing > 0} {
        lappend failures "$failing hold violators in $scene"
    }
}
foreach scene $setup_scenes {
    set wns_before [lindex [lsearch -inline -index 0 $before $scene] 2]
    set wns_after [worst_slack -max -scene $scene]
    if {$wns_after < 0 && $wns_after < $wns_before} {
        lappend failures [format "setup in %s fell to %.2f ps" $scene $wns_after]
    }
}
dict for {name slack} $targets {
    if {[dict exists $first_slack $name]} {
        lappend failures [format "%s still at %.2f ps" $name $slack]
    }
}

# Check the routing
detailed_route -check_only -output_drc $reports/5_eco_drc.rpt
set channel [open $reports/5_eco_drc.rpt]
set drc_text [read $channel]
close $channel
set drc_count [regexp -all -line {^\s*violation type} $drc_text]
if {$drc_count > 0 || [string trim $drc_text] ne ""} {
    lappend failures "$drc_count routing violations in 5_eco_drc.rpt"
}
set antenna_count [check_antennas]
if {$antenna_count > 0} {
    lappend failures "$antenna_count antenna violations"
}
if {![design_is_routed]} {
    lappend failures "unrouted nets"
}

# Write the report
set report_name [expr {[llength $failures] ? "5_eco-failed.rpt" : "5_eco.rpt"}]
file delete $reports/5_eco.rpt $reports/5_eco-failed.rpt
set channel [open $reports/$report_name w]
puts $channel "Hold ECO of [file tail $source_db], margin $margin ps\n"
puts $channel [format "%-9s %10s %10s %10s %10s" scene "hold wns" "setup wns" "hold < 0" "< margin"]
foreach label {before after} {
    puts $channel "$label"
    foreach line [set $label] {
        puts $channel $line
    }
}
puts $channel "\nHold slack at TT and FF, in ps"
puts $channel [format "%-50s %8s %8s" endpoint before after]
dict for {name slack} $first_slack {
    puts $channel [format "%-50s %8.2f %8.2f" $name $slack [pin_slack [get_pins $name] min $hold_scenes]]
}
puts $channel "\nCells on a higher threshold: $recovered"
puts $channel "\nCells added: [llength $added]"
foreach entry $added {
    puts $channel [join $entry "  "]
}
if {[llength $failures]} {
    puts $channel "\nFailures"
    foreach failure $failures {
        puts $channel $failure
    }
}
close $channel

# Write the design, or keep the failed one apart
if {[llength $failures]} {
    foreach failure $failures {
        puts "eco: FAIL $failure"
    }
    write_db $results/5_eco-failed.odb
    puts "eco: wrote $results/5_eco-failed.odb and $reports/$report_name"
    exit 1
}
if {![llength $added] && !$recovered} {
    file copy -force $source_db $results/5_route.odb
    puts "eco: nothing to fix, 5_route.odb is 5_3_fillcell.odb unchanged"
} else {
    write_db $results/5_route.odb
    puts "eco: [llength $added] delay cells added, $recovered cells on a higher threshold"
}
write_def $results/5_route.def
puts "eco: wrote $results/5_route.odb, 5_route.def and $reports/5_eco.rpt"
