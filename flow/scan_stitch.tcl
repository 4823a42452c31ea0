# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Sort the scan flops by clock domain
set core_flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    switch -- $root {
        clk { lappend core_flops $entry }
        clk_mgmt { lappend mgmt_flops $entry }
        default { error "scan flop [$inst getName] has no clock from a port" }
    }
}
puts "scan stitch: [llength $core_flops] core and [llength $mgmt_flops] management flops"

# Order the core flops in columns of 10 um, up one column and down the next
set column_width 10.0
set keyed {}
foreach entry $core_flops {
    lassign $entry inst x y
    set column [expr {int($x / $column_width)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
}

# Cut the order into chains of equal length. Chain 7 starts with the management
# flops and a lockup latch, so it takes fewer core flops.
set mgmt_ordered {}
foreach entry [lsort -real -index 1 $mgmt_flops] {
    lappend mgmt_ordered [lindex $entry 0]
}
set total [expr {[llength $ordered] + [llength $mgmt_ordered]}]
set length [expr {int(ceil($total / double($chain_count)))}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain < $chain_count - 1} {
        set end [expr {$start + $length - 1}]
        lappend chains [lrange $ordered $start $end]
        set start [expr {$end + 1}]
    } else {
        lappend chains [lrange $ordered $start end]
    }
}

# Keep a synchronizer's first stage off the end of a chain, because its data
# comes from the other clock domain
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
            if {[string match SDFH* [[$source getMaster] getName]]} {
                return [expr {[clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}]
            }
        }
    }
    return 0
}

set stitched {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    if {$last > 0 && [first_stage [lindex $chain $last]]} {
        set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
    }
    lappend stitched $chain
}

# Stitch each chain from its scan_in port to its scan_out port
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net $block "scan_in\[$chain\]"]
    set members [lindex $stitched $chain]

    # Put the management flops and a lockup latch at the head of chain 7
    if {$chain == $chain_count - 1 && [llength $mgmt_ordered]} {
        foreach inst $mgmt_ordered {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_mgmt]
        [$latch findITerm CLK] connect [[[lindex $mgmt_ordered end] findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_lockup_mgmt_q]
        [$latch findITerm Q] connect $previous
    }

    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Drive the scan_out port from the last flop through an AND with scan_en. The port
    # then stays low in functional operation, as the RTL ties it, and does not toggle.
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $gated
    puts "scan stitch: chain $chain has [expr {[llength $members] + ($chain == $chain_count - 1 ? [llength $mgmt_ordered] : 0)}] flops"
}

# Drop the tie cells and buffers that drove the scan outputs
set removed 1
while {$removed} {
    set unused {}
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set used 1
                }
            }
        }
        if {!$used} {
            lappend unused $inst
        }
    }
    foreach inst $unused {
        odb::dbInst_destroy $inst
    }
    set removed [llength $unused]
}

# Connect the lockup latch to the supplies
global_connect
