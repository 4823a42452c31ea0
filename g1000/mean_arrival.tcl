# Mean clock arrival at the registers

# Read one corner, the routed layout and its parasitics, then the functional constraints, whose port budgets
# count from this mean
set corner_tag [dict get {ss SS ff FF} $::env(ARRIVAL_CORNER)]
source scripts/corner_libraries.tcl
read_def $::env(ARRIVAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
set spef $::env(ARRIVAL_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

foreach clock {clk clk_mgmt} {
    puts [format "mean_arrival: %s %s %s %.1f ps" $::env(ARRIVAL_NAME) $::env(ARRIVAL_CORNER) $clock \
        [mean_clock_arrival $clock]]
}
