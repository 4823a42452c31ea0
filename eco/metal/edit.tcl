# Release 1.2 connections on the release 1.1 layout

set start_def $::env(METAL_START_DEF)
set out_dir $::env(METAL_EDIT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

# Read the layout
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $platform $start_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "edit: read $start_def"

# Stop on a structure that the edits do not expect
proc fail {message} {
    puts "edit: FAIL $message"
    exit 1
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Give the instance that drives a net, with its master checked against a pattern
proc driver {net pattern} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match $pattern [master_of $inst]]} {
                fail "[$net getName] is driven by [master_of $inst], not $pattern"
            }
            return $inst
        }
    }
    fail "[$net getName] has no driver"
}

# Give the loads of a net on cells of a pattern, as instance and pin pairs
proc loads {net pattern} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [master_of [$iterm getInst]]]} {
            lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Record every net whose pins change, and whether it only gains pins
set gained {}
set lost {}

proc disconnect {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set ::lost [$net getName] 1
        $iterm disconnect
    }
}

proc connect {inst pin net} {
    disconnect $inst $pin
    [$inst findITerm $pin] connect $net
    dict set ::gained [$net getName] 1
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "cannot create net $name"
    }
    $net setSigType SIGNAL
    dict set ::gained $name 1
    return $net
}

# Take the free spare of a kind nearest to the pins that it will join. The router cannot reach both pins of
# spare_inv_38, whose M2 tracks are taken by the wires above it, so it is left out.
set used_spares {}
set blocked_spares {spare_inv_38}

proc take_spare {kind nets} {
    set points {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lappend points [pin_center $iterm]
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match "spare_${kind}_*" $name] || [dict exists $::used_spares $name] || $name in $::blocked_spares} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {hypot($ix / double($::dbu) - $x, $iy / double($::dbu) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no free spare of kind $kind"
    }
    dict set ::used_spares [$best getName] [list [master_of $best] [format %.1f $best_distance]]
    return $best
}

# Drop record: its valid flop, clock leaf, scan enable and next-state gates
set valid_flop [find_inst {u_regs.drop_record_valid$_DFF_P_}]
set valid_n [pin_net $valid_flop QN]
set record_clock [pin_net $valid_flop CLK]
set scan_enable [pin_net $valid_flop SE]
set next_inverter [driver [pin_net $valid_flop D] INV*]
set next_gate [driver [pin_net $next_inverter A] AO21*]
set drop_n [pin_net $next_gate A1]
set cleared_or_empty [pin_net $next_gate A2]
set reset [pin_net $next_gate B]
set clear_gate [driver $cleared_or_empty AO32*]
if {[[pin_net $clear_gate B1] getName] ne [$valid_n getName]} {
    fail "[$clear_gate getName] does not take the record's valid bit"
}
puts "edit: record valid [$valid_n getName] (inverted), clock [$record_clock getName], scan enable [$scan_enable getName]"
puts "edit: drop [$drop_n getName] (inverted), cleared or empty [$cleared_or_empty getName], reset [$reset getName]"

# The valid bit selected at DROP_CAUSE, inverted: the NAND2 on the record's valid bit
set valid_inverter ""
foreach load [loads $valid_n INV*] {
    set valid_inverter [lindex $load 0]
}
if {$valid_inverter eq ""} {
    fail "no inverter on [$valid_n getName]"
}
set valid [pin_net $valid_inverter Y]
set selects [loads $valid NAND2*]
if {[llength $selects] != 1} {
    fail "[$valid getName] has [llength $selects] NAND2 loads"
}
set cause_select_n [pin_net [lindex $selects 0 0] Y]
puts "edit: DROP_CAUSE select with a valid record [$cause_select_n getName] (inverted)"

