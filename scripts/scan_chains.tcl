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
source [file join [file dirname [info script]] memory_masters.tcl]
read_memory_masters scan_shift $platform
if {[catch {read_def $def_file} message]} {
    puts "scan_shift: chains: cannot read $def_file with masters $way_master and $plru_master ($message): FAIL"
    exit 1
}
set block [ord::get_db_block]
puts "scan_shift: chains of $def_file"

# Apply a test edit to the layout in memory, where one is given
if {[info exists ::env(SCAN_LAYOUT_EDIT)] && $::env(SCAN_LAYOUT_EDIT) ne ""} {
    puts "scan_shift: chains: layout edited by $::env(SCAN_LAYOUT_EDIT)"
    source $::env(SCAN_LAYOUT_EDIT)
}

# Mark each net of the scan_en tree with its polarity
# The tree holds inverter pairs as well as buffers, so a net counts as scan_en when an even
# number of inverters lies between it and the port.
array set enable_polarity {}
set queue {}
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
    lappend queue [list [$enable_port getNet] 0]
}
while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[info exists enable_polarity([$net getName])]} {
        continue
    }
    set enable_polarity([$net getName]) $inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        if {[regexp {^(BUF|HB)} $master]} {
            lappend queue [list [$output getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend queue [list [$output getNet] [expr {!$inverted}]]
        }
    }
}

# Polarity of the scan_en tree at a pin: 0, 1, or empty off the tree
proc enable_polarity_at {inst pin} {
    global enable_polarity
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![info exists enable_polarity([$net getName])]} {
        return ""
    }
    return $enable_polarity([$net getName])
}

# Flop behind an AO22 used as a scan mux, or empty and the reason
# The chain enters one product, whose other input must be scan_en. The other product must be
# selected by the inverse of scan_en, and Y must drive the D pin of one DFFHQN and nothing else.
proc gate_mux_flop {gate pin} {
    if {[string index $pin 0] eq "A"} {
        set shift_pins {A1 A2}
        set function_pins {B1 B2}
    } else {
        set shift_pins {B1 B2}
        set function_pins {A1 A2}
    }
    set enable_pin [lsearch -inline -not -exact $shift_pins $pin]
    if {[enable_polarity_at $gate $enable_pin] ne "0"} {
        return [list "" "$enable_pin is not scan_en"]
    }
    set selects {}
    foreach function_pin $function_pins {
        lappend selects [enable_polarity_at $gate $function_pin]
    }
    if {[lsort $selects] ne {{} 1}} {
        return [list "" "[join $function_pins " and "] are not the inverse of scan_en and a functional input"]
    }
    set output [[$gate findITerm Y] getNet]
    if {$output eq "NULL"} {
        return [list "" "Y is open"]
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[[$iterm getInst] getName] ne [$gate getName]} {
            lappend loads $iterm
        }
    }
    set pins [expr {[llength $loads] + [llength [$output getBTerms]]}]
    if {$pins != 1} {
        return [list "" "Y drives $pins pins"]
    }
    set load [lindex $loads 0]
    set flop [$load getInst]
    set master [[$flop getMaster] getName]
    set pin [[$load getMTerm] getName]
    if {![regexp {^DFFHQN} $master] || $pin ne "D"} {
        return [list "" "Y drives pin $pin of [$flop getName] ($master), not the D pin of a DFFHQN"]
    }
    return [list $flop ""]
}

# Find the next chain element behind a net, through buffers and inverters, and any AO22 turned down as a scan mux
proc next_elements {net inverted} {
    set found {}
    set rejected {}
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
            } elseif {[regexp {^AO22} $master] && [regexp {^[AB][12]$} $pin]} {
                lassign [gate_mux_flop $inst $pin] flop reason
                if {$flop ne ""} {
                    lappend found [list muxed $flop $inverted $inst]
                } else {
                    lappend rejected "[$inst getName]/$pin: $reason"
                }
            } elseif {[regexp {^(BUF|HB)} $master] || ([regexp {^AND2} $master] && [string match scan_out_gate* [$inst getName]])} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return [list $found $rejected]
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
        lassign [next_elements $net $inverted] found rejected
        if {[llength $found] != 1} {
            set end "[llength $found] elements after [$net getName]"
            if {[llength $rejected]} {
                append end " (no scan mux at [join $rejected {, }])"
            }
            break
        }
        lassign [lindex $found 0] kind object inverted gate
        switch $kind {
            port {
                set end $object
            }
            flop {
                incr flops
                set inverted [expr {!$inverted}]
                set net [[$object findITerm QN] getNet]
            }
            muxed {
                incr flops
                puts "scan_shift: chain $chain: flop [$object getName] behind gate mux [$gate getName]"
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
