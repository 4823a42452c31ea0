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

# Line them up two rows above the core's south edge, centred on the clock pin
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set gate_y [expr {[$core yMin] + 2 * $row_height}]
set pitch [expr {3 * $dbu}]
set first_x [expr {$root_x - 5 * $pitch / 2}]
set slot 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coarse_gates] {
    set x [expr {($first_x + $slot * $pitch) / $site_width * $site_width}]
    $inst setLocation $x $gate_y
    $inst setPlacementStatus PLACED
    puts [format "clock prepare: %s at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
    incr slot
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
