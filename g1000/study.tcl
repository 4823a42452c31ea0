# Timing study of the 1 GHz grade: every failing endpoint of one corner, one line each
#
# STUDY_DEF      placed or routed DEF
# STUDY_SPEF     extracted parasitics of a routed DEF; without it, wires are estimated from placement
#                with ideal clocks
# STUDY_SDC      functional constraints
# STUDY_CORNER   ss (setup) or ff (hold)
# STUDY_MARGIN   ps taken off each setup slack, so that a release timed at 1,176 ps reads as at 1,000 ps
# STUDY_OUT      table: check, slack, endpoint, startpoint, clock of each, cells, logic cells, start cell

set def $::env(STUDY_DEF)
set sdc $::env(STUDY_SDC)
set corner $::env(STUDY_CORNER)
set out $::env(STUDY_OUT)
set margin [expr {[info exists ::env(STUDY_MARGIN)] ? $::env(STUDY_MARGIN) : 0}]
set corner_tag [dict get {ss SS ff FF} $corner]
set check [dict get {ss setup ff hold} $corner]
set path_delay [dict get {setup max hold min} $check]
set routed [info exists ::env(STUDY_SPEF)]
puts "study: $check at $corner from $def, [expr {$routed ? $::env(STUDY_SPEF) : {placement estimate}}], $sdc"

source scripts/corner_libraries.tcl
read_def $def
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $sdc
set_case_analysis 0 [get_ports scan_en]
if {$routed} {
    set_propagated_clock [all_clocks]
    set spef $::env(STUDY_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
} else {
    if {![info exists ::env(PLATFORM_DIR)]} {
        set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    }
    source flow/rc.tcl
    estimate_parasitics -placement
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_property $clock full_name]
}

# Every endpoint whose worst path is short of the margin, worst first
# Hold does not follow the period, so the margin applies to setup alone. Times are in the libraries' ps.
if {$check eq "hold"} {
    set margin 0
}
set limit $margin
set path_ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]

set channel [open $out w]
puts $channel [join {check slack_ps endpoint startpoint end_clock start_clock cells logic start_cell} "\t"]
foreach path_end $path_ends {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set pins [lreverse [[$path_end path] pins]]
    set first [lsearch -exact $pins $start_pin]
    if {$first < 0} {
        puts "study: startpoint [get_full_name $start_pin] is not on its own path: FAIL"
        exit 1
    }
    set cells 0
    set logic 0
    foreach pin [lrange $pins [expr {$first + 1}] end-1] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        incr cells
        if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr logic
        }
    }
    set start_cell port
    if {![$start_pin is_top_level_port]} {
        set start_cell [get_property [get_cells -of_objects $start_pin] ref_name]
    }
    set end_clock [clock_name [get_property $path_end endpoint_clock]]
    set start_clock [clock_name [get_property $path_end startpoint_clock]]
    set slack [expr {[$path_end slack] * 1e12 - $margin}]
    puts $channel [join [list $check [format %.1f $slack] [get_full_name $end_pin] [get_full_name $start_pin] \
        $end_clock $start_clock $cells $logic $start_cell] "\t"]
}
close $channel
puts "study: [llength $path_ends] endpoints below $margin ps, written to $out"
