# Global routing and timing with routed parasitics
source $::env(PROJECT_FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage [results 4_1_cts.odb]
source $::env(FASTROUTE_TCL)

# layer adjustments
# M2 loses tracks to the followpins and to pin access, and M3 and M4 to the
# grid's via stacks from M2 to M5. Over the six SRAMs only M5 to M7 are free,
# and every west to east bus crosses a macro, so the upper layers keep most
# of their capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

global_route \
    -congestion_iterations 50 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -verbose
write_guides [results route.guide]

estimate_parasitics -global_routing

write_db [results 5_1_grt.odb]

# figures
source $::env(PROJECT_FLOW_DIR)/figures.tcl
report_cells
report_clocks

puts "after global routing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_slack_without_scan_ports
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_units

# congestion picture
# The power grid is taken out of the session only, so that the map shows.
set block [ord::get_db_block]
foreach supply {VDD VSS} {
    foreach wire [[$block findNet $supply] getSWires] {
        odb::dbSWire_destroy $wire
    }
}
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Instances/*" visible false
save_image -width 1600 $::env(REPORTS_DIR)/congestion.png
