# Placement timing at the slow corner

source [file join [file dirname [info script]] load_layout.tcl]
estimate_parasitics -placement

# Summarize
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# List the worst endpoints of each group, then the worst core paths in full
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -path_group clk_core -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
