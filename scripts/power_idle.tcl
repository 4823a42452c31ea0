# Idle power

package require json
set limit_pct 15.0
set def_file $::env(POWER_DEF)
set dir $::env(POWER_DIR)
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "ss"}]
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set start [clock seconds]

# Read the placed design at one corner
source scripts/corner_libraries.tcl
read_def $def_file
read_sdc constraints/itc_func.sdc
set ::env(PLATFORM_DIR) $platform
source flow/rc.tcl
estimate_parasitics -placement
puts "power_idle: design read in [expr {[clock seconds] - $::start}] s"
puts "power_idle: $def_file at $corner_tag, [llength [get_cells *]] instances"

# Report each window from its own activity
set figures {}
foreach window {load idle} {
    set start [clock seconds]
    read_vcd -scope itc_tb/dut $dir/$window.vcd
    with_output_to_variable annotation {report_activity_annotation}
    regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
    with_output_to_variable text {report_power -format json -digits 5}
    set power [json::json2dict $text]
    set total [dict get $power Total total]
    set macro [dict get $power Macro total]
    set cells [expr {$total - $macro}]
    dict set figures $window $cells
    puts [format "power_idle: %-5s %8.3f mW standard cells (sequential %.3f, combinational %.3f, clock %.3f), %.3f mW macros left out, %d pins unannotated, %d s" \
        $window [expr {$cells * 1e3}] [expr {[dict get $power Sequential total] * 1e3}] \
        [expr {[dict get $power Combinational total] * 1e3}] [expr {[dict get $power Clock total] * 1e3}] \
        [expr {$macro * 1e3}] $unannotated [expr {[clock seconds] - $start}]]
}

# Compare idle with full load
set share [expr {100.0 * [dict get $figures idle] / [dict get $figures load]}]
set text [format "standard-cell idle power %.3f mW is %.1f%% of full load %.3f mW, limit %.0f%%" \
    [expr {[dict get $figures idle] * 1e3}] $share [expr {[dict get $figures load] * 1e3}] $limit_pct]
# The limit is judged at SS, so other corners are only reported
if {$corner ne "ss"} {
    puts "power_idle: idle: $text, at $corner_tag not judged: info"
    exit 0
}
if {$share > $limit_pct} {
    puts "power_idle: idle: $text: FAIL"
    exit 1
}
puts "power_idle: idle: $text: ok"
