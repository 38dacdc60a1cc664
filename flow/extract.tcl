# Parasitics of a routed database, for the ECO pass that follows it
# Extraction drops the router's patches from the wires in memory, so it runs
# in a session of its own that writes no database.
source $::env(PROJECT_FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set name $::env(EXTRACT_NAME)
load_stage [results $name.odb]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [results $name.spef]
