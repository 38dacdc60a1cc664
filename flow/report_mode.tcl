# Setup and hold of the repaired placement in one mode, ideal clocks
source $::env(PROJECT_FLOW_DIR)/load.tcl
load_stage [results 3_3_repair.odb] $::env(MODE_SDC)
estimate_parasitics -placement

puts "mode $::env(MODE_SDC)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -digits 1 -format end -group_path_count 5
report_checks -path_delay min -digits 1 -format end -group_path_count 5
