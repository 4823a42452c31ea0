# Clock insertion and skew report

set skew_limit 80.0
set insertion_limit 350.0
set lead_min 30.0
set lead_max 40.0
set def_file $::env(CHECK_DEF)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $def_file].spef"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/itc_func.sdc"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set report_file $::env(CLOCK_REPORT)

set failures 0
proc report {name passed text} {
    global failures
    if {$passed} {
        puts "clock_report: $name: $text: ok"
    } else {
        puts "clock_report: $name: $text: FAIL"
        incr failures
    }
}

proc give_up {text} {
    puts "clock_report: inputs: $text: FAIL"
    exit 1
}

# Check the inputs
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
if {![dict exists {ss SS ff FF} $corner]} {
    give_up "corner $corner is neither ss nor ff"
}

# Read the cells of this corner alone, and the typical view of way_master and plru_master
set corner_tag [dict get {ss SS ff FF} $corner]
source scripts/corner_libraries.tcl

# Read the routed layout, its constraints and its extracted parasitics
if {[catch {read_def $def_file} message]} {
    give_up "cannot read $def_file with masters $way_master and $plru_master ($message)"
}
if {[catch {read_sdc $sdc_file} message]} {
    give_up "cannot read $sdc_file ($message)"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef_file} message]} {
    give_up "cannot read $spef_file ($message)"
}
set block [ord::get_db_block]
puts "clock_report: [file tail $def_file] with [file tail $spef_file] and [file tail $sdc_file] at $corner_tag"

# Find the drivers that the parasitics leave out, wholly or in part
set unannotated {}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated [string map {\\ ""} $pin] 1
    }
}

# Read the early and late rising arrival at a pin, in ps
proc arrivals {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {\\ "" [ \\[ ] \\]} $name]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [list $early $late]
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Walk each clock from its port through buffers and inverters, noting the clock gates above each sink
set sinks {}
set gates {}
set stray {}
set clock_nets {}
set parent {}
set net_driver {}
foreach clock_port {clk clk_mgmt} {
    set port [$block findBTerm $clock_port]
    if {$port eq "NULL"} {
        give_up "no port $clock_port in $def_file"
    }
    dict set net_driver [[$port getNet] getName] $clock_port
    set queue [list [list [$port getNet] {}]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net chain
        set queue [lrange $queue 1 end]
        lappend clock_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^ICG} $master]} {
                set gate [regsub {\.u_cell$} [plain_name $inst] ""]
                dict set gates $gate [list $clock_port $chain]
                set output [$inst findITerm GCLK]
                dict set parent [[$output getNet] getName] [$net getName]
                dict set net_driver [[$output getNet] getName] "[plain_name $inst]/GCLK"
                lappend queue [list [$output getNet] [concat $chain [list $gate]]]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        dict set parent [[$output getNet] getName] [$net getName]
                        dict set net_driver [[$output getNet] getName] "[plain_name $inst]/[[$output getMTerm] getName]"
                        lappend queue [list [$output getNet] $chain]
                    }
                }
            } elseif {$pin in {CLK clk rclk wclk}} {
                lappend sinks [list $iterm $clock_port $chain]
            } else {
                lappend stray "[plain_name $inst]/$pin"
            }
        }
    }
}
puts "clock_report: [llength $sinks] clock pins below [dict size $gates] clock gates"
report loads [expr {[llength $stray] == 0}] \
    "[llength $stray] clock loads other than buffers, gates and clock pins[expr {[llength $stray] ? ", [lrange $stray 0 4]" : ""}]"

# Check that every clock net carries parasitics
set bare {}
foreach net $clock_nets {
    set drivers [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        }
    }
    foreach driver $drivers {
        if {[dict exists $unannotated $driver]} {
            lappend bare [string map {\\ ""} [$net getName]]
        }
    }
}
report parasitics [expr {[llength $bare] == 0}] \
    "[llength $bare] of [llength $clock_nets] clock nets without parasitics[expr {[llength $bare] ? ", [lrange $bare 0 4]" : ""}]"