# Chain: the scan flop after the valid flop
set chain_next ""
foreach load [loads $valid_n SDFH*] {
    if {[lindex $load 1] eq "SI"} {
        set chain_next [lindex $load 0]
    }
}
if {$chain_next eq ""} {
    fail "no scan flop follows [$valid_flop getName]"
}
puts "edit: chain [$valid_flop getName] -> [$chain_next getName]"

# Overflow flop with its scan multiplexer
set flop [take_spare dffhqn [list $valid_n $record_clock]]
set flop_name [$flop getName]
set overflow_n [new_net ${flop_name}_QN]
set multiplexed [new_net ${flop_name}_D]
set next_state [new_net ${flop_name}_next]
set shift_n [new_net ${flop_name}_shift_n]
connect $flop CLK $record_clock
connect $flop D $multiplexed
connect $flop QN $overflow_n
connect $chain_next SI $overflow_n

set mux [take_spare ao22 [list $valid_n $scan_enable]]
connect $mux A1 $scan_enable
connect $mux A2 $valid_n
connect $mux B1 $shift_n
connect $mux B2 $next_state
connect $mux Y $multiplexed

set shift_inverter [take_spare inv [list $scan_enable]]
connect $shift_inverter A $scan_enable
connect $shift_inverter Y $shift_n

# Next state: valid, not cleared, not reset, and set or dropped
set hold_or_set [take_spare nor2 [list $reset $cleared_or_empty]]
set kept [new_net [$hold_or_set getName]_Y]
connect $hold_or_set A $reset
connect $hold_or_set B $cleared_or_empty
connect $hold_or_set Y $kept

set kept_inverter [take_spare inv [list $kept]]
set lost_record [new_net [$kept_inverter getName]_Y]
connect $kept_inverter A $kept
connect $kept_inverter Y $lost_record

set next_gate_new [take_spare aoi21 [list $drop_n $lost_record]]
connect $next_gate_new A1 $overflow_n
connect $next_gate_new A2 $drop_n
connect $next_gate_new B $lost_record
connect $next_gate_new Y $next_state

# Read data: bit 30 of DROP_CAUSE
set read_flop [find_inst {u_regs.core_rdata[30]$_DFFE_PP_}]
set read_mux [driver [pin_net $read_flop D] OAI21*]
set read_sum [driver [pin_net $read_mux B] AO32*]
set read_terms [pin_net $read_sum A1]
set term_gate [take_spare oai21 [list $read_terms $cause_select_n]]
set term_n [new_net [$term_gate getName]_Y]
connect $term_gate A1 $cause_select_n
connect $term_gate A2 $overflow_n
connect $term_gate B $read_terms
connect $term_gate Y $term_n
set term_inverter [take_spare inv [list $term_n]]
set term [new_net [$term_inverter getName]_Y]
connect $term_inverter A $term_n
connect $term_inverter Y $term
connect $read_sum A1 $term

# Read data: the revision in bits 7:0 of ID, from 0x01 to 0x12
set read_flop [find_inst {u_regs.core_rdata[0]$_DFFE_PP_}]
set read_mux [driver [pin_net $read_flop D] AO32*]
set read_inverter [driver [pin_net $read_mux A1] INV*]
set read_and [driver [pin_net $read_inverter A] AND5*]
set id_select_n [pin_net $read_and E]
if {[llength [loads $id_select_n *]] != 10} {
    fail "[$id_select_n getName] does not select the ten set bits of ID"
}
puts "edit: ID select [$id_select_n getName] (inverted)"
connect $read_and E [pin_net $read_and D]

set read_flop [find_inst {u_regs.core_rdata[1]$_DFFE_PP_}]
set read_mux [driver [pin_net $read_flop D] AO32*]
set read_or [driver [pin_net $read_mux A1] OR5*]
set read_inverter [driver [pin_net $read_or C] INV*]
set read_group [pin_net $read_inverter A]
set bit_gate [take_spare nand2 [list $read_group $id_select_n]]
set bit_net [new_net [$bit_gate getName]_Y]
connect $bit_gate A $read_group
connect $bit_gate B $id_select_n
connect $bit_gate Y $bit_net
connect $read_or C $bit_net

