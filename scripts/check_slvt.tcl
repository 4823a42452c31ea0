# SLVT share check

set limit_pct 25.0
if {$argc != 1} {
    puts "usage: tclsh scripts/check_slvt.tcl DEF_OR_NETLIST"
    exit 2
}
set design_file [lindex $argv 0]
if {![file readable $design_file]} {
    puts "check_slvt: slvt: cannot read $design_file: FAIL"
    exit 1
}
puts "check_slvt: reading $design_file"

# Collect the masters of every instance
set channel [open $design_file]
set text [read $channel]
close $channel
set masters {}
if {[string match *.def $design_file]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    foreach {-> master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
        lappend masters $master
    }
} else {
    foreach {-> master} [regexp -all -inline -line {^\s*([A-Za-z]\w*_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(} $text] {
        lappend masters $master
    }
}

# Count standard cells by threshold voltage, leaving out taps, fillers and decaps
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set physical 0
set other 0
foreach master $masters {
    if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$} $master -> cell vt]} {
        incr other
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr physical
        continue
    }
    dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "check_slvt: %d standard cells (RVT %d, LVT %d, SLVT %d, SRAM Vt %d)" \
    $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts SRAM]]
puts "check_slvt: left out $physical taps, fillers and decaps and $other other instances (macros)"

# Judge the SLVT share
if {$cells == 0} {
    puts "check_slvt: slvt: no standard cells found in $design_file: FAIL"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set text [format "%d of %d standard cells are SLVT (master suffix _SL), %.1f%%, limit %.0f%%" \
    [dict get $counts SL] $cells $share $limit_pct]
if {$share > $limit_pct} {
    puts "check_slvt: slvt: $text: FAIL"
    exit 1
}
puts "check_slvt: slvt: $text: ok"
