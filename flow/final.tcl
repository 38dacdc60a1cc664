# Final database, netlist, constraints and extracted timing
source $::env(PROJECT_FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage [results 5_5_eco_timing.odb]

global_connect

# The clock-tree stage named each new buffer and its output net alike.
# Verilator rejects an instance and a wire of one name, so those nets are
# renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "$renamed nets renamed apart from their driving instances"

write_db [results 6_final.odb]
write_def [results 6_final.def]
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [results 6_final.v]
write_sdc -no_timestamp [results 6_final.sdc]

# extraction
# The platform's rules file has one corner, so both timing corners read the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [results 6_final.spef]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [results 6_final.spef]
}

# The port budgets are measured again from the extracted clock arrivals.
read_sdc $::env(FUNC_SDC_FILE)

# figures
source $::env(PROJECT_FLOW_DIR)/figures.tcl
report_cells
report_clocks

puts "after routing, extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_slack_without_scan_ports
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_units
