# Repair after the clock tree, release 1.2

source $::env(ITC_ROOT)/g1000/post_cts.tcl

# Bring the running tree back to the banks. The running buffers that lead to no coarse gate were shrunk
# above for idle power. In run r12-1 the ungated and finely gated registers below the deepest of them came
# 20 ps after the latest bank flop, and the routed skew at SS reached 84.8 ps with the macros' lead. Each
# running buffer on the way to a register later than every bank flop takes the next size up, a round at a
# time, until none is later. A buffer that also feeds registers near the earliest is left, so that the
# early end of the tree stays where it is.
set next_size {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set early_guard 15.0
set balance_rounds 4

# Collect the register and gate clock pins below a clock net, through buffers and gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
            set output [[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend sinks {*}[clock_sinks [$output getNet]]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [pin_arrival $pin]
        if {$arrival ne "" && ![string match *u_macro* [get_full_name $pin]]} {
            lappend arrivals [list $pin $arrival]
        }
    }
    return $arrivals
}

# Find the latest bank flop and the earliest register
estimate_parasitics -placement
set bank_latest 0.0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^g_bank\\?\[\d\\?\]\.u_gate\.} [$inst getName]]} {
        lassign [clock_branch [[$inst findITerm GCLK] getNet]] taps sinks
        set bank_latest [expr {max($bank_latest, [lindex [spread [lmap sink $sinks {rise_arrival $sink}]] 1])}]
    }
}
set earliest [lindex [lsort -real -index 1 [register_arrivals]] 0 1]
puts [format "clock balance: latest bank flop at %.1f ps, earliest register at %.1f ps" $bank_latest $earliest]

# Size up the buffers above the late registers
set upsized 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set late {}
    set buffers [dict create]
    foreach entry [register_arrivals] {
        lassign $entry pin arrival
        if {$arrival <= $bank_latest} {
            continue
        }
        lappend late $arrival
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set net [[$inst findITerm CLK] getNet]
                continue
            }
            if {![regexp {^BUF} $master]} {
                break
            }
            dict set buffers [$inst getName] $inst
            set net [[$inst findITerm A] getNet]
        }
    }
    if {![llength $late]} {
        puts "clock balance: round $round, no register after the latest bank flop"
        break
    }
    set swapped 0
    dict for {name buffer} $buffers {
        set size [[$buffer getMaster] getName]
        if {![dict exists $next_size $size]} {
            continue
        }
        set sink_arrivals [lsearch -all -inline -not -exact \
            [lmap iterm [clock_sinks [[$buffer findITerm Y] getNet]] {rise_arrival $iterm}] ""]
        if {![llength $sink_arrivals] || [lindex [spread $sink_arrivals] 0] < $earliest + $early_guard} {
            continue
        }
        $buffer swapMaster [$db findMaster [dict get $next_size $size]]
        incr swapped
    }
    puts [format "clock balance: round %d, %d register clock pins up to %.1f ps, %d buffers sized up" $round \
        [llength $late] [tcl::mathfunc::max {*}$late] $swapped]
    if {!$swapped} {
        break
    }
    incr upsized $swapped
    estimate_parasitics -placement
}
set arrivals [lmap entry [register_arrivals] {lindex $entry 1}]
lassign [spread $arrivals] low high
puts [format "clock balance: %d buffers sized up, registers from %.1f to %.1f ps, skew %.1f ps" $upsized $low $high \
    [expr {$high - $low}]]

# Legalize the larger buffers and write the tree again
detailed_placement
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
