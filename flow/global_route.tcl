# Global route summary

# Report congestion and the worst paths before detailed routing
set overflow 0
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
    set file [open $report]
    incr overflow [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "congested global cells: $overflow"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Write the figures that decide whether detailed routing starts
set judgement [open $::env(RESULTS_DIR)/5_1_grt.judgement w]
puts $judgement "overflow $overflow"
puts $judgement "setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $judgement "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $judgement "hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $judgement
