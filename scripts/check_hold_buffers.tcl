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

# Rule for hold cells
# A hold cell is any instance on an HB delay cell, whatever its name, or any instance that a hold step
# named. The flow bars the HB cells from synthesis on and frees them only while hold is mended, so none
# of them serves another purpose. Hold repair also swaps port buffers (input<N>) to delay cells, and
# these count in full. The names add the ordinary buffers of the flow's hold repair and any inserted
# delay cell that a later repair resized to another master.
set delay_masters {^HB\d}
set hold_names {^(hold\d+|eco_hold.*|held_delay.*)$}
set name_rule "hold<N>, eco_hold* or held_delay*"

# Check that the libraries have delay cells
set library_delays 0
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp $delay_masters [$master getName]]} {
            incr library_delays
        }
    }
}
if {$library_delays == 0} {
    puts "check_hold_buffers: hold: $stage: no HB delay cell in the libraries, so delay cells cannot be found: FAIL"
    exit 1
}

# Add up standard-cell and hold cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set named_count 0
set named_on_delay 0
set unnamed_delays {}
set named_elsewhere 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set is_delay [regexp $delay_masters $master_name]
    set is_named [regexp $hold_names [$inst getName]]
    if {$is_named} {
        incr named_count
        if {$is_delay} {
            incr named_on_delay
        } else {
            incr named_elsewhere
        }
    } elseif {$is_delay} {
        lappend unnamed_delays [$inst getName]
    }
    if {$is_delay || $is_named} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters $master_name
    }
}
puts [format "check_hold_buffers: %s: %.1f um2 of standard cells, macros, taps, fillers and decaps left out" $stage $cell_area]

# Report each rule's share
puts "check_hold_buffers: $stage: $named_count cells named $name_rule, $named_on_delay of them on HB delay cells"
set unnamed_text "[llength $unnamed_delays] HB delay cells under other names"
if {[llength $unnamed_delays]} {
    append unnamed_text ", such as [join [lrange $unnamed_delays 0 4] {, }]"
}
puts "check_hold_buffers: $stage: $unnamed_text"
puts "check_hold_buffers: $stage: $named_elsewhere named hold cells on other masters"
foreach {master count} [lsort -stride 2 -integer -index 1 -decreasing $hold_masters] {
    puts "check_hold_buffers: $stage: $count x $master"
}

# Judge the hold buffer share
if {$cell_area == 0.0} {
    puts "check_hold_buffers: hold: $stage: no standard cells in $def_file: FAIL"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set text [format "%s: %d hold cells (HB delay cells and cells named %s), %.1f um2, %.2f%% of standard-cell area, limit under %.0f%%" \
    $stage $hold_count $name_rule $hold_area $share $limit_pct]
if {$share >= $limit_pct} {
    puts "check_hold_buffers: hold: $text: FAIL"
    exit 1
}
puts "check_hold_buffers: hold: $text: ok"
