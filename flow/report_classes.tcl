# Worst path of each class on the final database, one corner a session
# Setup is read in the slow session and hold in the fast one, each with the
# final SPEF, in the mode that MODE_SDC gives. A class with no timed path in
# a mode says so.
source $::env(PROJECT_FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set corner $::env(CORNERS)
set mode [file rootname [file tail $::env(MODE_SDC)]]
load_stage [results 6_final.odb] $::env(MODE_SDC) [results 6_final.spef]

if {$corner eq "slow"} {
    set check setup
    set delay max
} elseif {$corner eq "fast"} {
    set check hold
    set delay min
} else {
    error "report_classes: no check for corner $corner"
}

set classes [list \
    "SRAM read to the replay queue" [list -from [get_cells {list_buffer*/macro}] -to [get_cells {replay/*}]] \
    "pair ready to the skid enables" [list -from [get_ports {pair*_ready}] -to [get_cells {gather/skid_data* gather/skid_count* gather/pair_data* gather/out_valid*}]] \
    "neighbor broadcast to the lanes" [list -from [get_cells {broadcast/*}] -to [get_cells {filter*}]] \
    "compactor pointer" [list -to [get_cells {compactor/pointer*}]] \
    "gather crossbar to the output register" [list -from [get_cells {gather/cross_data* gather/cross_valid*}] -to [get_cells {gather/pair_data* gather/out_valid* gather/skid_data*}]] \
    "register port inputs" [list -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]] \
    "register port outputs" [list -to [get_ports {reg_ack reg_rdata*}]] \
    "crossings, cfg_clk to clk" [list -from [get_clocks cfg_clk] -to [get_clocks clk]] \
    "crossings, clk to cfg_clk" [list -from [get_clocks clk] -to [get_clocks cfg_clk]] \
    "reset pins to the outputs" [list -from [get_ports {rst_n cfg_rst_n}] -to [get_ports {fill_ready pair*_valid reg_ack}]] \
]

set report [open $::env(REPORTS_DIR)/classes_${mode}_$corner.rpt w]
puts $report [format "# worst %s path by class, mode %s, %s corner, final SPEF (ps)" $check $mode $corner]
puts $report [format "# %-40s %9s  %s" class slack "startpoint -> endpoint"]
foreach {class arguments} $classes {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        set line [format "%-42s %9s  %s" $class - "no timed path in this mode"]
    } else {
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set line [format "%-42s %9.1f  %s -> %s" $class $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $report $line
    puts "classes: $line"
}
close $report
