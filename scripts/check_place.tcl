# Placed design check

set def_file $::env(CHECK_DEF)
set mode $::env(CHECK_MODE)
set checks {constraints endpoints macros supplies}
if {[info exists ::env(CHECK_ONLY)]} {
    set checks $::env(CHECK_ONLY)
}
foreach check $checks {
    if {$check ni {constraints endpoints macros supplies}} {
        puts "check_place: no check named $check"
        exit 1
    }
}
set failures 0
proc report {name passed text} {
    global failures
    if {$passed} {
        puts "check_place: $name: $text: ok"
    } else {
        puts "check_place: $name: $text: FAIL"
        incr failures
    }
}

# Read the placed design at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        regexp {^(\w+)_(\d+)\.(.*)$} $group -> kind date suffix
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_$date.$suffix
    }
}
source [file join [file dirname [info script]] memory_masters.tcl]
read_memory_masters check_place $platform 1
if {[catch {read_def $def_file} message]} {
    puts "check_place: layout: cannot read $def_file with masters $way_master and $plru_master ($message): FAIL"
    exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_place: $def_file, [llength [$block getInsts]] instances"

# Count selections that match nothing while the constraints are read
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::checked_$command
    proc ::sta::$command args [string map [list COMMAND $command] {
        set found [::sta::checked_COMMAND {*}$args]
        if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args] > 0} {
            foreach pattern [lindex $args end] {
                if {![llength [::sta::checked_COMMAND {*}[lrange $args 0 end-1] -quiet $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return $found
    }]
    rename ::$command {}
    interp alias {} ::$command {} ::sta::$command
}
if {"constraints" in $checks || "endpoints" in $checks} {
    set sdc_file $::env(CHECK_SDC)
    set unmatched {}
    read_sdc $sdc_file
    report constraints [expr {[llength $unmatched] == 0}] "$mode: every name in $sdc_file matches[expr {[llength $unmatched] ? ", not: [lrange $unmatched 0 4]" : ""}]"
}

# Move the shift mode's scan_en case analysis from the port to the scan flops. A clock
# gate whose SE pin is held at 1 passes no rising edge in OpenSTA, because the one arc
# that its condition leaves enabled is falling only. Its registers, and every flop that
# follows one in a chain, would then go untimed. The RTL uses scan_en at the clock gates
# and the scan flops alone, so this times the same shift paths.
if {$mode eq "shift" && "endpoints" in $checks} {
    set scan_enables [get_pins -of_objects [get_cells -filter "ref_name=~SDFH*"] -filter "lib_pin_name==SE"]
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    puts "check_place: shift: scan_en held at [llength $scan_enables] scan flops, free at the clock gates"
}

# Every endpoint has a clock or an exception
if {"endpoints" in $checks} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set endpoints [regexp -all -line {^\s+\S+} $text]
    report endpoints [expr {$endpoints == 0}] "$mode: $endpoints unconstrained endpoints"
    if {$endpoints} {
        puts [string range $text 0 2000]
    }
}

# Macros are fixed, inside the core and apart
if {"macros" in $checks} {
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    if {[llength $macros] != 20} {
        lappend faults "[llength $macros] macros, not 20"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] leaves the core"
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    report macros [expr {[llength $faults] == 0}] "[llength $macros] macros fixed in the core without overlap[expr {[llength $faults] ? ", [lrange $faults 0 4]" : ""}]"
}

# Every supply pin is on its supply net, and each grid is in one piece
if {"supplies" in $checks} {
    set open_pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    report supplies [expr {[llength $open_pins] == 0}] "[llength $open_pins] supply pins off their net[expr {[llength $open_pins] ? ", [lrange $open_pins 0 4]" : ""}]"
    foreach net {VDD VSS} {
        set passed [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
        report supplies $passed "grid of $net connected[expr {$passed ? "" : ", $message"}]"
    }
}

if {$failures} {
    puts "check_place: $failures failed"
    exit 1
}
puts "check_place: all passed"