# Sort the clock pins into groups
set groups {}
set untimed {}
set macro_pins 0
set lead_flops {}
set lead_macros {}
set sink_arrivals {}
set gate_pins {}
foreach entry $sinks {
    lassign $entry iterm clock chain
    set inst [$iterm getInst]
    set name "[plain_name $inst]/[[$iterm getMTerm] getName]"
    set value [arrivals $iterm]
    if {$value eq ""} {
        lappend untimed $name
        continue
    }
    dict set sink_arrivals $name [list $clock {*}$value [[$iterm getNet] getName]]
    set master [[$inst getMaster] getName]
    set macro [expr {$master in [list $way_master $plru_master]}]
    dict lappend groups "clock $clock: all clock pins" $value
    dict lappend groups "clock $clock: [expr {$macro ? "SRAM clock pins" : "registers"}]" $value
    if {![llength $chain]} {
        dict lappend groups "branch $clock: ungated registers" $value
    }
    foreach gate $chain {
        dict lappend groups "branch $gate" $value
        dict lappend gate_pins $gate $name
    }
    if {$macro} {
        incr macro_pins
        if {![regexp {^g_bank\[(\d)\]} $name -> bank]} {
            dict lappend groups "macros: outside the banks" $value
            continue
        }
        if {$master eq $way_master} {
            dict lappend groups "macros: bank $bank way macros" $value
        } else {
            dict lappend groups "macros: PLRU macros" $value
        }
        dict lappend lead_macros $bank [lindex $value 1]
    } elseif {[regexp {^g_bank\[(\d)\]\.u_gate$} [lindex $chain end] -> bank]} {
        dict lappend lead_flops $bank [lindex $value 1]
    }
}
report arrivals [expr {[llength $untimed] == 0}] \
    "[llength $untimed] clock pins without an arrival[expr {[llength $untimed] ? ", [lrange $untimed 0 4]" : ""}]"
report macros [expr {$macro_pins == 24}] "$macro_pins SRAM clock pins timed, 24 expected"

# Average of a list
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Figures of a group: pins, earliest early, earliest late, latest late, late skew, early to late skew,
# early skew
proc figures {values} {
    set early [lmap value $values {lindex $value 0}]
    set late [lmap value $values {lindex $value 1}]
    set early_min [tcl::mathfunc::min {*}$early]
    set early_max [tcl::mathfunc::max {*}$early]
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    return [list [llength $values] $early_min $late_min $late_max [expr {$late_max - $late_min}] \
        [expr {$late_max - $early_min}] [expr {$early_max - $early_min}]]
}

# List the sinks of a clock with the latest late or the earliest early arrivals, as name and value
proc latest {clock count} {
    global sink_arrivals
    set pins [dict filter $sink_arrivals script {name value} {expr {[lindex $value 0] eq $clock}}]
    set sorted [lsort -real -decreasing -index 1 [lmap {name value} $pins {list $name [lindex $value 2]}]]
    return [concat {*}[lrange $sorted 0 [expr {$count - 1}]]]
}
proc earliest {clock count} {
    global sink_arrivals
    set pins [dict filter $sink_arrivals script {name value} {expr {[lindex $value 0] eq $clock}}]
    set sorted [lsort -real -index 1 [lmap {name value} $pins {list $name [lindex $value 1]}]]
    return [concat {*}[lrange $sorted 0 [expr {$count - 1}]]]
}

