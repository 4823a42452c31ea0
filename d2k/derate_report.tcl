# Memory derate of the derivative

# Time the worst read of a way memory at SS with the derivative's constraints, and show that the
# memory's clock-to-output arc carries the 1.10 late derate (218 ps in the view).
set corner_tag SS
source scripts/corner_libraries.tcl
read_def $::env(DERATE_DEF)
read_sdc $::env(DERATE_SDC)
if {[info exists ::env(DERATE_SPEF)]} {
    read_spef $::env(DERATE_SPEF)
    set_propagated_clock [all_clocks]
}
set ways [get_cells -hierarchical -filter "ref_name == $way_master"]
puts "derate_report: [llength $ways] cells of $way_master"
if {[llength $ways] != 16} {
    puts "derate_report: expected 16 way memories: FAIL"
    exit 1
}
set outputs [get_pins -of_objects $ways -filter "direction == output"]
set report_file [file join [expr {[info exists ::env(DERATE_DIR)] ? $::env(DERATE_DIR) : "."}] derate_report.txt]
report_checks -through $outputs -path_delay max -digits 1 > $report_file
set channel [open $report_file]
set text [read $channel]
close $channel
puts $text

# Find the memory's output in the path: its increment is the derated clock-to-output delay
foreach line [split $text "\n"] {
    if {[regexp {^\s*([\d.]+)\s+([\d.]+)\s+\^?v?\s*(\S+/rd_out\[\d+\])\s+\(([\w]+)\)} $line -> delay arrival pin master]
        && $master eq $way_master} {
        set ratio [expr {$delay / 218.0}]
        puts [format "derate_report: %s clock to output %.1f ps, %.3f times the view's 218 ps" $pin $delay $ratio]
        if {abs($ratio - 1.10) > 0.005} {
            puts "derate_report: the memory arc does not carry the 1.10 late derate: FAIL"
            exit 1
        }
        puts "derate_report: the memory arc carries the 1.10 late derate: ok"
        exit 0
    }
}
puts "derate_report: no way memory output on the path: FAIL"
exit 1
