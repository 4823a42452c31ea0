# Final timing

# Read the extracted parasitics into each corner. A single read_spef leaves the fast
# corner on the slow corner's values, which was seen to shift hold by several ps.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Hold scan_en low, as the functional mode of sign-off does. The flow leaves it free for
# repair, and its paths at the functional clock mean nothing once the design is built.
set_case_analysis 0 [get_ports scan_en]

set report $::env(REPORTS_DIR)/6_final_timing.rpt
set channel [open $report w]
puts $channel "setup wns [worst_slack -max] tns [total_negative_slack -max]"
puts $channel "hold wns [worst_slack -min] tns [total_negative_slack -min]"
close $channel
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "final timing: [exec head -2 $report]"
