# Placement reports

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v

set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
set channel [open $report w]
puts $channel "setup wns [worst_slack -max] tns [total_negative_slack -max]"
puts $channel "hold wns [worst_slack -min]"
close $channel
report_checks -path_delay max -group_path_count 40 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
puts "placement timing: [exec head -2 $report]"
