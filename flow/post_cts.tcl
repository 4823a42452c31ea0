# Repair after the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(ITC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# Read the latest rising arrival at a pin, in ps
proc pin_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

proc timing_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins [string map {\\ "" [ \\[ ] \\]} $name]]
}

proc rise_arrival {iterm} {
    return [pin_arrival [timing_pin $iterm]]
}

# Collect a branch's clock buffer outputs and register clock pins below one net
proc clock_branch {root} {
    set taps [list $root]
    set sinks {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend taps [$output getNet]
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} $master]} {
                lappend sinks $iterm
            }
        }
    }
    return [list $taps $sinks]
}

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Average, leaving out pins without an arrival
proc mean {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Earliest and latest, leaving out pins without an arrival
proc spread {values} {
    set values [lsort -real [lsearch -all -inline -not -exact $values ""]]
    return [list [lindex $values 0] [lindex $values end]]
}

# Find whether a clock net leads to one of the six coarse gates, behind which lie the
# deepest branches of the tree
proc feeds_coarse_gate {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [feeds_coarse_gate [$output getNet]]} {
                return 1
            }
        } elseif {[string match ICG* $master] &&
                [regexp {^(g_bank\\?\[\d\\?\]\.u_gate|u_gate_miss|u_gate_cmd)\.} [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Collect the buffers of the part of the tree that runs in idle, below one net
proc running_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend buffers $inst
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend buffers {*}[running_buffers [$output getNet]]
            }
        }
    }
    return $buffers
}

# Shrink the running buffers that lead to no coarse gate. They feed only the fine gates
# and the ungated flops, which sit earlier than the banks, and in idle their BUFx12f took
# 0.41 mW of 0.93 mW. Each takes the smallest size that keeps the slew at its loads under
# 45 ps at the slow corner.
set clock_slew_limit 45.0
set shrunk [dict create]
foreach buffer [running_buffers [[$block findBTerm clk] getNet]] {
    set output_net [[$buffer findITerm Y] getNet]
    if {[feeds_coarse_gate $output_net]} {
        continue
    }
    set original [$buffer getMaster]
    foreach size {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
        if {[$original getName] eq $size} {
            break
        }
        $buffer swapMaster [$db findMaster $size]
        set worst 0.0
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [get_property [timing_pin $iterm] slew_max])}]
            }
        }
        if {$worst <= $clock_slew_limit} {
            break
        }
        $buffer swapMaster $original
    }
    if {[[$buffer getMaster] getName] ne [$original getName]} {
        dict incr shrunk "[$original getName] to [[$buffer getMaster] getName]"
    }
}
estimate_parasitics -placement
dict for {change count} $shrunk {
    puts "clock tree: $count running buffers $change"
}

