# Clock tree preparation

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap every clock gate to LVT
set swapped 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\w+)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> cell]} {
        $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_L]
        incr swapped
    }
}
puts "clock prepare: $swapped clock gates swapped to LVT"

# Find the six coarse gates
set coarse_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
            [regexp {^(g_bank\\?\[\d\\?\]\.u_gate|u_gate_miss|u_gate_cmd)\.} [$inst getName]]} {
        lappend coarse_gates $inst
    }
}
if {[llength $coarse_gates] != 6} {
    error "expected 6 coarse clock gates, found [llength $coarse_gates]"
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Line up the miss and command gates two rows above the core's south edge, beside the clock pin
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set pitch [expr {3 * $dbu}]
set slot 0
foreach inst $coarse_gates {
    if {[regexp {^g_bank} [$inst getName]]} {
        continue
    }
    set x [expr {int($root_x + ($slot - 0.5) * $pitch) / $site_width * $site_width}]
    set y [expr {[$core yMin] + 2 * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock prepare: %s at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr slot
}

# Put each bank's gate two rows into the central band, in front of the middle of its macros'
# clock pins, so that the macros can hang on a short branch from the gate's output. The gate
# is upsized, because that branch loads its output beside the tree below it.
foreach inst $coarse_gates {
    if {![regexp {^g_bank\\?\[(\d)} [$inst getName] -> bank]} {
        continue
    }
    set pin_x {}
    set row_bottom [$core yMax]
    set row_top [$core yMin]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock] || ![regexp "^g_bank\\\\?\\\[$bank\\\\?\\\]" [$macro getName]]} {
            continue
        }
        set box [$macro getBBox]
        set row_bottom [expr {min($row_bottom, [$box yMin])}]
        set row_top [expr {max($row_top, [$box yMax])}]
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                set pin_box [$iterm getBBox]
                lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            }
        }
    }
    set x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] / $site_width * $site_width}]
    if {$row_bottom > $core_middle} {
        set rows [expr {($row_bottom - [$core yMin]) / $row_height - 3}]
    } else {
        set rows [expr {($row_top - [$core yMin] + $row_height - 1) / $row_height + 2}]
    }
    set y [expr {[$core yMin] + $rows * $row_height}]
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock prepare: %s at (%.2f, %.2f), in front of %d macro clock pins" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $pin_x]]
}
detailed_placement

# Take the macro clock pins off their nets, so that the tree builder balances the flops alone.
# The repair hook hangs them back on their bank's branch, ahead of its flops.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "clock prepare: [llength $::macro_clock_pins] macro clock pins held back from the tree"