# Find the spread of early and late arrivals where the paths to two sinks part, which a
# timing path between them gets back
proc shared_credit {first second} {
    global sink_arrivals parent net_driver
    set ancestors {}
    set net [lindex [dict get $sink_arrivals $first] 3]
    while {1} {
        dict set ancestors $net 1
        if {![dict exists $parent $net]} {
            break
        }
        set net [dict get $parent $net]
    }
    set net [lindex [dict get $sink_arrivals $second] 3]
    while {![dict exists $ancestors $net]} {
        if {![dict exists $parent $net]} {
            return [list "" 0.0]
        }
        set net [dict get $parent $net]
    }
    set name [dict get $net_driver $net]
    if {[string first / $name] < 0} {
        return [list $name 0.0]
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set credits {}
    foreach edge {rise fall} {
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        if {[string is double -strict $early] && [string is double -strict $late]} {
            lappend credits [expr {$late - $early}]
        }
    }
    if {![llength $credits]} {
        return [list $name 0.0]
    }
    return [list $name [tcl::mathfunc::min {*}$credits]]
}

# Lay out the tables
set format "%-46s %6s %9s %9s %9s %9s %9s %11s"
set rule [string repeat - 117]
proc table_head {channel title} {
    global format rule
    puts $channel ""
    puts $channel $title
    puts $channel ""
    puts $channel [string trimright [format "$format  %s" Group Pins "Early" "Late" "Late" "Early" "Late" "Early to" \
        [expr {$title eq "Gated branches" ? "Clock pins" : ""}]]]
    puts $channel [format $format "" "" "min (ps)" "min (ps)" "max (ps)" "skew (ps)" "skew (ps)" "late (ps)"]
    puts $channel $rule
}
proc table_row {channel group values {registers ""}} {
    global format
    lassign [figures $values] count early_min late_min late_max late_skew full_skew early_skew
    puts $channel [string trimright [format "$format  %s" $group $count [format %.1f $early_min] [format %.1f $late_min] \
        [format %.1f $late_max] [format %.1f $early_skew] [format %.1f $late_skew] [format %.1f $full_skew] $registers]]
}

# Write the report
set channel [open $report_file.part w]
puts $channel "Clock insertion and skew at $corner_tag"
puts $channel ""
puts $channel "Layout [file tail $def_file] with parasitics [file tail $spef_file] and constraints [file tail $sdc_file],"
puts $channel "clocks propagated. Arrivals are rising edges at the clock pins, early and late as derated by the"
puts $channel "constraints. Early and late skew are the spreads of early and of late arrivals, and the target"
puts $channel "applies to each. Early to late skew is the latest late arrival less the earliest early one,"
puts $channel "without credit for a shared path. It also holds the 5% derates over the whole insertion, which the"
puts $channel "timing checks count with common-path credit, so it is reported and not judged. A gated branch holds"
puts $channel "every clock pin below its gate, also those behind a nested gate, which is listed indented below it."

# Judge each clock over its registers and SRAM clock pins
table_head $channel "Clocks"
set notes {}
foreach clock {clk clk_mgmt} {
    foreach part {"all clock pins" registers "SRAM clock pins"} {
        set group "clock $clock: $part"
        if {[dict exists $groups $group]} {
            table_row $channel $group [dict get $groups $group]
        }
    }
    set group "clock $clock: all clock pins"
    if {![dict exists $groups $group]} {
        report skew 0 "clock $clock reaches no clock pin"
        continue
    }
    lassign [figures [dict get $groups $group]] count early_min late_min late_max late_skew full_skew early_skew
    set worst_skew [expr {max($early_skew, $late_skew)}]
    report skew [expr {$worst_skew <= $skew_limit}] [format "%s, %d pins: early %.1f ps, late %.1f ps, limit %.0f ps" \
        $clock $count $early_skew $late_skew $skew_limit]
    puts [format "clock_report: early to late: %s: %.1f ps, not judged" $clock $full_skew]
    lassign [latest $clock 1] late_pin
    lassign [earliest $clock 1] early_pin
    lassign [shared_credit $late_pin $early_pin] fork credit
    lappend notes [format "Clock %s: the latest and earliest pins part at %s, whose early to late spread of\n%.1f ps a path between them would get back, leaving %.1f ps." \
        $clock [expr {$fork eq "" ? "no shared point" : $fork}] $credit [expr {$full_skew - $credit}]]
    puts [format "clock_report: shared: %s: latest and earliest pins part at %s, %.1f ps shared, %.1f ps early to late after it" \
        $clock [expr {$fork eq "" ? "no shared point" : $fork}] $credit [expr {$full_skew - $credit}]]
    if {$worst_skew > $skew_limit} {
        foreach {name value} [latest $clock 3] {
            puts [format "clock_report: skew: %s: late %.1f ps at %s" $clock $value $name]
        }
        foreach {name value} [earliest $clock 3] {
            puts [format "clock_report: skew: %s: early %.1f ps at %s" $clock $value $name]
        }
    }
    report insertion [expr {$late_max <= $insertion_limit}] [format "%s, %d pins: %.1f ps, limit %.0f ps" \
        $clock $count $late_max $insertion_limit]
}

foreach note $notes {
    puts $channel ""
    puts $channel $note
}

table_head $channel "Macro groups"
foreach group [lsort -dictionary [dict keys $groups "macros: *"]] {
    table_row $channel $group [dict get $groups $group]
}

table_head $channel "Gated branches"
foreach clock {clk clk_mgmt} {
    set group "branch $clock: ungated registers"
    if {[dict exists $groups $group]} {
        table_row $channel $group [dict get $groups $group]
    }
}

# Name the pins below a gate by their longest shared prefix, which may be empty
proc shared_prefix {names} {
    set prefix [lindex $names 0]
    foreach name $names {
        while {$prefix ne "" && [string first $prefix $name] != 0} {
            set prefix [string range $prefix 0 end-1]
        }
    }
    return [regsub {\[\d*$} $prefix ""]
}

# List the gates below their parent, each nested gate indented under the one that feeds it
proc list_gates {channel parent depth} {
    global gates groups gate_pins
    set children [lsort -dictionary [dict keys [dict filter $gates script {gate entry} {
        expr {[lindex $entry 1 end] eq $parent}
    }]]]
    foreach gate $children {
        set label "[string repeat "  " $depth]branch $gate"
        if {[dict exists $groups "branch $gate"]} {
            table_row $channel $label [dict get $groups "branch $gate"] [shared_prefix [dict get $gate_pins $gate]]
        } else {
            puts $channel [format "%-46s %6d" $label 0]
        }
        list_gates $channel $gate [expr {$depth + 1}]
    }
}
list_gates $channel "" 0

# Report how far each bank's macros lead the flops right below its gate
puts $channel ""
puts $channel "Macro clock lead, planned $lead_min to $lead_max ps: mean late arrival of the bank's flops right below"
puts $channel "its gate less that of its six SRAM clock pins, and by single pin"
puts $channel ""
set lead_format "%-8s %6s %11s %7s %11s %10s %14s"
puts $channel [format $lead_format Bank Flops "Flops (ps)" Macros "Macros (ps)" "Lead (ps)" "By pin (ps)"]
puts $channel [string repeat - 74]
foreach bank {0 1 2 3} {
    if {![dict exists $lead_flops $bank] || ![dict exists $lead_macros $bank]} {
        report lead 0 "bank $bank has no flops or no SRAM clock pins below its gate"
        continue
    }
    set flops [dict get $lead_flops $bank]
    set macros [dict get $lead_macros $bank]
    set lead [expr {[mean $flops] - [mean $macros]}]
    set by_pin [lsort -real [lmap value $macros {expr {[mean $flops] - $value}}]]
    puts $channel [format $lead_format $bank [llength $flops] [format %.1f [mean $flops]] [llength $macros] \
        [format %.1f [mean $macros]] [format %.1f $lead] [format "%.1f to %.1f" [lindex $by_pin 0] [lindex $by_pin end]]]
    set text [format "bank %d: macros %.1f ps ahead of the flops, %.1f to %.1f ps by pin, planned %.0f to %.0f ps" \
        $bank $lead [lindex $by_pin 0] [lindex $by_pin end] $lead_min $lead_max]
    if {$lead >= $lead_min && $lead <= $lead_max} {
        puts "clock_report: lead: $text: ok"
    } else {
        puts "clock_report: lead: $text: outside the plan"
    }
}

# List the sinks that set the skew of each clock
foreach clock {clk clk_mgmt} {
    if {![dict exists $groups "clock $clock: all clock pins"]} {
        continue
    }
    puts $channel ""
    puts $channel "Clock $clock: latest late and earliest early arrivals (ps)"
    puts $channel ""
    foreach {name value} [latest $clock 5] {
        puts $channel [format "  late  %7.1f  %s" $value $name]
    }
    foreach {name value} [earliest $clock 5] {
        puts $channel [format "  early %7.1f  %s" $value $name]
    }
}
close $channel
file rename -force $report_file.part $report_file
puts "clock_report: table written to $report_file"

if {$failures} {
    puts "clock_report: $failures failed"
    exit 1
}
puts "clock_report: all passed"