# Hang each bank's macro clock pins on the output of its gate, 30 to 40 ps ahead of the bank's
# flops, so that the macro inputs keep their 50 ps of hold. The flops sit three buffers below
# the gate. Each macro gets an LVT leaf buffer beside its clock pins, because the pins load
# 25 fF each, and the leaves take the size that brings the lead nearest 35 ps.
set lead_min 30.0
set lead_max 40.0
set lead_target 35.0
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
file delete $::env(REPORTS_DIR)/4_macro_clocks.rpt
foreach bank {0 1 2 3} {
    set macros {}
    foreach entry $::macro_clock_pins {
        lassign $entry inst_name pin_name net_name
        if {[regexp "bank\\\\?\\\[$bank" $inst_name]} {
            dict lappend macros $inst_name [[$block findInst $inst_name] findITerm $pin_name]
        }
    }
    if {![dict size $macros]} {
        continue
    }
    set root ""
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [regexp "^g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_gate\\." [$inst getName]]} {
            set root [[$inst findITerm GCLK] getNet]
        }
    }
    if {$root eq ""} {
        error "no coarse clock gate for bank $bank"
    }
    lassign [clock_branch $root] taps sinks
    puts [format "macro clocks: bank %d, gate output at %.1f ps, %d flops at %.1f ps through %d buffers" \
        $bank [rise_arrival [net_driver $root]] [llength $sinks] [mean [lmap sink $sinks {rise_arrival $sink}]] \
        [expr {[llength $taps] - 1}]]

    # Put a leaf buffer beside each macro's clock pins, fed from the gate's output. The
    # buffer and its net take different names, since the netlist readers refuse a cell
    # that shares its name with a wire.
    set leaves {}
    set pins {}
    foreach {inst_name iterms} $macros {
        set box [[lindex $iterms 0] getBBox]
        set leaf [odb::dbInst_create $block [$db findMaster [lindex $leaf_sizes 0]] "macro_clock_leaf_${bank}_[llength $leaves]"]
        $leaf setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $leaf setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block "macro_clock_${bank}_[llength $leaves]"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $root
        [$leaf findITerm Y] connect $leaf_net
        foreach iterm $iterms {
            $iterm connect $leaf_net
            lappend pins $iterm
        }
        lappend leaves $leaf
    }

    # Size the leaves for the lead
    set best ""
    foreach size $leaf_sizes {
        foreach leaf $leaves {
            $leaf swapMaster [$db findMaster $size]
        }
        estimate_parasitics -placement
        set lead [expr {[mean [lmap sink $sinks {rise_arrival $sink}]] - [mean [lmap iterm $pins {rise_arrival $iterm}]]}]
        puts [format "macro clocks: bank %d, leaves %s, macros lead by %.1f ps" $bank $size $lead]
        if {$best eq "" || abs($lead - $lead_target) < abs([lindex $best 1] - $lead_target)} {
            set best [list $size $lead]
        }
    }
    lassign $best size lead
    foreach leaf $leaves {
        $leaf swapMaster [$db findMaster $size]
    }
    estimate_parasitics -placement
    puts [format "macro clocks: bank %d, %d pins on %d %s leaves, flops from %.1f to %.1f ps, macros from %.1f to %.1f ps, lead %.1f ps" \
        $bank [llength $pins] [llength $leaves] $size {*}[spread [lmap sink $sinks {rise_arrival $sink}]] \
        {*}[spread [lmap iterm $pins {rise_arrival $iterm}]] $lead]
    if {$lead < $lead_min || $lead > $lead_max} {
        puts "macro clocks: bank $bank lead outside $lead_min to $lead_max ps"
    }
    report_checks -from [timing_pin [lindex $pins 0]] -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/4_macro_clocks.rpt
}
global_connect

# Report each coarse gate's branch and each clock's insertion and skew at its registers
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
            [regexp {^(g_bank\\?\[\d\\?\]\.u_gate|u_gate_miss|u_gate_cmd)\.} [$inst getName]]} {
        lassign [clock_branch [[$inst findITerm GCLK] getNet]] taps sinks
        lassign [spread [lmap sink $sinks {rise_arrival $sink}]] low high
        puts [format "clock tree: %s, %d flops from %.1f to %.1f ps, skew %.1f ps" [$inst getName] \
            [llength $sinks] $low $high [expr {$high - $low}]]
    }
}
foreach clock {clk clk_mgmt} {
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {pin_arrival $pin}]
    lassign [spread $arrivals] low high
    puts [format "clock tree: %s, %d register clock pins from %.1f to %.1f ps, skew %.1f ps" $clock \
        [llength $arrivals] $low $high [expr {$high - $low}]]
}

# Repair setup with the delay cells barred, then hold with them free
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold

# Repair hold in scan shift as well. Both clocks there come from one source, so the
# handshake paths from clk_mgmt to clk get a hold check that the functional mode
# leaves out, and the late core tree fails it by up to 66 ps.
read_sdc -mode shift $::env(ITC_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]

# Go back to the functional mode for the rest of the flow. Reading the shift mode
# dropped the first one, and read_sdc -mode returns to the mode that was current, so
# set_mode is needed too. The new mode has no corners in this session and is timed
# again from the next stage, which reads the constraints written here.
read_sdc -mode func $::env(ITC_SDC)
set_mode func
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# Write the tree's DEF for the checks and pictures
write_def $::env(RESULTS_DIR)/4_cts.def
