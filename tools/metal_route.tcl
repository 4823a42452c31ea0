# Router calls of the release 1.2 routing and its check

# Ask the router to keep these nets on M2 to M5
proc metal_keep_low {nets} {
    set_net_routing -layers M2-M5 $nets
}

# Route in detail with no repeater for timing, and cure antennas by layer changes alone
proc metal_route {report} {
    detailed_route -output_drc $report -no_timing -bridge_antennas -verbose 1
}

# Check the wires against the rules and give the number of violations
proc metal_rule_violations {report} {
    detailed_route -check_only -output_drc $report
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Give the number of opens and dangling wires
proc metal_wiring_faults {} {
    return [check_wiring -verbose]
}
