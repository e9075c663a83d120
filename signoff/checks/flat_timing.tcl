# Setup and hold slack, flat

# Report the worst slacks
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# List the worst endpoints
report_checks -path_delay max -format end -group_path_count $endpoints -digits 1
report_checks -path_delay min -format end -group_path_count $endpoints -digits 1

# Show the worst paths in full
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
