# Detailed routing
source $::env(PROJECT_FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage [results 5_2_fill.odb]
source $::env(FASTROUTE_TCL)

if {![grt::have_routes]} {
    error "5_2_fill.odb holds no global routes"
}

detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt \
    -output_maze [results maze.log] \
    -droute_end_iter 64 \
    -drc_report_iter_step 5 \
    -verbose 1

# antennas
# The technology LEF has no antenna rules, so nothing is expected here.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.rpt

write_db [results 5_3_route.odb]

if {![design_is_routed]} {
    error "nets are left unrouted"
}
set in [open $::env(REPORTS_DIR)/5_3_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "detailed routing: $violations violations left"
