# Global route reports

set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
set channel [open $report w]
puts $channel "setup wns [worst_slack -max] tns [total_negative_slack -max]"
puts $channel "hold wns [worst_slack -min]"
close $channel
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
puts "global route timing: [exec head -2 $report]"
