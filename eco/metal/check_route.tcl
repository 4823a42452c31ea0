# Release 1.2 checks of the spliced layout

set platform $::env(PLATFORM_DIR)
set routed_def $::env(METAL_ROUTED_DEF)
set reports $::env(METAL_REPORTS_DIR)
file mkdir $reports
source $::env(METAL_ROUTER_CALLS)

# Read the technology and the spliced layout
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $platform $routed_def

# Check rules, antennas, opens and routing
set failures {}
set drc_count [metal_rule_violations $reports/metal_drc.rpt]
puts "metal: $drc_count routing violations"
if {$drc_count > 0} {
    lappend failures "$drc_count routing violations"
}

# The ASAP7 LEFs carry no antenna rules, so this count is zero whatever the wiring
set antenna_count [check_antennas -report_file $reports/metal_antenna.rpt]
puts "metal: $antenna_count antenna violations"
if {$antenna_count > 0} {
    lappend failures "$antenna_count antenna violations"
}

set wiring_count [metal_wiring_faults]
puts "metal: $wiring_count wiring faults"
if {$wiring_count > 0} {
    lappend failures "$wiring_count wiring faults"
}

if {![design_is_routed]} {
    lappend failures "unrouted nets"
}

foreach failure $failures {
    puts "metal: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "metal: layout checks pass"
