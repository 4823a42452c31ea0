# Worst paths

set def $::env(PATHS_DEF)
set spef $::env(PATHS_SPEF)
set sdc $::env(PATHS_SDC)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set path_delay [dict get {setup max hold min} $check]
puts "worst_paths: $check at $corner from $def, $spef, $sdc"

# Read the cells of this corner alone
source scripts/corner_libraries.tcl
read_def $def
# Count the port budgets from the built tree, as the constraints do after clock tree synthesis
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Name the unit of a pin by its first level of hierarchy
proc unit_of {pin_name} {
    if {[regexp {^([^./]+)\.} $pin_name -> unit]} {
        return $unit
    }
    if {[regexp {^[^/]+$} $pin_name]} {
        return port
    }
    return top
}

# Tell a pin of an SRAM macro
proc is_macro_pin {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    return [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Sort a path into the named risks of the specification, else name its units
proc risk_of {start end start_is_macro end_is_macro} {
    set start_unit [unit_of $start]
    set end_unit [unit_of $end]
    if {[regexp {^(in_|cmd_)} $start] || [regexp {^(in_|cmd_)} $end]} {
        return "west-edge port"
    }
    if {[regexp {lock_copy} $start]} {
        return "lock check"
    }
    if {$start_is_macro || ($start_unit eq $end_unit && [string match g_bank* $start_unit])} {
        return "bank read, correct and compare"
    }
    return "none ($start_unit to $end_unit)"
}

# Report each endpoint's worst path
set path_ends [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
if {[llength $path_ends] == 0} {
    puts "worst_paths: no path found: FAIL"
    exit 1
}
puts [format "%-4s %8s  %-40s %-40s %-10s %5s %5s  %s" rank slack start end unit cells logic risk]
set rank 0
foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    incr rank
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_is_macro [is_macro_pin $start_pin]
    set end_is_macro [is_macro_pin $end_pin]

    # Take the data part of the path, which the timer lists from the endpoint back to the clock source
    set pins [lreverse [[$path_end path] pins]]
    set first [lsearch -exact $pins $start_pin]
    if {$first < 0} {
        puts "worst_paths: startpoint $start is not on its own path: FAIL"
        exit 1
    }
    set data_pins [lrange $pins [expr {$first + 1}] end-1]

    # Count the cells after the launch, and those that are not buffers or inverters
    set cells 0
    set logic 0
    foreach pin $data_pins {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        if {[get_cells -of_objects $pin] eq [get_cells -of_objects $start_pin]} {
            continue
        }
        incr cells
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            incr logic
        }
    }
    set slack [expr {[$path_end slack] * 1e12}]
    puts [format "%-4d %8.1f  %-40s %-40s %-10s %5d %5d  %s" $rank $slack $start $end [unit_of $end] $cells $logic \
        [risk_of $start $end $start_is_macro $end_is_macro]]
}
puts "worst_paths: $rank paths"
