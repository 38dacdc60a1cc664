# Global placement
source $::env(PROJECT_FLOW_DIR)/load.tcl
load_stage [results 3_1_bitslice.odb]
source $::env(FASTROUTE_TCL)

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Timing-driven placement keeps the buffers it inserts, so they join the
# supplies here.
global_connect

# Every endpoint must be timed before the flow goes on.
estimate_parasitics -placement
set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
report_units

write_db [results 3_2_global_place.odb]

if {!$clean} {
    error "check_setup found unconstrained or unclocked logic"
}