set read_flop [find_inst {u_regs.core_rdata[4]$_DFFE_PP_}]
set read_mux [driver [pin_net $read_flop D] AO32*]
set read_inverter [driver [pin_net $read_mux A1] INV*]
set read_group [pin_net $read_inverter A]
set bit_gate [take_spare nand2 [list $read_group $id_select_n]]
set bit_net [new_net [$bit_gate getName]_Y]
connect $bit_gate A $read_group
connect $bit_gate B $id_select_n
connect $bit_gate Y $bit_net
connect $read_mux A1 $bit_net

# FAULTS: causes 1 to 3, where the XOR of cause bits 1 and 0 took 1 and 2
set cause_n {}
foreach bit {0 1 2} {
    lappend cause_n [pin_net [find_inst "u_egress.drop_cause\[$bit\]\$_DFFE_PP_"] QN]
}
set cause_xor ""
foreach load [loads [lindex $cause_n 0] XOR2*] {
    set candidate [lindex $load 0]
    if {[[pin_net $candidate A] getName] eq [[lindex $cause_n 1] getName]} {
        set cause_xor $candidate
    }
}
if {$cause_xor eq ""} {
    fail "no XOR of cause bits 1 and 0"
}
set gain_loads [loads [pin_net $cause_xor Y] AND3*]
if {[llength $gain_loads] != 1} {
    fail "the cause XOR has [llength $gain_loads] AND3 loads"
}
lassign [lindex $gain_loads 0] gain_and gain_pin
if {[[pin_net $gain_and A] getName] ne [[lindex $cause_n 2] getName]} {
    fail "[$gain_and getName] does not take cause bit 2"
}
set cause_gate [take_spare nand2 [lrange $cause_n 0 1]]
set cause_any [new_net [$cause_gate getName]_Y]
connect $cause_gate A [lindex $cause_n 1]
connect $cause_gate B [lindex $cause_n 0]
connect $cause_gate Y $cause_any
connect $gain_and $gain_pin $cause_any

# Check every input of the used spares
dict for {name info} $used_spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fail "$name/[[$iterm getMTerm] getName] is left open"
        }
        if {[$iterm isInputSignal] && [string match spare_tie_* [[$iterm getNet] getName]]} {
            fail "$name/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

# List the changed nets. A net with wires keeps them, and the router adds its new pins and cuts the stubs
# to pins that it lost. A new net is routed whole.
set channel [open $out_dir/changed_nets.txt w]
foreach name [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
    set kind [expr {[[$block findNet $name] getWire] eq "NULL" ? "reroute" : "branch"}]
    puts $channel "$name $kind"
}
close $channel

# Record the spares used and those left
set channel [open $out_dir/spares.txt w]
puts $channel [format "%-18s %-22s %s" spare kind "distance (um)"]
dict for {name info} $used_spares {
    puts $channel [format "%-18s %-22s %s" $name {*}$info]
}
set left {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_tie_* $name] && ![dict exists $used_spares $name]} {
        dict incr left [master_of $inst]
    }
}
puts $channel "\nleft"
dict for {kind count} $left {
    puts $channel [format "%-22s %d" $kind $count]
}
close $channel

# Name the register that the spare flop now holds, for the equivalence checker's pairing
set channel [open $out_dir/registers.txt w]
puts $channel "$flop_name u_regs.drop_record_overflow\$_DFF_P_"
close $channel

write_def $out_dir/edited.def
write_verilog $out_dir/edited.v
puts "edit: [dict size $used_spares] spares used, [llength [split [string trim [read [open $out_dir/changed_nets.txt]]] \n]] nets changed"
puts "edit: wrote $out_dir/edited.def, edited.v, changed_nets.txt, spares.txt and registers.txt"
