# Hold buffer area check

set limit_pct 10.0
set def_file $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : [file rootname [file tail $def_file]]}]

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source [file join [file dirname [info script]] memory_masters.tcl]
read_memory_masters check_hold_buffers $platform
if {[catch {read_def $def_file} message]} {
    puts "check_hold_buffers: hold: $stage: cannot read $def_file with masters $way_master and $plru_master ($message): FAIL"
    exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_hold_buffers: $stage: $def_file, [llength [$block getInsts]] instances"

# Add up standard-cell area
# Hold repair names each buffer it inserts hold<N>, and the routed-database repair names its
# delay cells eco_hold<N>, which is how the buffers are found here.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(hold\d+|eco_hold\d*)$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}
puts [format "check_hold_buffers: %s: %.1f um2 of standard cells, macros, taps, fillers and decaps left out" $stage $cell_area]
foreach {master count} [lsort -stride 2 -integer -index 1 -decreasing $hold_masters] {
    puts "check_hold_buffers: $stage: $count x $master"
}

# Judge the hold buffer share
if {$cell_area == 0.0} {
    puts "check_hold_buffers: hold: $stage: no standard cells in $def_file: FAIL"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set text [format "%s: %d hold buffers (named hold<N> or eco_hold<N>), %.1f um2, %.2f%% of standard-cell area, limit under %.0f%%" \
    $stage $hold_count $hold_area $share $limit_pct]
if {$share >= $limit_pct} {
    puts "check_hold_buffers: hold: $text: FAIL"
    exit 1
}
puts "check_hold_buffers: hold: $text: ok"
