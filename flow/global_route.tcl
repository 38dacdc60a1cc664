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

# The tree builder gives the clock nets a double-spacing rule. With it, the
# incremental route after repair stopped with GRT-0228 (an edge usage of
# 65535, an unsigned underflow in the router's accounting of such nets), so
# the clock nets are routed on the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "default rule restored on $ruled nets"

global_route \
    -congestion_iterations 50 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -verbose
estimate_parasitics -global_routing

puts "after global routing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair with global-route parasitics
# Moved and new cells are routed again incrementally.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -max_iterations 300
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing

# antennas
# The kit's technology LEF carries no antenna rules, so both commands are
# expected to find nothing. They run so that a kit with rules is caught.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.rpt

write_guides [results route.guide]
write_db [results 5_1_grt.odb]

# figures
source $::env(PROJECT_FLOW_DIR)/figures.tcl
report_cells
report_clocks

puts "after repair"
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
