# Hand-off constraints

set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set constraints constraints/itc_$mode.sdc
puts "views: $mode constraints from $results"

# Read the slow corner and the routed layout
set corner_tag SS
source scripts/corner_libraries.tcl
read_def $results/6_final.def
read_spef $results/6_final.spef

# Read the mode's constraints as the sign-off does. The helper chooses the reference pin of each
# port budget only once the tree is marked built, and scan_en must be held as outside the flow.
unset -nocomplain ::env(ITC_SCAN_EN_FREE)
set clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Write the resolved constraints
set body $out/itc_$mode.sdc.body
write_sdc -no_timestamp -digits 3 $body
set input [open $body]
set text [read $input]
close $input
file delete $body

# Put the origin of the view on top
set output [open $out/itc_$mode.sdc w]
puts $output "# itc $mode mode, hand-off view"
puts $output "# Generated from $constraints on the routed layout [file tail $results/6_final.def] and its"
puts $output "# parasitics at SS, with the port budgets resolved against that layout's clock tree. Times are"
puts $output "# in ps and capacitances in fF. The reason for each exception and case analysis is written in"
puts $output "# the block's constraints. Rebuild the view with make views rather than editing it."
puts -nonewline $output $text
close $output
puts "views: wrote $out/itc_$mode.sdc"

# Name the reference pin of each clock's budgets
set references {}
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
}
dict for {clock pin} $references { puts "views: $clock budgets count from $pin" }
