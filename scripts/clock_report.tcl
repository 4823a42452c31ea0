# Clock insertion and skew report

set skew_limit 80.0
set insertion_limit 350.0
set def_file $::env(CHECK_DEF)
set report_file $::env(CLOCK_REPORT)

# Read the clock tree at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        regexp {^(\w+)_(\d+)\.(.*)$} $group -> kind date suffix
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_$date.$suffix
    }
}
foreach macro {fakeram_256x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {[catch {read_def $def_file} message]} {
    puts "clock_report: clock: cannot read $def_file ($message): FAIL"
    exit 1
}
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/itc_func.sdc"}]
read_sdc $sdc_file
set ::env(PLATFORM_DIR) $platform
source flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
puts "clock_report: $def_file with $sdc_file at SS, propagated clocks, placement parasitics"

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

# Read the latest rising arrival at a pin, in ps
proc arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {\\ "" [ \\[ ] \\]} $name]]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        return ""
    }
    return $value
}

# Walk each clock from its port through buffers and inverters, starting a new branch at each clock gate
set sinks {}
set gates {}
set stray {}
foreach clock_port {clk clk_mgmt} {
    set queue [list [list [[$block findBTerm $clock_port] getNet] "$clock_port root"]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net branch
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^ICG} $master]} {
                set gate [string map {\\ ""} [regsub {\.u_cell$} [$inst getName] ""]]
                dict set gates $gate $branch
                lappend queue [list [[$inst findITerm GCLK] getNet] $gate]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $branch]
                    }
                }
            } elseif {$pin in {CLK clk rclk wclk}} {
                lappend sinks [list $iterm $branch]
            } else {
                lappend stray "[$inst getName]/$pin"
            }
        }
    }
}
puts "clock_report: [llength $sinks] clock pins on [expr {[dict size $gates] + 2}] branches"
report loads [expr {[llength $stray] == 0}] "[llength $stray] clock loads other than buffers, gates and clock pins[expr {[llength $stray] ? ", [lrange $stray 0 4]" : ""}]"

# Sort the clock pins into groups
set groups {}
set macro_pins 0
foreach entry $sinks {
    lassign $entry iterm branch
    set value [arrival $iterm]
    if {$value eq ""} {
        continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    set clock [lindex $branch 0]
    if {$clock ne "clk_mgmt"} {
        set clock clk
    }
    dict lappend groups "$clock: all clock pins" $value
    dict lappend groups "branch [expr {[string match *root $branch] ? "ungated root of $clock" : $branch}]" $value
    if {$master eq "fakeram_256x64" && [regexp {^g_bank\[(\d)\]} $name -> bank]} {
        dict lappend groups "macros: bank $bank way macros" $value
        incr macro_pins
    } elseif {$master eq "fakeregfile_32x46"} {
        dict lappend groups "macros: PLRU macros" $value
        incr macro_pins
    }
}
report macros [expr {$macro_pins == 24}] "$macro_pins SRAM clock pins timed, 24 expected"

# Write the table and judge each group
set channel [open $report_file w]
puts $channel "Clock insertion and skew at SS ([file tail $def_file], propagated clocks, latest rising arrival)"
puts $channel ""
puts $channel [format "%-50s %6s %10s %10s %9s" Group Pins "Min (ps)" "Max (ps)" "Skew (ps)"]
puts $channel [string repeat - 89]
foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    puts $channel [format "%-50s %6d %10.1f %10.1f %9.1f" $group [llength $values] $low $high $skew]
    report skew [expr {$skew <= $skew_limit}] [format "%s: %.1f ps, limit %.0f ps" $group $skew $skew_limit]
    report insertion [expr {$high <= $insertion_limit}] [format "%s: %.1f ps, limit %.0f ps" $group $high $insertion_limit]
}
close $channel
puts "clock_report: table written to $report_file"

if {$failures} {
    puts "clock_report: $failures failed"
    exit 1
}
puts "clock_report: all passed"
