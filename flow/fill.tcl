# Filler and decap cells
# They go in before detailed routing, so the router sees their M1 shapes.
# Decaps added after routing can break spacing to the wires.
source $::env(PROJECT_FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage [results 5_1_grt.odb]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db [results 5_2_fill.odb]
