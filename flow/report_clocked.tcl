# Setup and hold in one mode with the clock trees, placement parasitics
source $::env(PROJECT_FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(MODE_ODB) $::env(MODE_SDC)
source $::env(FASTROUTE_TCL)
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

puts "mode $::env(MODE_SDC)"
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -digits 1 -format end -group_path_count 5
report_checks -path_delay min -digits 1 -format end -group_path_count 5
report_checks -path_delay min -corner fast -digits 1
