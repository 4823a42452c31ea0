# Repair after the clock tree, release 3.0

source $::env(ITC_ROOT)/g1000/post_cts.tcl

# Grow the running buffers back above the latest registers. The shrink above sizes each running buffer for
# slew alone, and in the derivative's outline that can leave the fine gates and ungated flops at the far
# edges more than the skew target later than the macros. A buffer whose branch holds a register later than
# the earliest macro clock pin plus the bound steps up one size, round by round, until none does.
set skew_bound 64.0
set growth_rounds 6
set growth_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

estimate_parasitics -placement

# Collect the register clock pins below a net, through buffers and clock gates
proc branch_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend registers {*}[branch_registers [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} $master]} {
            lappend registers $iterm
        }
    }
    return $registers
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
    set late_buffers {}
    foreach buffer [running_buffers [[$block findBTerm clk] getNet]] {
        set output_net [[$buffer findITerm Y] getNet]
        if {[feeds_coarse_gate $output_net]} {
            continue
        }
        set size [lsearch -exact $growth_sizes [[$buffer getMaster] getName]]
        if {$size < 0 || $size == [llength $growth_sizes] - 1} {
            continue
        }
        set arrivals [lmap iterm [branch_registers $output_net] {rise_arrival $iterm}]
        if {[llength $arrivals] && [lindex [spread $arrivals] 1] > $latest_allowed} {
            lappend late_buffers [list $buffer [lindex $growth_sizes [expr {$size + 1}]]]
        }
    }
    if {![llength $late_buffers]} {
        break
    }
    foreach entry $late_buffers {
        lassign $entry buffer size
        $buffer swapMaster [$db findMaster $size]
        incr grown
    }
    estimate_parasitics -placement
    set latest [lindex [spread [lmap pin [all_registers -clock clk -clock_pins] {pin_arrival $pin}]] 1]
    puts [format "clock growth: round %d, %d buffers one size up, latest register at %.1f ps" $round \
        [llength $late_buffers] $latest]
}
lassign [spread [lmap pin [all_registers -clock clk -clock_pins] {pin_arrival $pin}]] low high
puts [format "clock growth: %d steps, clk register clock pins from %.1f to %.1f ps" $grown $low $high]

# Legalize the grown buffers and write the tree's DEF again
detailed_placement
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
