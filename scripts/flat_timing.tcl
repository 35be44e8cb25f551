# Flat timing of one corner and mode

source scripts/flat_load.tcl

# Write one slack figure in ns
# A side without any timed path reads as none, which the caller takes as a failure.
proc write_slack {channel key value} {
  if {abs($value) > 1e20} {
    puts $channel "$key none"
  } else {
    puts $channel "$key [sta::format_time $value 4]"
  }
}

# Measure setup and hold
write_slack $results setup_wns [sta::worst_slack_cmd max]
write_slack $results setup_tns [sta::total_negative_slack_cmd max]
write_slack $results hold_wns [sta::worst_slack_cmd min]
write_slack $results hold_tns [sta::total_negative_slack_cmd min]
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4

# Write the worst paths
report_checks -path_delay max -group_path_count 50 -format end > $session_dir/setup_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $session_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 50 -format end > $session_dir/hold_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $session_dir/hold_paths.rpt

puts $results "complete 1"
close $results
