# Repair after the clock tree, release 3.0

source $::env(ITC_ROOT)/g1000/post_cts.tcl

# Grow the running buffers back above the latest registers. The shrink above sizes each running buffer for
# slew alone, and in the derivative's outline that can leave the fine gates and ungated flops at the far
# edges more than the skew target later than the macros. Each register later than the earliest macro clock
# pin plus the bound has its slowest running buffer stepped up one size, round by round. Only that one
# buffer on each late path grows, because every running buffer toggles in idle and the idle power target
# has little room.
set skew_bound 67.0
set growth_rounds 8
set growth_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

estimate_parasitics -placement

# Find the slowest running buffer that can still grow on the clock path of a register pin
proc slowest_running_buffer {pin sizes} {
    set slowest ""
    set slowest_delay -1.0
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
        set size [lsearch -exact $sizes $master]
        if {$size >= 0 && $size < [llength $sizes] - 1 && ![feeds_coarse_gate [[$inst findITerm Y] getNet]]} {
            set delay [expr {[rise_arrival [$inst findITerm Y]] - [rise_arrival [$inst findITerm A]]}]
            if {$delay > $slowest_delay} {
                set slowest $inst
                set slowest_delay $delay
            }
        }
        set net [[$inst findITerm A] getNet]
    }
    return $slowest
}

set macro_arrivals {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    lappend macro_arrivals [rise_arrival [[$block findInst $inst_name] findITerm $pin_name]]
}
set latest_allowed [expr {[lindex [spread $macro_arrivals] 0] + $skew_bound}]
puts [format "clock growth: earliest macro clock pin at %.1f ps, registers allowed to %.1f ps" \
    [lindex [spread $macro_arrivals] 0] $latest_allowed]

set grown 0
for {set round 1} {$round <= $growth_rounds} {incr round} {
    set late 0
    set chosen [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [pin_arrival $pin]
        if {$arrival eq "" || $arrival <= $latest_allowed} {
            continue
        }
        incr late
        set buffer [slowest_running_buffer $pin $growth_sizes]
        if {$buffer ne ""} {
            dict set chosen [$buffer getName] $buffer
        }
    }
    if {![dict size $chosen]} {
        puts "clock growth: round $round, $late registers late, no buffer left to grow"
        break
    }
    dict for {name buffer} $chosen {
        set size [lsearch -exact $growth_sizes [[$buffer getMaster] getName]]
        $buffer swapMaster [$db findMaster [lindex $growth_sizes [expr {$size + 1}]]]
        incr grown
    }
    estimate_parasitics -placement
    set latest [lindex [spread [lmap pin [all_registers -clock clk -clock_pins] {pin_arrival $pin}]] 1]
    puts [format "clock growth: round %d, %d registers late, %d buffers one size up, latest register at %.1f ps" \
        $round $late [dict size $chosen] $latest]
}
lassign [spread [lmap pin [all_registers -clock clk -clock_pins] {pin_arrival $pin}]] low high
puts [format "clock growth: %d steps, clk register clock pins from %.1f to %.1f ps" $grown $low $high]

# Legalize the grown buffers and write the tree's DEF again
detailed_placement
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
