# Repair after the clock tree

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(ITC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# Read the latest rising arrival at a pin, in ps
proc rise_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {\\ "" [ \\[ ] \\]} $name]]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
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

# Hang each bank's macro clock pins on its own branch, 30 to 40 ps ahead of the branch's
# flops, so that the macro inputs keep their 50 ps of hold. Each macro gets an LVT buffer
# beside its clock pins, and a trunk buffer at their centre feeds them from a tap of the
# branch. The clock pins load 25 fF each, too much for one buffer across a row.
set lead_min 30.0
set lead_max 40.0
set lead_target 35.0
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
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
    set flop_mean [mean [lmap sink $sinks {rise_arrival $sink}]]

    # Put a leaf buffer beside each macro's clock pins
    set trunk_net [odb::dbNet_create $block "macro_clock_trunk_$bank"]
    $trunk_net setSigType CLOCK
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach {inst_name iterms} $macros {
        set box [[lindex $iterms 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set leaf [odb::dbInst_create $block $leaf_master "macro_clock_leaf_${bank}_[llength $pins]"]
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block "macro_clock_leaf_${bank}_[llength $pins]"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm Y] connect $leaf_net
        foreach iterm $iterms {
            $iterm connect $leaf_net
            lappend pins $iterm
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [dict size $macros]
    set trunk [odb::dbInst_create $block $trunk_master "macro_clock_trunk_$bank"]
    $trunk setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $trunk setPlacementStatus PLACED
    [$trunk findITerm Y] connect $trunk_net

    # Measure the macro branch from the gate, then move it to the tap that gives the lead
    [$trunk findITerm A] connect $root
    estimate_parasitics -placement
    set branch_delay [expr {[mean [lmap iterm $pins {rise_arrival $iterm}]] - [rise_arrival [net_driver $root]]}]
    set wanted [expr {$flop_mean - $lead_target - $branch_delay}]
    set chosen $root
    set best ""
    foreach tap $taps {
        set driver [net_driver $tap]
        if {$driver eq ""} {
            continue
        }
        set miss [expr {abs([rise_arrival $driver] - $wanted)}]
        if {$best eq "" || $miss < $best} {
            set best $miss
            set chosen $tap
        }
    }
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect $chosen
    estimate_parasitics -placement
    set lead [expr {$flop_mean - [mean [lmap iterm $pins {rise_arrival $iterm}]]}]
    puts [format "macro clocks: bank %d, %d pins on %s, flops at %.1f ps, macro branch %.1f ps, macros lead by %.1f ps" \
        $bank [llength $pins] [$chosen getName] $flop_mean $branch_delay $lead]
    if {$lead < $lead_min || $lead > $lead_max} {
        puts "macro clocks: bank $bank lead outside $lead_min to $lead_max ps"
    }
}
global_connect

# Repair setup with the delay cells barred, then hold with them free
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose

# Write the tree's DEF for the checks and pictures
write_def $::env(RESULTS_DIR)/4_cts.def
