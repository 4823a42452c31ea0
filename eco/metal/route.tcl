# Release 1.2 routing of the changed nets

set platform $::env(PLATFORM_DIR)
set edited_def $::env(METAL_EDITED_DEF)
set changed_list $::env(METAL_CHANGED_LIST)
set scratch_def $::env(METAL_SCRATCH_DEF)
set reports $::env(METAL_REPORTS_DIR)
file mkdir $reports
source $::env(METAL_ROUTER_CALLS)

proc metal_fail {text} {
    puts "metal: FAIL $text"
    exit 1
}

# Read the technology and the edited layout
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $platform $edited_def
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]

# Read the changed nets
set changed [dict create]
set channel [open $changed_list]
foreach line [split [read $channel] \n] {
    set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
        continue
    }
    lassign $words name kind
    if {[llength $words] != 2 || $kind ni {reroute branch}} {
        metal_fail "bad line in $changed_list: $line"
    }
    if {[$block findNet $name] eq "NULL"} {
        metal_fail "no net $name in $edited_def"
    }
    dict set changed $name $kind
}
close $channel

# Give the highest routing level of a net's wiring
proc top_level {net} {
    set top 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $top
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            set top [expr {max($top, [$layer getRoutingLevel])}]
        }
    }
    return $top
}

# Refuse a rerouted net with wiring above M5, since all of its wiring is dropped
dict for {name kind} $changed {
    if {$kind eq "reroute" && [top_level [$block findNet $name]] > 5} {
        metal_fail "$name has wiring above M5, so it must be a branch net"
    }
}

# Drop the old wiring of the rerouted nets. Branch nets keep theirs, and the router joins their
# new pins to it and cuts the stubs to the pins they lost.
set rerouted 0
dict for {name kind} $changed {
    set net [$block findNet $name]
    if {$kind eq "reroute" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "metal: [dict size $changed] changed nets, old wiring of $rerouted dropped"

# Route some nets and hold every other net as a special net, so that the router neither moves its
# wires nor routes it. Marking the nets keeps their regular wiring, where FIXED wires would stall
# the router. Antennas are cured by layer changes alone, and without timing no repeater is added.
proc route_nets {names signal_layers clock_layers report} {
    set routed [dict create]
    set sta_nets {}
    foreach name $names {
        dict set routed $name 1
        set found [get_nets -quiet $name]
        if {[llength $found] != 1} {
            metal_fail "net $name matches [llength $found] nets in the timer's view"
        }
        lappend sta_nets {*}$found
    }
    set held {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
            $net setSpecial
            lappend held $net
        }
    }
    puts "metal: routing [llength $names] nets on $signal_layers, [llength $held] nets held"
    set_routing_layers -signal $signal_layers -clock $clock_layers
    metal_keep_low $sta_nets
    global_route
    metal_route $report
    foreach net $held {
        $net clearSpecial
    }
}

# Route every changed net together. Lowering the top layer would route the branch nets anew and
# drop their upper wiring, so the design's layers stay and M5 is asked of each changed net.
route_nets [dict keys $changed] M2-M7 M5-M7 $reports/metal_route_drc.rpt

# Route again, with M5 on top, each rerouted net that the router still took above M5
set above {}
dict for {name kind} $changed {
    set net [$block findNet $name]
    if {$kind eq "reroute" && [top_level $net] > 5} {
        odb::dbWire_destroy [$net getWire]
        lappend above $name
    }
}
if {[llength $above]} {
    puts "metal: [llength $above] rerouted nets reached above M5: $above"
    route_nets $above M2-M5 M4-M5 $reports/metal_reroute_drc.rpt
}

# Count the violations left, with every net released
set drc_count [metal_rule_violations $reports/metal_scratch_drc.rpt]
puts "metal: $drc_count routing violations in the scratch layout"

# Write the scratch result
if {[llength [$block getInsts]] != $start_insts} {
    metal_fail "routing changed the instance count from $start_insts to [llength [$block getInsts]]"
}
write_def $scratch_def
puts "metal: wrote $scratch_def"
if {$drc_count > 0} {
    metal_fail "$drc_count routing violations"
}
