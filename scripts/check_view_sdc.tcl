# Hand-off constraints check

set results $::env(VIEWS_RESULTS)
set work $::env(CHECK_DIR)
set mode $::env(VIEWS_MODE)
set side $::env(CHECK_SIDE)
set tolerance 0.5
set netlist $work/itc.v
set corner_tag SS

# Load the original constraints as the view was written, on the routed layout
if {$side eq "original"} {
    source scripts/corner_libraries.tcl
    read_def $results/6_final.def

    # Write the netlist without the cells that have no timing, such as fill and taps
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[get_lib_cells -quiet */[$master getName]] eq ""} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $netlist

    read_spef $results/6_final.spef
    unset -nocomplain ::env(ITC_SCAN_EN_FREE)
    set clock_tree_built 1
    read_sdc constraints/itc_$mode.sdc
    set_propagated_clock [all_clocks]

    # Read the parasitics again, because the arrivals that the budgets asked for keep each net's
    # reduced model from before the port loads were set
    read_spef $results/6_final.spef
}

# Load the view alone, in a plain timer
if {$side eq "view"} {
    set view $::env(CHECK_VIEW)

    # Keep to SDC commands, object queries and names
    set sdc_commands {current_design create_clock create_generated_clock group_path set_case_analysis
        set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
        set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path
        set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
        set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance
        set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
        set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
        set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate
        set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group}
    set queries {all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins
        get_nets get_pins get_ports}
    set offences {}
    set input [open $view]
    set number 0
    set command ""
    while {[gets $input line] >= 0} {
        incr number
        if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
        append command $line "\n"
        if {![info complete $command]} continue
        set bare [regsub -all {\{[^{}]*\}} $command {{}}]
        regexp {^\s*(\S+)} $bare -> name
        if {$name ni $sdc_commands} { lappend offences "line $number: $name is not an SDC command" }
        foreach {-> query} [regexp -all -inline {\[\s*(\S+)} $bare] {
            if {$query ni $queries} { lappend offences "line $number: $query is not an object query" }
        }
        if {[string first "\$" $bare] >= 0} { lappend offences "line $number: variable substitution" }
        if {[regexp {(^|[\s\{])(/|~|\.\.?/)|\.(sdc|tcl|lib|db|gz|spef|def|lef|json)\M} $command]} {
            lappend offences "line $number: names a file"
        }
        set command ""
    }
    close $input
    if {$command ne ""} { lappend offences "line $number: unfinished command" }

    # Read the libraries, the netlist written from the layout and the view. The timer has no LEF
    # reader, and the Liberty holds all the timing, so the abstracts are skipped.
    proc read_lef {file} {}
    source scripts/corner_libraries.tcl
    read_verilog $netlist
    link_design itc
    sta::redirect_string_begin
    set failed [catch { read_sdc $view } message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { lappend offences "read_sdc: $message" }
    foreach line [split $text "\n"] {
        if {[regexp {^(Warning|Error)} $line]} { lappend offences "read_sdc: $line" }
    }
    read_spef $results/6_final.spef
}

# Time recovery, removal and clock gating as the sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Measure the worst slack and the slack at every port
proc slack {value} { if {[string match -nocase *inf* $value]} { return INF } else { return [format %.3f $value] } }
set figures [list setup [slack [worst_slack -max]] hold [slack [worst_slack -min]]]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] [list [slack [get_property $port slack_max]] [slack [get_property $port slack_min]]]
}
puts "check_view_sdc: $mode $side: worst setup [dict get $figures setup] ps, hold [dict get $figures hold] ps"

# Keep the original figures for the view session
if {$side eq "original"} {
    set output [open $work/figures_$mode.txt w]
    puts $output [list $figures $ports]
    close $output
    exit
}

# Compare with the original figures
set input [open $work/figures_$mode.txt]
lassign [read $input] reference reference_ports
close $input
proc differ {first second} {
    set first [slack $first]
    set second [slack $second]
    if {$first eq "INF" || $second eq "INF"} { return [expr {$first ne $second}] }
    expr {abs($first - $second) > $::tolerance}
}
foreach check {setup hold} {
    if {[differ [dict get $reference $check] [dict get $figures $check]]} { lappend offences "worst $check slack differs" }
}
set unequal 0
dict for {port pair} $reference_ports {
    if {![dict exists $ports $port]} {
        lappend offences "port $port is missing"
        incr unequal
        continue
    }
    foreach check {setup hold} original $pair view [dict get $ports $port] {
        if {[differ $original $view]} {
            lappend offences "port $port: $check slack $original ps in the original, $view ps in the view"
            incr unequal
        }
    }
}
foreach offence [lrange $offences 0 19] { puts "check_view_sdc: $mode: $offence" }
if {[llength $offences] > 20} { puts "check_view_sdc: $mode: [expr {[llength $offences] - 20}] more" }
set verdict [expr {[llength $offences] ? "FAIL" : "PASS"}]
puts [format "check_view_sdc: %s: setup %s / %s ps, hold %s / %s ps (original / view), %d of %d port slacks differ: %s" \
    $mode [dict get $reference setup] [dict get $figures setup] [dict get $reference hold] [dict get $figures hold] \
    $unequal [expr {2 * [dict size $reference_ports]}] $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
