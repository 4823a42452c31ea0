# Scan chain lengths from the layout

set def_file $::env(CHECK_DEF)
set plusargs_file $::env(SCAN_PLUSARGS)
set chain_count 8

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $def_file
set block [ord::get_db_block]
puts "scan_shift: chains of $def_file"

# Find the next chain element behind a net, through buffers and inverters
proc next_elements {net inverted} {
    set found {}
    set queue [list [list $net $inverted]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDFH} $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
                lappend found [list latch $inst $inverted]
            } elseif {[regexp {^(BUF|HB)} $master] || ([regexp {^AND2} $master] && [string match scan_out_gate* [$inst getName]])} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# Follow each chain from its scan_in port to its scan_out port
set failures 0
set plusargs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        puts "scan_shift: chains: no port scan_in\[$chain\]: FAIL"
        incr failures
        continue
    }
    set net [$bterm getNet]
    set inverted 0
    set flops 0
    set latches 0
    set end ""
    while {$end eq ""} {
        set found [next_elements $net $inverted]
        if {[llength $found] != 1} {
            set end "[llength $found] elements after [$net getName]"
            break
        }
        lassign [lindex $found 0] kind object inverted
        switch $kind {
            port {
                set end $object
            }
            flop {
                incr flops
                set inverted [expr {!$inverted}]
                set net [[$object findITerm QN] getNet]
            }
            latch {
                incr latches
                set net [[$object findITerm Q] getNet]
            }
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        puts "scan_shift: chains: chain $chain from scan_in\[$chain\] ends at $end after $flops flops: FAIL"
        incr failures
        continue
    }
    puts "scan_shift: chain $chain: $flops flops, $latches lockup latches, [expr {$inverted ? "inverting" : "not inverting"}]"
    lappend plusargs "+chain_length_$chain=$flops" "+chain_invert_$chain=$inverted"
}

set channel [open $plusargs_file w]
puts $channel [join $plusargs \n]
close $channel
if {$failures} {
    exit 1
}
